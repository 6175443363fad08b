Revision A from a fresh clone to a passing sign-off
===================================================

This was ``make signoff SIGNOFF_ARGS=--record`` of revision A in a fresh
clone of the repository with an empty work area, on the RTL and scripts of
commit a551719, at 8 threads. It ran synthesis to GDS, the hand-off views,
the whole of ``signoff run signoff/margam_a.toml`` and the own checks. The
clone lay beside the checkout, so the lock check compared the locked limits
(2 of 2 files unchanged). Four changes since run ``revision_a_clean`` went
into it, each from a finding of that run:

- The parser keeps no mask register for the first byte of a packet's last
  word, which is always kept. Sign-off's rtl check had found
  ``u_parser.fifo_data[56]`` to ``[63]`` without a partner: synthesis folded
  the always-1 register to its constant, and the RTL starts it from any
  value (see the plan, RTL freeze).
- The ECO counts a register clock pin over 0.17 ns of slew at the slow
  corner as far, in place of 0.2 ns. The pin that failed sign-off's clock
  slew at the typical corner (162.68 ps) read 0.1996 ns at the slow one, and
  the slow-to-typical ratio of the pins over 120 ps was 1.23 to 1.39.
- The ECO keeps the round that meets every target it sets, then the better
  setup slack, then the better hold slack; an SRAM clock lead over 1.15 ns
  counts among the targets.
- Sign-off's DRC runs the kit's main rule sets and not its extra ones
  (``[decks] extra_rules = false``), since two of the extra sets had run for
  over three hours with one thread each without finishing. The extra sets
  have a target of their own, ``make drc-extra``.

Synthesis and placement
-----------------------

Synthesis gave 58,190 logic cells without the ABC buffers (58,867 in run
``revision_a_clean``), 13,939 flops and 366 clock gates, 1.093 mm2 of cells
(1.098). Removing one register changed 677 cells, since ABC maps the logic
afresh; which cells was not broken down. The eight chains hold 1,850 or 1,851
flops on each video chain and 1,562 on each fabric chain (1.185).

Placed timing with ideal clocks read +0.030 ns on ``clk_video`` and
+0.060 ns on ``clk_fabric`` at the slow corner, against bars of -0.337 and
-0.400 ns (``make placed-timing`` in the same clone).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Worst hold, fast
     - Other
   * - Placement (ideal clocks)
     - +0.030 ns
     -
     - setup repair at placement
   * - Clock tree, after repair
     - +0.05 ns
     - +0.05 ns
     - 2,136 delay cells, 49.0%
   * - Global route, before repair
     - -0.293 ns (TNS -3.12)
     - -0.138 ns
     - 9 nets over a slew or capacitance limit
   * - Global route, after repair
     - -0.042 ns (one endpoint)
     - +0.050 ns
     - no overflow (Metal2 42.5%, Metal3 41.4%), 0 nets over a limit
   * - Detailed route
     - -0.301 ns
     - -0.052 ns
     - 0 violations after 48 minutes, 7 nets over a limit, 6 clock nets
       with register pins over 0.17 ns, 2 SRAM clock pins leading by more
       than 1.15 ns
   * - ECO round 1
     - +0.062 ns
     - +0.045 ns
     - 134 cells new or resized (13 long-wire buffers, 8 scan delay cells,
       2 SRAM clock buffers, 72 hold buffers), 13 antenna diodes
   * - ECO round 2 (kept)
     - +0.062 ns
     - +0.051 ns
     - 6 cells (2 SRAM clock buffers, 4 hold buffers), 1 antenna diode

The ECO's own lines::

   [INFO FLW-0960] Routed: setup -0.301 ns, hold -0.052 ns, 7 nets over a slew or capacitance limit.
   [INFO FLW-0967] Clock nets with register pins over 0.17 ns of slew: 6.
   [INFO FLW-0968] ECO round 1: setup 0.062 ns, hold 0.045 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0968] ECO round 2: setup 0.062 ns, hold 0.051 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0963] After the ECO, round 2 kept: setup 0.062 ns, hold 0.051 ns, 0 nets over a slew or capacitance limit.

Round 1 went on because the high packet-FIFO SRAM's B clock pin and the low
one's A clock pin still led by 1.157 and 1.179 ns after one buffer each.
After the second buffers every SRAM lead was 0.883 to 1.144 ns. The rounds
tied on setup, and the rule now keeps round 2 for its hold and its SRAM
leads.

Worst paths at sign-off
-----------------------

Setup, ``func``, slow corner (a builder's issue flag, from the media-clock
crossing's valid flag through 22 cells; the capture register sits behind the
link 3 clock gate)::

   Startpoint: u_tick_crossing.media_valid$_DFFE_PN0P_
   Endpoint: u_builder3.issue_finished$_DFFE_PN0P_
                    0.0712    0.0177    2.8119 ^ u_tick_crossing.media_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
     4   26.5031    0.1253    0.4403    3.2522 ^ u_tick_crossing.media_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
      ...
     2   76.7401    0.5055    0.4410    5.1319 ^ _144920_/Y (sg13g2_nor2b_2)
     5   58.5974    0.3731    0.5111    5.6430 v _145285_/Y (sg13g2_nand2_2)
      ...
     1    3.3473    0.1251    0.0995    8.1840 v _208988_/Y (sg13g2_a21oi_2)
                                        8.1842   data arrival time
                    0.0343    0.0016    8.7254 ^ u_builder3.issue_finished$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2000    8.5254   clock uncertainty
                              0.0941    8.6195   clock reconvergence pessimism
                             -0.3726    8.2468   library setup time
                                        0.0626   slack (MET)

Hold, ``func``, fast corner (the unpacker's ``newest_low`` register, whose
clock arrives through a clock gate 0.41 ns after its launch register's)::

   Startpoint: u_unpacker.newest_selected[11]$_DFF_PN0_
   Endpoint: u_unpacker.newest_low[11]$_DFFE_PP_
                    0.0164    0.0014    0.9053 ^ u_unpacker.newest_selected[11]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     3   20.3628    0.0653    0.1522    1.0575 ^ u_unpacker.newest_selected[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      ...
                    0.0360    0.0003    1.2262 ^ u_unpacker.newest_low[11]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                    0.0159    0.0015    1.3175 ^ u_unpacker.newest_low[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    1.3675   clock uncertainty
                             -0.0887    1.2788   clock reconvergence pessimism
                             -0.1039    1.1748   library hold time
                                        0.0514   slack (MET)

Worst path of each mode, corner and check in sign-off's timing reports
(``path`` is the group of the ``set_max_delay`` crossings):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), group: start to end
     - Hold (ns), group: start to end
   * - func, slow
     - +0.0626, clk_video: ``u_tick_crossing.media_valid`` to ``u_builder3.issue_finished``
     - +0.1466, clk_fabric: ``u_parser.check_timestamp[30]`` to ``u_parser.verdict_timestamp[13]`` (scan input)
   * - func, typical
     - +1.8870, clk_video: ``u_inserter1.vout_data[8]`` to port ``vout1_data[8]``
     - +0.0941, clk_fabric: as at the slow corner
   * - func, fast
     - +2.3824, clk_video: as at the typical corner
     - +0.0514, clk_video: ``u_unpacker.newest_selected[11]`` to ``u_unpacker.newest_low[11]``
   * - shift, slow
     - +0.8059, path: ``u_config_bridge.request_code[1]`` to ``u_config_bridge.acknowledge_data[11]``
     - +0.1466, clk_fabric: as in func
   * - shift, typical
     - +3.1938, path: as at the slow corner
     - +0.0941, clk_fabric: as in func
   * - shift, fast
     - +4.5342, path: as at the slow corner
     - +0.0514, clk_video: as in func

Own checks
----------

``make own-checks`` on the final database passed every check: scan shift
(all eight chains, 13,939 flops), reset state, video latency (6 cycles on
all four links at 3G and 1.5G), layout (49.1%: cells 1.701 mm2 and macros
0.938 mm2 over a core of 5.374 mm2; 1.300 to 1; pins on their edges),
TopMetal2, and the clock tree. The SRAM clock pins lead the register mean by
0.879 to 1.131 ns at the slow corner (0.8 to 1.2 ns) and by 0.368 to 0.505
ns at the fast one.

Sign-off
--------

``signoff run signoff/margam_a.toml --record`` (as part of ``make signoff``)
ended in **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels,
faults and record printed N/A (record: 18 figures written to
``runs/signoff.csv``, nothing to compare them with yet). Its lines for the
checks with figures or notes::

   PASS  slack        36 of 36 items passed, 1451 s
   PASS  clocks       16 of 16 items passed, 1840 s
   PASS  drc          3 of 3 items passed, 1782 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 2062 s
           note: not a full proof: 32 of 45713 compare points rest on 20000 random cycles (u_builder0.staged[0][148], ...)
   PASS  ir           2 of 2 items passed, 2216 s
   PASS  mutants      2 of 2 items passed, 1767 s
   SIGNOFF PASS margam_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: clock slew at most 89.9 ps at the typical corner (was 162.7 ps);
static drop 0.064% on VDD (0.773 mV) and 0.061% on VSS (0.736 mV); 91.1 mW
on the workload at the typical corner, 54.0 mW of it in the clock network;
port registers within 0.273 ns (clk_video) and 0.248 ns (clk_fabric) of the
mean arrival at the slow corner, against 0.5 ns; coverage 98.6% of lines
and 97.2% of branches; mutants 90% of the main draw and 80% in control logic
(the seven survivors of the verification note).

What the pass leaves out, as sign-off's notes say: the kit's six extra DRC
rule sets and its density rules; the inside of the kit's SRAMs in DRC and
LVS; the scan outputs and the scan modes in the rtl and equiv comparisons,
which the own scan shift simulation covers; and 32 of 45,713 rtl compare
points, which rest on 20,000 random cycles rather than a proof.

Stricter antenna deck
---------------------

The copy of the kit's antenna deck that counts no driver that only a higher
metal joins (kept outside the repository, as in run ``revision_a_clean``)
ran on this run's final GDS in 27 minutes and marked nothing. On the GDS of
run ``revision_a_clean`` it had marked 2 nets under ``Ant.b``, with
cumulative ratios of 250.8 and 200.9 against 200.
