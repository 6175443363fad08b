Revision A from a fresh clone to sign-off
=========================================

This was ``make signoff SIGNOFF_ARGS=--record`` of revision A in a fresh
clone of the repository with an empty work area, on the RTL and scripts of
commit 75f4e87, at 8 threads. It ran synthesis to GDS, the hand-off views,
the whole of ``signoff run signoff/margam_a.toml`` and the own checks.
Three changes since run ``revision_a_signoff`` went into it:

- Synthesis maps each unpacked array to flops right after the hierarchy is
  read, without widening, so that the bank registers of the jitter buffer
  and the header bytes of the parser keep one register per element under
  the RTL's name.
- The ECO buffers an overloaded net at the driver's pin, buffers a gate of
  the smallest size or an SRAM output that drives more than 100 um on a
  failing setup path, keeps its best round (``eco_trial_b``), and puts a
  small buffer in front of an SRAM clock pin that leads the register mean by
  more than 1.15 ns once extracted.
- ``make signoff`` passes ``SIGNOFF_ARGS`` to ``signoff run``.

The clone lies outside the checkout's folder, so the run's ``lock`` check
had no locked limits beside it and printed N/A. ``signoff lock`` in the
checkout compared them (LOCK PASS, 2 of 2 files unchanged).

Synthesis and placement
-----------------------

Synthesis gave 58,867 logic cells without the ABC buffers (56,192 before the
change), 13,939 flops (13,907) and 366 clock gates, 1.098 mm2 of cells
(1.073). The change costs 2,675 cells and 2.4% of the cell area; where in
the logic the extra cells went was not broken down. The eight chains hold 1,850 or 1,851
flops on each video chain and 1,562 on each fabric chain (1.185).

Placed timing with ideal clocks read -0.050 ns on ``clk_video`` and
+0.060 ns on ``clk_fabric`` at the slow corner, against bars of -0.337 and
-0.400 ns (``make placed-timing``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Worst hold, fast
     - Other
   * - Placement (ideal clocks)
     - -0.050 ns
     -
     - setup repair at placement
   * - Clock tree, after repair
     - +0.04 ns
     - +0.05 ns
     - 2,236 delay cells, 49.1%
   * - Global route, before repair
     - -0.435 ns (TNS -14.09)
     - -0.438 ns
     - 9 nets over a slew or capacitance limit
   * - Global route, after repair
     - +0.052 ns
     - +0.006 ns
     - no overflow (Metal2 42.6%, Metal3 41.8%), 2 nets over a limit
   * - Detailed route
     - -0.614 ns (TNS -1.52)
     - 0.000 ns
     - 0 violations after 55 minutes, 12 nets over a limit, 3 clock nets
       with far register pins
   * - ECO round 1 (kept)
     - +0.044 ns
     - +0.038 ns
     - 136 cells new or resized (7 long-wire buffers, 8 scan delay cells, 3
       SRAM clock buffers, 64 hold buffers), 16 antenna diodes, 0 nets over a
       limit
   * - ECO round 2
     - +0.044 ns
     - +0.050 ns
     - 11 cells (1 SRAM clock buffer, 10 hold buffers)

The ECO's own lines::

   [INFO FLW-0960] Routed: setup -0.614 ns, hold 0.000 ns, 12 nets over a slew or capacitance limit.
   [INFO FLW-0968] ECO round 1: setup 0.044 ns, hold 0.038 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0968] ECO round 2: setup 0.044 ns, hold 0.050 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0963] After the ECO, round 1 kept: setup 0.044 ns, hold 0.038 ns, 0 nets over a slew or capacitance limit.

Round 1 went on to a second round because one SRAM clock pin still led by
1.172 ns, above the ECO's threshold of 1.15 ns. Round 2 met every target of
the ECO and had the better hold, but the two rounds tied on setup and the
script keeps the earlier round on a tie. The kept database is sound (hold
+0.038 ns and that pin's lead 1.161 ns at sign-off, both met), but the rule
should rank hold and the SRAM lead after setup; this is listed as a
weakness of the ECO script.

Worst paths at sign-off
-----------------------

Setup, ``func``, slow corner (the jitter buffer's freshness compare, in
which an ``sg13g2_o21ai_1`` drives three loads over 81 fF)::

   Startpoint: u_jitter_buffer.stage1_flow[3][5]$_DFF_P_
   Endpoint: u_jitter_buffer.stage2_fresh[3][0]$_DFF_P_
        0.0360    0.0011    2.1451 ^ u_jitter_buffer.stage1_flow[3][5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        0.4494    0.6556    2.8007 v u_jitter_buffer.stage1_flow[3][5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      ...
        1.2341    0.5687    5.4745 ^ _190116_/Y (sg13g2_o21ai_1)
        0.4161    0.6072    6.0818 ^ _190118_/Y (sg13g2_xnor2_1)
      ...
                            8.1484   data arrival time
                  -0.3201   8.1925   library setup time
                            0.0441   slack (MET)

Worst slacks by mode and corner, from ``signoff``'s timing reports:

======= =============== ========== ==========
Mode    Corner          Setup (ns) Hold (ns)
======= =============== ========== ==========
func    slow            +0.0441    +0.1659
func    typical         +2.1825    +0.0852
func    fast            +2.5512    +0.0385
shift   slow            +0.7499    +0.1659
shift   typical         +3.2232    +0.0851
shift   fast            +4.5916    +0.0385
======= =============== ========== ==========

The worst hold in both modes at the fast corner is +0.0385 ns.

Own checks
----------

``make own-checks`` on the final database passed every check: scan shift
(all eight chains), reset state, video latency (6 cycles on all four links
at 3G and 1.5G), layout (49.2%: cells 1.708 mm2 and macros 0.938 mm2 over a
core of 5.374 mm2; 1.300 to 1; pins on their edges), TopMetal2, and the clock
tree. The SRAM clock pins now lead the register mean by 0.871 to 1.161 ns
at the slow corner (0.8 to 1.2 ns), where run ``revision_a_signoff`` read up
to 1.272 ns.

Sign-off
--------

``signoff run signoff/margam_a.toml --record`` (as part of ``make signoff``)
passed design, size, structure, antenna, crossings, placement, equiv, power,
coverage, parasitics, electrical, corners, LVS, grid, bench, macros,
exceptions, sdc, constrained, gatesim, IR drop, mutants and routing. Rebuilt,
lock and frozen printed N/A. The static drop was 0.09% on VDD (1.06 mV) and
0.07% on VSS (0.82 mV); sign-off's per-instance power adds up to 90.7 mW on
the workload at the typical corner. These failed:

- slack: only on the pending row of the setup miss of run ``eco_rounds``,
  which no endpoint misses any more (the row is removed).
- clocks: one clock pin at the typical corner, in both modes::

     fail slew/func/typ_1p20V_25C: 162.68 ps (at most 150), u_jitter_buffer.bank_capture[1][56]$_DFF_P_/CLK; 1 of 13939 pins over

- rtl: 8 of 14,286 registers, ``u_parser.fifo_data[56]`` to ``[63]``, and
  the pending row of the macro inputs, which now all pass (the row is
  removed)::

     fail registers: 8 of 14286 registers' next states differ from the RTL: u_parser.fifo_data[56], u_parser.fifo_data[57], u_parser.fifo_data[58], u_parser.fifo_data[59], u_parser.fifo_data[60] and 3 more

DRC ran the kit's main rules (front end, back end, wells) and extra rule sets
1, 2, 3 and 5 without a marker. Extra sets 0 and 4 run one thread each and
had not finished after about three hours, when these results were
committed; the run's verdict, its report and ``runs/signoff.csv`` wait for
them. A DRC-only run on the GDS of run ``revision_a_signoff`` earlier in the
day showed the same: every set but 0 and 4 clean, and those two unfinished
after 2 hours 20 minutes, when it was ended to free memory.

Stricter antenna deck
---------------------

A copy of the kit's antenna deck changed to count no driver that only a
higher metal joins (kept outside the repository) ran on the final GDS in 25
minutes and marked 4 gates on 2 nets under ``Ant.b`` on Metal4, Metal5,
TopMetal1 and TopMetal2, at about (417, 731) and (969, 447) um, with Metal4
ratios of 153 and 173 in the markers. The nets were not traced, and nothing
was repaired.
