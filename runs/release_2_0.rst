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

Revision A ran through the final report and GDS in the first session.
Revision B was stopped in the third round of its ECO to free cores for
``make ci``. In the next session the work area was still in place: ``make
check-stages`` in the project checkout at commit ec077f7 printed every
stage of A equal, and every stage of B up to detailed routing equal, so B's
ECO and final stages ran again from its routed database (cores 0 to 7, 8
threads) and nothing else was rebuilt.

Views, ``signoff run ... --record`` and the own checks of both revisions
ran in a clone of commit c59e39c (the views check mend below) with its
``build/`` linked to that work area, where ``make check-stages`` printed
every stage equal. The clone stood outside the project checkout's parent
folder, so sign-off's ``lock`` check had no locked files to compare and
printed N/A; ``signoff lock`` in the project checkout printed LOCK PASS.
No ``--release`` run was made, since both revisions fail sign-off's ``rtl``
check (below).

Commands, in the clone::

    make REVISION=a views                                       # cores 8-14
    signoff run signoff/margam_a.toml -D results=build/flow/results/ihp-sg13g2/margam_aemb/a --record -j 5   # cores 8-12
    make REVISION=a own-checks                                  # cores 13-14, beside it
    make REVISION=b views                                       # cores 0-7
    signoff run signoff/margam_b.toml -D results=build/flow/results/ihp-sg13g2/margam_aemb/b --record -j 5   # cores 0-5
    make REVISION=b own-checks                                  # cores 6-7, beside it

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
     - 2 h 44 min 50 s (run again; the first run was stopped in round 3)
   * - Final report and GDS
     - 7 min 10 s
     - 9 min 41 s
   * - Views and their check
     - 6 min 31 s (second attempt, after the mend below)
     - 7 min 25 s
   * - ``signoff run --record``
     - 1 h 17 min 38 s
     - 1 h 20 min 41 s
   * - Own checks (the strict antenna deck most of it)
     - 57 min 44 s, beside sign-off
     - 1 h 1 min 0 s, beside sign-off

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
     - 3 cells, 6 nets; setup +0.044 ns, hold +0.049 ns, 0 nets over a
       limit, no far clock pin; kept
   * - Final database (``make check-floorplan FINAL=1``)
     - utilization 50.19% within 49.5 to 50.5% (cells 1,799,856 um2, macros
       937,978 um2, core 5,454,698 um2); 13 of 13 items passed: die 1.300
       to 1, ten macros in five rows, 14 keep-outs empty, every port on its
       edge, no west or east pin in the strip, no supply pin without a
       net, no TopMetal2, chains of 1,957 and 1,572 flops
     - utilization 52.64%, at most 56% (cells 1,784,838 um2, macros 937,978
       um2, core 5,172,384 um2); every floorplan item passed, die 94.9% of
       A's height, north, west and east pins at A's distances from the
       north-west corner, south pins in A's order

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

Views
-----

The first ``make REVISION=a views`` failed in its own SDC check, on the
functional mode at both corners::

    Warning: There are 2 unconstrained endpoints.
      u_fabric_cross_reset_sync.stage_first$_DFF_PN0_/D
      u_video_cross_reset_sync.stage_first$_DFF_PN0_/D
    FAIL views_sdc func slow: 2 unconstrained endpoints

Since release 2.0 each reset pin also drives the data pin of the other
clock's reset synchronizer. The pin has no input delay and is bounded by
``set_max_delay -ignore_clock_latency``, and ``report_checks`` times both
paths under that bound (+5.80 and +6.00 ns at the slow corner), but
OpenSTA's ``check_setup`` lists the endpoints all the same. Commit c59e39c
lets the views check accept a listed endpoint only when a path-delay bound
times a path to it. The damaged SDC for this case now removes
``vin0_valid``'s arrival instead of ``scan_in[0]``'s, since ``scan_in[0]``
has a bound in functional mode and would now pass. ``make
check-views-bad`` caught all three damaged SDCs after the change. Both
revisions' views then passed at both corners:

========== ====== ===================== =====================
Revision   Mode   Slow: setup, hold     Fast: setup, hold
========== ====== ===================== =====================
A          func   +0.0590, +0.1170 ns   +2.0712, +0.0503 ns
A          shift  +1.1012, +0.1170 ns   +4.6910, +0.0503 ns
B          func   +0.0442, +0.1725 ns   +2.4999, +0.0418 ns
B          shift  +0.2223, +0.1758 ns   +4.5184, +0.0488 ns
========== ====== ===================== =====================

Sign-off
--------

Revision A (``signoff_a``) printed::

    FAIL  rtl          3 of 6 items passed, 4499 s
            fail outputs: 1 of 127 outputs differ from the RTL: s_axil_wready
            fail registers: 2152 of 14523 registers' next states differ from the RTL: u_builder0.staged[0][0], ...
            fail macros: 256 of 2872 macro inputs differ from the RTL: u_jitter_buffer.u_bank7.u_macro/A_DIN[32], ...
    SIGNOFF FAIL margam_a (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: setup +0.0590 ns (functional, slow), hold
+0.0503 ns (fast), shift setup +1.1012 ns, utilization 50.19%, clock slew
130.8 ps, port registers within 0.353 ns of the mean arrival, power 97.04
mW, static drop 0.089%, wire length 6.254 m, 0 DRC markers with the main
rule sets, LVS clean, bench 16 of 16 items, gate-level simulation 24 of 24
items on the synthesized and final netlists, coverage 99.3% of lines and
98.6% of branches, mutants 93.3% and 80.0%. The run wrote its 21 figures
to ``runs/signoff.csv``.

Revision B (``signoff_b``) failed the same check with the same lines
(2,152 of 14,523 registers) and printed ``SIGNOFF FAIL margam_b (not
signed off): 28 passed; failed: rtl``, its ``frozen`` check included.
Setup +0.0442 ns, hold +0.0488 ns, shift setup +0.2223 ns, utilization
52.64%, clock slew 134.8 ps, port registers within 0.356 ns of the mean
arrival, power 95.56 mW, static drop 0.069%, wire length 6.066 m, DRC,
LVS, bench, gate-level simulation, coverage and mutants as A.

The rtl check
-------------

The check fails on a netlist that synthesis and the layout keep equal to
the RTL. ``s_axil_wready`` is listed as an output that differs, but the
RTL loads it and ``s_axil_awready`` in the same statements with the same
values, and synthesis merged the two into one register that drives both
ports. The upper 32 bits of each bank's write word likewise copy the
lower 32, and synthesis merged them. Sign-off's own ``equiv`` check
proved A's final netlist equal to the synthesized one.

Two more runs read the same check alone (``--only rtl``, 2 cores):

.. list-table::
   :header-rows: 1

   * - Netlist against its RTL
     - Result
   * - Release 2.0, A's synthesized database (``-D stage=1_synth``)
     - 3 of 6 items; ``s_axil_wready``; 12,275 of 14,106 registers; the
       same 256 inputs of banks 6 and 7
   * - Release 1.1 (commit 8ae89ff, synthesized again on this machine:
       58,190 logic cells, 13,939 flops, 366 gates, the counts of release
       1.1)
     - 3 of 6 items; ``s_axil_wready``; 13,284 of 13,868 registers; the
       same 256 inputs of banks 6 and 7

At release 1.1 the same check passed on that RTL and its final netlist,
with 32 of 45,713 points resting on random runs and the rest proved
(record Release 1.1). The command has been updated since then, and it now
fails release 1.1's netlist in the same way. We take the failure to be the
command's, and list it in ``signoff/pending`` as a ``tool:`` row for both
revisions. Which step of the command changed was not looked into, since its
checks are not ours to audit.

``make check-rtl-lockstep`` was written in this session to stand in for
the check: the RTL in Verilator and the final netlist in Icarus take the
same inputs, and every output but ``scan_out`` is compared on every clock
edge after reset. It passed on both revisions::

    rtl run: link 0 inserted 413 words, 20 audio data packets from clk_video cycle 6622, 4 control packets; LINK_SENT 20, LINK_SILENCE 74, LINK_VIDEO 00002261
    PASS rtl_lockstep: 18 outputs equal over 20568 clk_video cycles (and 17482 clk_fabric cycles)

and ``make check-rtl-lockstep-bad`` failed on A's netlist with one output
buffer moved (``vout1_data differs at 197200 ps``). Its video clock runs at
6.8 ns. A run at 6.734 ns read the CLK word of the group 1 data packet one
higher in the netlist than in the RTL on links 0 to 2 at 118.754 us; in the
23 us before it the two clocks' rising edges came within 0.1 ns of each
other 44 times, where the netlist's 0.1 ns clock-to-output and the RTL's
zero delay can let a crossing take its value a cycle apart. That was not
traced to the netlist's signals.

Spare reach
-----------

``make own-checks`` of revision A failed one check::

    14 of 89962 functional logic cells lie over 250 um from a spare flop, the farthest input8163 at 733, 21 at 254.4 um
    FAIL spares: 1 faults; 79 clusters, 1580 cells, 158 spare flops, 22934 um2 (0.42% of the core), 0 used by the ECO

The farthest is the input buffer of a south pin at the core's south
edge; the other 13 were not listed. The spare grid is anchored at the
core's north-west corner with rows 223.86 um apart, cut from release 1.1's
core height of 2,014.74 um. Release 2.0's core is 2,044.98 um high, so the
band below the southern row is 30.24 um deeper than in the plan's
derivation, and the reach of that row no longer covers it. The grid needs its rows
cut from the new core height, which changes the placement stage of both
revisions, so it is left for the next layout and listed in
``signoff/pending`` as an own row. Every other own check of A passed,
the strict antenna deck with 20 markers at 200.3 to 202.0, under the 220
that may stand.

Revision B's own checks failed the same check, for other cells::

    23 of 88943 functional logic cells lie over 250 um from a spare flop, the farthest u_builder1.staged\[0\]\[289\]$_DFFE_PP_ at 2594, 924 at 268.6 um

These lie near B's east edge at mid height, where the south band does not
explain them, and the cause was not traced (release 1.1's B read 246.5
um). Every other own check of B passed, the strict antenna deck with 8
markers at 200.5.

Not run
-------

``signoff run ... --release`` of either revision, since neither signs off.
The extra DRC rule sets and the density rules. ``make pictures`` drew
revision A's placed and routed databases into ``doc/images/placed.png``
and ``doc/images/routed.png`` in the first session, and revision B's final
database into ``doc/images/routed_b.png`` in the second.
