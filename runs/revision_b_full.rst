Revision B on revision A's new scan netlist
===========================================

This was ``make REVISION=b views`` and then ``make signoff REVISION=b
SIGNOFF_ARGS=--record`` in the clone of run ``revision_a_full`` (commit
a551719, 8 threads), started once A's sign-off had ended, so that B's start
netlist is the scan netlist of that run's global placement, with the parser
change. Revision B ran floorplan to GDS and its views on its own; only the
DRC-only run on run ``revision_a_clean``'s GDS (one thread) ran beside it.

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
     - 2,053 delay cells, 51.4%
   * - Global route, before repair
     - -0.280 ns (TNS -0.82)
     - -0.206 ns
     - 14 nets over a slew or capacitance limit
   * - Global route, after repair
     - +0.055 ns
     - +0.006 ns
     - no overflow (Metal2 42.8%, Metal3 43.8%), 5 nets over a limit
   * - Detailed route
     - -0.688 ns
     - -0.019 ns
     - 0 violations after 48 minutes, 20 nets over a limit, 4 clock nets
       with register pins over 0.17 ns, 4 SRAM clock pins leading by more
       than 1.15 ns
   * - ECO round 1
     - +0.037 ns
     - -0.038 ns
     - 130 cells new or resized (1 scan-port buffer, 5 long-wire buffers, 8
       scan delay cells, 4 SRAM clock buffers, 80 hold buffers), 14 antenna
       diodes, 1 far clock pin left
   * - ECO round 2 (kept)
     - +0.029 ns
     - +0.050 ns
     - 8 cells new or resized (1 SRAM clock buffer, 6 hold buffers), 1
       antenna diode

The ECO's own lines::

   [INFO FLW-0960] Routed: setup -0.688 ns, hold -0.019 ns, 20 nets over a slew or capacitance limit.
   [INFO FLW-0967] Clock nets with register pins over 0.17 ns of slew: 4.
   [INFO FLW-0968] ECO round 1: setup 0.037 ns, hold -0.038 ns, 0 nets over a slew or capacitance limit, 1 far clock pins.
   [INFO FLW-0968] ECO round 2: setup 0.029 ns, hold 0.050 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0963] After the ECO, round 2 kept: setup 0.029 ns, hold 0.050 ns, 0 nets over a slew or capacitance limit.

Round 2 was kept over round 1 for its hold and clock pins, though its setup
read 8 ps less. After it the SRAM clock pins led the register mean by 1.043
to 1.129 ns at the slow corner by the ECO's extraction.

Sign-off
--------

``signoff run signoff/margam_b.toml --record`` ended in **SIGNOFF PASS**:
30 checks passed, rebuilt, levels, faults and record printed N/A (record
wrote 18 figures to ``runs/signoff.csv``). Frozen held the final netlist to
A's scan netlist. Figures: setup +0.0287 ns (func, slow), hold +0.0501 ns
(fast), shift setup +1.013 ns, clock slew at most 117.3 ps at the typical
corner, port registers within 0.467 ns of the mean arrival (bar 0.5 ns),
88.1 mW on the workload, static drop 0.210% on VDD (2.52 mV) and 0.073% on
VSS (0.88 mV). DRC ran the kit's main rule sets (590 rules) without a
marker; its notes say the extra rule sets and the density rules were not
run, as for revision A.

Own checks
----------

Scan shift (all eight chains), reset state, video latency, layout (51.6%:
cells 1.688 mm2 and macros 0.938 mm2 over a core of 5.094 mm2; 2,688.00 x
1,961.82 um; pins as in A) TopMetal2 and the clock tree passed; the SRAM clock pins lead the register
mean by 1.031 to 1.121 ns at the slow corner.
