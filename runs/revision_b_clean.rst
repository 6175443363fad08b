Revision B from a fresh clone
=============================

This was ``make signoff REVISION=b SIGNOFF_ARGS=--record`` in the same clone
as run ``revision_a_clean`` (commit 75f4e87, 8 threads), started once A's
placement had been written, so that B's start netlist is the scan netlist of
that run's global placement. B ran floorplan to GDS and its views beside A's
routing.

Its first sign-off run was ended from outside after about 15 minutes, when
the two sign-off runs together left under 3 GB of free memory; it had passed
design, size, structure, frozen, crossings, equiv and antenna by then and
wrote no report. The make then ran B's own checks. Sign-off was then run
again in two parts with ``-j 6``, ``--only`` the timing and layout groups
(``build/signoff_b_layout``) and ``--only equiv,gatesim,rtl,size``
(``build/signoff_b_function``). DRC was not run on revision B in this
session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Worst hold, fast
     - Other
   * - Clock tree, after repair
     -
     -
     - 1,812 delay cells, 51.5%
   * - Global route, before repair
     - -0.213 ns (TNS -2.88)
     - -0.289 ns
     -
   * - Global route, after repair
     - +0.039 ns
     - -0.010 ns
     - no overflow (Metal2 44.0%, Metal3 45.1%)
   * - Detailed route
     - -0.118 ns
     - -0.049 ns
     - 0 violations after 54 minutes, 29 nets over a slew or capacitance
       limit, 1 clock net with far register pins
   * - ECO round 1 (kept, last)
     - +0.011 ns
     - +0.045 ns
     - 122 cells new or resized (3 long-wire buffers, 4 SRAM clock buffers,
       8 scan delay cells, 71 hold buffers), 30 antenna diodes

The ECO's own lines::

   [INFO FLW-0960] Routed: setup -0.118 ns, hold -0.049 ns, 29 nets over a slew or capacitance limit.
   [INFO FLW-0968] ECO round 1: setup 0.011 ns, hold 0.045 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.

Before the ECO, the SRAM clock pins led by 0.967 to 1.218 ns by the ECO's
extraction; the four over 1.15 ns got a buffer each.

Sign-off
--------

The timing and layout groups (``build/signoff_b_layout``, 24 minutes)
passed placement, antenna, parasitics, grid, corners, clocks, exceptions,
sdc, constrained, macros, LVS, power, routing, IR drop, structure, frozen
and crossings, and failed only on two rows of ``signoff/pending`` that had
no miss left under them (the setup and SRAM output capacitance misses of
run ``revision_b_refit``); those rows are removed. Its figures:

- setup +0.0113 ns (``func``, slow), hold +0.0455 ns (both modes, fast);
  shift setup +0.327 ns at the slow corner
- clock pin slew 149.5 ps at the typical corner, against 150 ps
- 88.3 mW on the workload at the typical corner, static drop 0.074%
  (0.885 mV)
- 0 router violations, 5.86 m of signal wire
- die 2,688.00 x 1,961.82 um, core 5.094 mm2, cells 1.696 mm2

The function part (``build/signoff_b_function``, 20 minutes) passed size,
equiv (against A's scan netlist) and gatesim (the bench on the final
netlist), and failed rtl on the same eight registers as revision A,
``u_parser.fifo_data[56]`` to ``[63]``::

   FAIL  rtl          5 of 6 items passed, 1179 s
           fail registers: 8 of 14286 registers' next states differ from the RTL: u_parser.fifo_data[56], u_parser.fifo_data[57], u_parser.fifo_data[58], u_parser.fifo_data[59], u_parser.fifo_data[60] and 3 more

The own checks passed: scan shift, reset state, video latency, layout
(51.7%, limit 56%; north, west and east pins at A's distances from the
north-west corner, south pins in A's order), TopMetal2 and the clock tree,
where the SRAM clock pins lead by 0.970 to 1.118 ns (video) and 1.047 to
1.127 ns (fabric) at the slow corner.
