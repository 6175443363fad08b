RTL mends of release 2.0
========================

Release 1.2's RTL was driven at the ports of ``margam_aemb`` with inputs
that the interface note allows, and the outputs were compared with the note
and the plan. Fifteen faults had their cause in the RTL (design review, rows
30 to 43). Each mend came with a phase in one of the twelve bench runs, and
each phase was run on the RTL before its mend, where it failed, and after
it, where it passed. The runs were ``signoff run signoff/margam_a.toml
--only design,bench`` at staging depth 1 and ``make bench-depths`` at depths
2 and 3, on the branches where each mend was made and again on the merged
sources. The bench cannot reach inside the design, so the reset crossing
races, which zero-delay simulation resolves one way, are shown by the new
own check ``check-reset-domains`` instead.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 15 45 35

   * - Row
     - Run
     - Before the mend
     - After
   * - 30
     - switching
     - ``LINK_MISSED ... read 0x00000001, expected 0x00000002``, 4 sets
       skipped and no mpf 1 packet on lines 9 and 10 (depths 2 and 3: 5 and
       6 sets skipped)
     - LINK_MISSED 2, lines 9 and 10 carry the moved sets with mpf 1, at
       every depth
   * - 31
     - link_enable
     - ``got audio 0xadaefc ... expected audio 0xadaef9`` (the sample of
       t + 3 after the offset went from 12 to 15), at every depth
     - every sample at the new offset
   * - 32
     - link_enable
     - ``link 1 line 9: C stream inserted words 000 000 000 000 000 000 are no audio packet`` (and Y), 30 errors
     - every packet whole or the input unchanged
   * - 33
     - ptp_step
     - ``ERROR link 0: the four groups have not all sent the last set`` on
       every link, then C mismatches, 8 errors (depth 2: 4, depth 3: 4)
     - 0 errors
   * - 34
     - rate_1g5
     - ``data packet word 19 is 0x250, expected 0x1d0`` (a parity error) and
       ``got audio 0x000000 ... expected 0x8b92e0``; on the merged sources 1
       error
     - 0 errors
   * - 35
     - ``check-reset-domains``
     - ``FAIL reset_domains: clk_video, 159 registers reset by rst_xv_n,
       which rst_fabric_n asserts between edges of clk_video`` and the same
       for 32 registers on ``clk_fabric``
     - ``PASS reset_domains``; the reset_video and reset_fabric phases pass
       before and after
   * - 36
     - packet_faults
     - ``IRQ_STATUS 0x01 after an IPv6 frame, expected 0x00`` (the same for
       QinQ, TCP, unknown address and port, disabled entry), ``0x03 after a
       duplicate frame``, ``0x07 after the overflow``
     - 0 errors
   * - 37
     - packet_faults
     - ``IRQ_STATUS 0x00 after a payload of 6 sets and 1 bytes, expected
       0x01``, the same at base 60 with 8 channels and for format 3;
       ``FRAMES_MALFORMED read 1, expected 18``; 20 errors
     - 0 errors
   * - 38
     - link_enable
     - ``link 1 LINK_SILENCE 352 and LINK_SENT 12, sink saw 6 silent samples in 12 packets``
     - the counts equal the sink's
   * - 39
     - link_enable
     - ``link 1 line 12: group 1 CLK 2072 mpf 0 matches no instant``; ``link 1 line 11: control packet off lines 9 and 571``
     - 0 errors
   * - 40
     - ptp_step
     - ``link 0 channel 0 instant 10 timestamp 0: got ... C1 Z0, expected ... C0 Z1``, 32 errors
     - 0 errors
   * - 41
     - link_enable
     - ``link 0 line 11: group 1 instant 4211322640 takes channels through the old and the new map``
     - every packet through one map
   * - 42
     - ptp_step
     - ``link 0 line 1121: group 1 CLK 833 mpf 0 matches no instant`` on every
       group and link after the step to 80 ns before an instant, 32 errors
     - CLK lag 19 to 25 ns on every link
   * - 43
     - ptp_step
     - ``MEDIA_STEPS ... read 0x000000f9`` after the wrap to second 0
     - no step

Merging the mends
-----------------

The mends were made on four branches. On the merged sources ptp_step failed
with 8 errors (``link 0 line 34: group 2 CLK 885 mpf 0 matches no
instant``), while each branch had passed alone. The cause was in the
testbench: the seconds-wrap phase left the PTP source at second 2^48, and
the next step computed its time in a signed 64-bit sum that overflowed. The
source now wraps at 2^48. With that fixed, the packet-boundary phase of row
33 no longer failed without its mend, because its steps, aimed 300 ns
before an instant, now fold that instant into the step (row 42). They go
400 ns before an instant now, and the phase fails again without the mend
(8 errors) and passes with it.

Run times
---------

The added phases lengthen five runs. Measured from the bench binary on a
loaded machine, so the figures are rough:

=============  ==================  ==================
Run            Simulated before    Simulated after
=============  ==================  ==================
switching      391 us              478 us
link_enable    531 us              574 us
rate_1g5       489 us              550 us
ptp_step       704 us              964 us
packet_faults  724 us              747 us
reset_fabric   530 us              572 us
=============  ==================  ==================

The simulated times above are of each branch; on the merged sources
link_enable also carries the phases of rows 32, 38, 39 and 41 (about 740 us
on its branch).

Not shown
---------

- The reset crossing races are not shown by any bench run.
- On the merged sources every run passes at depths 1, 2 and 3, and the
  phases of rows 33 and 40 were run again with their mends taken out, where
  they failed (``the four groups have not all sent the last set``; ``got
  ... C1 Z0, expected ... C1 Z1`` at timestamp 0). The others were taken out
  on their branches only, and row 34's at depth 1 only.
- The 400 ns lead of the row 33 phase clears the step hold-back of row 42 by
  about three ``clk_fabric`` cycles at the testbench's doubled PTP rate. If
  the alignment latency grows, the phase would pass without its mend.
- The channel-range frames of row 37 are shown by counters and
  ``IRQ_STATUS`` only; the run ends before their timestamps would play.
- The searches that aim the disables of row 32 and the map writes of row 41
  start from latencies measured on the present RTL and move 2 ns per trial.
  A large change of the register path's latency could let them miss their
  one-cycle window and pass without testing anything. Only the boundary
  between pairs 0 and 1 is aimed at for row 41.
- The builder now has registers on both the gated and the ungated clock,
  with paths between them; their timing is judged by the layout runs.
- While the input has no TRS the due queue does not age, so it can still
  overflow, which restarts the link and counts one in LINK_MISSED.

Layout trials
-------------

Two trials laid out revision A at 8 threads up to global routing on
intermediate sources, to judge the grown RTL. ``rtl_mends_trial_1`` ran at
commit f31bbe9, with the reset and parser mends only. ``rtl_mends_trial_2``
ran on the merged RTL with an earlier form of the builder's clock gate hold
(it still held the gate on the offer of the cycle before and on the missed
pulse), with revision B beside it. It was stopped with A in detailed
routing and B in global routing, because the hold terms changed once more.

================================  =================  =====================  =====================
Figure (revision A)               ``release_1_1_a``  ``rtl_mends_trial_1``  ``rtl_mends_trial_2``
================================  =================  =====================  =====================
Utilization after the clock tree  50.27% (final)     50.2%                  51.4%
Global route, setup after repair  +0.043 ns          -0.005 ns              -0.106 ns
Global route, hold after repair   +0.032 ns          +0.019 ns              -0.067 ns
Global route overflow             0                  0                      0
================================  =================  =====================  =====================

Revision B reached 54.0% after the clock tree in ``rtl_mends_trial_2``,
under its 56%. Revision A at 51.4% lies outside the own layout check's band
of 49.5 to 50.5%, and an outline at 50% would need more die area than the
5.48 mm2 that revision A's goal allows. Neither the paths at global route
nor the cells added per unit were read further.
