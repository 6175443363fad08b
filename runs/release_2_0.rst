Release 2.0 layout runs
=======================

Runs ``release_2_0_a`` and ``release_2_0_b`` lay out both revisions from
the release 2.0 RTL with the builder's stop mend (design review, row 44) in
the outline sized for its cells (row 45): revision A 2,707.68 x 2,082.78
um, revision B 2,707.68 x 1,976.94 um. They ran in the project checkout's
work area, emptied first, at 8 threads, revision A on cores 0 to 7 and
revision B on cores 7 to 14, with ``make REVISION=a place`` and then one
``make`` per stage (``cts``, ``grt``, ``route``, ``eco``, ``final``) for
each revision. Revision B started once A's placement was in place. The
stages ran on a working tree whose stage inputs equal, by content, those
of commit 24d5c8b, which was committed while they ran (``make
check-stages`` in a clone of fcc2e51, whose stage inputs are the same:
equal up to detailed routing, taken before the ECO had ended).

Revision A ran through the final report and GDS. Revision B was stopped in
the third round of its ECO to free cores for ``make ci``, since the
session's time left no room for its sign-off. No views, sign-off run or
``make signoff`` own checks of release 2.0 exist yet. What is below is read
from the stage logs and, for A's final database, from ``make
check-floorplan FINAL=1``.

Synthesis
---------

61,158 cells without ABC buffers (14,501 flops, 385 clock gates), 65,727
ABC buffers that the floorplan removes, ten macros, 1,139,253 um2 of cells
(``make unit-cells`` wrote the plan's table from this netlist). The chains
were stitched at placement: five of 1,957 flops on ``clk_video`` and three
of 1,572 on ``clk_fabric`` (1.245 longest to shortest). 79 spare clusters
(1,580 cells) were placed, the largest move from a grid point 81.7 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (wall clock from the progress log and the stage logs)
     - Revision A
     - Revision B
   * - Synthesis to placement (B: A's scan netlist, floorplan, placement)
     - 13 min 42 s
     - 13 min 55 s (after A's placement)
   * - Clock tree
     - 8 min 52 s
     - 8 min 7 s
   * - Global route with repair
     - 16 min 0 s
     - 15 min 6 s
   * - Detailed route and fill
     - 1 h 56 min 12 s
     - 1 h 48 min 50 s
   * - ECO (three rounds)
     - 2 h 50 min 49 s
     - stopped in round 3 after about 2 h 25 min
   * - Final report and GDS
     - 7 min 10 s
     - not run

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Utilization after the clock tree (cells and macros over the core)
     - 50.0% (2,725,035 of 5,454,698 um2), 2,149 delay cells
     - 52.4% (2,712,332 of 5,172,384 um2), 2,076 delay cells
   * - Global route before repair (setup slow, hold fast, TNS)
     - -1.201 ns, -0.309 ns, -17.377 ns; 9 nets over a limit
     - -0.398 ns, -0.110 ns, -16.458 ns; 17 nets over a limit
   * - Global route after repair and the second pass
     - -0.033 ns, +0.040 ns, TNS -0.073 ns; 0 nets over a limit
     - -0.020 ns, +0.008 ns, TNS -0.020 ns; 0 nets over a limit
   * - Global route overflow
     - 0 on every layer
     - 0 on every layer
   * - Routed, extracted (ECO's first reading)
     - setup -0.753 ns, hold -0.023 ns, 30 nets over a slew or
       capacitance limit, 12 clock nets with register pins over 0.17 ns
     - setup -0.116 ns, hold -0.016 ns, 19 nets, 21 clock nets
   * - ECO round 1
     - 490 cells new or resized, 659 nets rerouted; setup +0.059 ns, hold
       -0.069 ns, 3 nets over a limit, 2 far clock pins
     - 356 cells, 462 nets; +0.045 ns, -0.015 ns, 4 nets, 2 far clock pins
   * - ECO round 2
     - 25 cells, 49 nets; setup +0.059 ns, hold +0.044 ns, 0 nets over a
       limit, 1 far clock pin
     - 19 cells, 30 nets; +0.045 ns, +0.041 ns, 1 net, 1 far clock pin
   * - ECO round 3
     - 6 cells, 12 nets; setup +0.059 ns, hold +0.050 ns, 0 nets over a
       limit, 1 far clock pin; kept
     - 3 cells, 6 nets; stopped before its reading
   * - Final database (``make check-floorplan FINAL=1``)
     - utilization 50.19% within 49.5 to 50.5% (cells 1,799,856 um2, macros
       937,978 um2, core 5,454,698 um2); 13 of 13 items passed: die 1.300
       to 1, ten macros in five rows, 14 keep-outs empty, every port on its
       edge, no west or east pin in the strip, no supply pin without a
       net, no TopMetal2, chains of 1,957 and 1,572 flops
     - not run

The ECO stops after a round with no setup or hold miss, no net over a
limit, no far clock pin and no SRAM clock lead fault, and keeps its best
round after three. Round 2 of each revision left one far clock pin, so
both went on to round 3; A's round 3 left it too, and A kept round 3. The
far clock pin was not traced. Each round's reroute runs the detailed router's
passes over the whole design (A's round 2: passes of 7 min 36 s, 9 min 47
s and 6 min 32 s among others), so a round takes most of an hour.

Revision A's routed setup of -0.753 ns is far under its global-route
figure of -0.033 ns. The extracted reading listed slews of up to 3.47 ns
against 2.51 ns at ``u_jitter_buffer.read_data[241]`` to ``[247]`` and
their drivers, a placement buffer with a fanout of 33 (``place33708``), and
the Q pin of ``u_jitter_buffer.bank_address[0][1]`` at 0.51 pF against
0.30 pF; round 1 mended them to +0.059 ns. Why these nets were so much
longer once routed was not traced.

Not run
-------

Revision B's third ECO round, final report and GDS. For both revisions:
the views, ``make signoff`` with ``--record`` (so sign-off's own reading of
the utilization goal), the own checks other than A's floorplan items
(``check-layout``'s pin comparisons among them) and ``signoff run
--release``. ``make pictures`` drew revision A's placed and routed
databases into ``doc/images/placed.png`` and ``doc/images/routed.png``.
