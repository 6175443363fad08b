Release 2.0 layout runs with the spare grid cut again
=====================================================

Runs ``release_2_0_regrid_a`` and ``release_2_0_regrid_b`` lay out both
revisions once more in the release 2.0 outline, from the RTL with the
builder mend of design review row 47 and the spare grid of row 46. The
stages ran in the project checkout's work area, emptied first (a new
machine), at 8 threads: revision A on cores 0 to 7 with ``make
REVISION=a place`` and then one ``make`` per stage, and revision B on cores
7 to 14 once A's placement was in place. Synthesis to detailed routing ran
on the stage inputs of commit bd03790; the ECO stage read ``eco.tcl`` of
commit b0bbb44, committed before the ECO started.

Spare grid
----------

Release 2.0's first layout (record Release 2.0 layout runs) kept the grid
that release 1.1 had cut from its own core. In the release 2.0 core it
left 301.0 um (A) and 281.4 um (B) between a place and the nearest
nominal point, at the south-east corner and at the east end of the
7-point rows, since those rows ended 340 um short of the wider core's
east edge. The runs' final databases had 14 (A) and 23 (B) logic cells
over the 250 um reach.

The grid is now cut from revision A's release 2.0 core (plan, Spare cells
and clock entry): 84 clusters, the largest move from a grid point 63.6 um
in both revisions (``FLW-0982``). ``make check-spares`` read on the
databases as they came::

    placement, A (tree items not yet due): functional logic cells 81003, farthest from a spare flop 222.4 um
    routed, A: PASS spares: 84 clusters, 1680 cells, 168 spare flops, 24386 um2 (0.45% of the core); 89391 functional logic cells, farthest from a spare flop 223.6 um
    routed, B: PASS spares: 84 clusters, 1680 cells, 168 spare flops, 24386 um2 (0.47% of the core); 88238 functional logic cells, farthest from a spare flop 222.6 um

Synthesis
---------

60,580 logic cells without ABC buffers (14,498 flops, 385 clock gates),
65,153 ABC buffers that the floorplan removes, ten macros, 1,134,878 um2
of cells. The builder mend itself adds a few gates a link; the first
release 2.0 synthesis on the previous machine gave 61,158 cells and 14,501
flops from the RTL before it. The difference was not traced.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (wall clock from the progress log)
     - Revision A
     - Revision B
   * - Synthesis to placement (B: A's scan netlist, floorplan, placement)
     - 18 min 22 s
     - 17 min 16 s (after A's placement)
   * - Clock tree
     - 8 min 57 s
     - 10 min 2 s
   * - Global route with repair
     - 17 min 41 s
     - 18 min 51 s
   * - Detailed route and fill
     - 2 h 8 min 29 s
     - 2 h 8 min 44 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Utilization after the clock tree (cells and macros over the core)
     - 49.8% (2,718,167 of 5,454,698 um2), 2,223 delay cells
     - 52.4% (2,708,649 of 5,172,384 um2), 2,026 delay cells
   * - Global route before repair (setup slow, hold fast, TNS)
     - -0.613 ns, -0.291 ns, -55.272 ns; 12 nets over a limit
     - -0.568 ns, -0.237 ns, -11.881 ns; 7 nets over a limit
   * - Global route after repair
     - +0.035 ns, +0.049 ns, TNS 0; 0 nets over a limit
     - +0.012 ns, +0.045 ns, TNS 0; 2 nets over a limit, 0 after the
       second pass
   * - Global route overflow
     - 0 on every layer
     - 0 on every layer
   * - Routed, extracted (ECO's first reading)
     - setup -0.554 ns, hold -0.016 ns, 31 nets over a slew or
       capacitance limit, 19 clock nets with register pins over 0.17 ns
     - setup -0.439 ns, hold -0.060 ns, 26 nets, 24 clock nets
   * - ECO round 1
     - 516 cells new or resized, 725 nets rerouted; setup -0.045 ns, hold
       +0.020 ns, 4 nets over a limit, 3 far clock pins
     - 407 cells, 578 nets; -0.023 ns, -0.124 ns, 3 nets, 3 far clock
       pins
   * - ECO round 2
     - 21 cells, 42 nets; setup -0.140 ns, hold -0.075 ns, 0 nets over a
       limit, no far clock pin
     - 37 cells, 80 nets; -0.021 ns, +0.047 ns, 0 nets, no far clock pin
   * - ECO round 3
     - 76 cells, 159 nets; setup -0.026 ns, hold +0.041 ns, 1 net over a
       limit, no far clock pin; kept
     - 1 cell, 2 nets; -0.023 ns, +0.050 ns, 0 nets; round 2 kept
       (-0.021 ns, +0.047 ns)

The ECO now ends once a round leaves only the far clock pins of the round
before (commit b0bbb44), since run ``release_2_0_a`` spent its third round,
about 55 minutes, adding one more buffer at the same pin. That rule did not
come into play here: both revisions still missed setup after round 2.
Revision A's round 2 read worse than its round 1 (-0.140 ns against
-0.045 ns, and hold -0.075 ns) after only 21 changed cells, so rerouting
42 nets moved the parasitics of paths it did not touch; the paths were not
read.

Not finished
------------

Both ECO stages ended with setup missed: A kept round 3 (-0.026 ns, one
net over a limit) and B round 2 (-0.021 ns). Both final stages then ran
(B's ended at 02:28), but their databases miss setup, so no views,
sign-off or own-check run was made on them, and nothing from them is
committed. The paths and the round-to-round swing were not read. The work
area keeps every stage of both revisions; a later session can reuse them
only where ``make check-stages`` prints them equal.
