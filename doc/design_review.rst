Margam-AEMB design review
=========================

The plan was reviewed against the requirements before design work began, and
read again later for further cases. Every fault below was shown with a concrete
case and fixed in the plan or the specification. Rows 1 to 13 come from the
first review and rows 14 to 19 from the second reading. Rows 20 to 24 come
from a reading of the release 1.1 change (spare cells and clock entry), and
are covered by the release 1.1 runs ``release_1_1_a`` and ``release_1_1_b``. Bench runs are
named by their ``test=`` argument. Every bench run named below is part of
sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Slots were computed from pairs and channels inconsistently. An
       8-channel flow at base 0 filled only half of pairs 0 to 7, and a flow
       at base 56 landed on banks 14 and 15, which wrapped onto banks 6 and 7
       over another flow. The unpacker did not know a flow's base or count.
     - high
     - Buffer channel = channel base + channel, pair = channel / 2, half =
       channel mod 2, bank = pair / 4. The FIFO header carries base and count.
     - test=workload (eight 8-channel flows at bases 0 to 56) and
       test=switching (flows of 3 and 5 channels at bases 0 and 3), checked
       sample by sample by the scoreboard
   * - 2
     - The 4-bit tag alone let stale slots play. Power-up contents matched one
       slot in 16, a stopped flow replayed its last 64 frames every 1,024
       frames, and a late packet overwrote a newer frame's slot.
     - high
     - Write window in the unpacker, newest timestamp per flow with a valid
       bit, and a slot plays only if tag, mapping and freshness all match.
       Otherwise silence with V set.
     - test=reset_both (reads before any write), test=flow_stop (over 1,024
       frames), test=packet_faults (packet later than the window)
   * - 3
     - Packet framing in the FIFO could be lost. An errored or truncated frame
       was already published word by word, and a reset of one side left the
       other mid-packet, so a payload word was later taken as a header.
     - high
     - The write pointer is published only at the ``tlast`` of an accepted
       frame and rewound otherwise. The parser discards to ``tlast`` after
       reset, and the unpacker's packet state resets with the read side.
     - test=reset_video, test=reset_fabric (reset at every beat of a packet
       and at the boundary beats), test=packet_faults (``tuser``,
       truncation, overflow)
   * - 4
     - The Gray read pointer was bounded by one fabric period, 8 ns, although
       it can step every 6.734 ns. A skew of 7.6 ns between its bits shows a
       pointer one word ahead, so a full FIFO overwrites an unread word.
     - high
     - Every crossing is bounded by 6.734 ns, the shorter period.
     - Sign-off timing check, a maximum delay of 6.734 ns on every crossing
       in both modes
   * - 5
     - Samples were not tied to the line after their instant. A tick early in
       a line was staged in time for the same line, so about one sample in
       ten went a line early at 1080p60 with a wrong CLK phase. The
       switching line had no rule.
     - high
     - Sets are prefetched ahead of their instants, and at each EAV the
       builder latches the instants that fell before it with their phase.
       No data packets on the line after the switching point; its sets
       follow with mpf set.
     - test=switching (the tick phase drifts across about 20 lines from a
       random PTP start, 1080i switching lines), with the monitor checking
       the line and CLK of every packet
   * - 6
     - Audio control packets in C-stream HANC overflow line 9 of 1080i60.
       Eight data packets (248 words) and four control packets (72 words)
       need 320 of 268 words.
     - high
     - Control packets go in Y-stream HANC on lines 9 and 571, as ST 299-1
       places them, and existing packets in both streams are passed.
     - test=hanc (1080i60, two sets on lines 9 and 571, existing packets in
       both streams)
   * - 7
     - Due samples had no bound. After a TRS loss of one second, 48,000 sets
       stayed due and took 2.5 s to drain from rewritten slots. A re-enabled
       link first sent the sets it had staged before.
     - high
     - A set that misses its line and the next is dropped and counted.
       Link enable, video reset, regained TRS and a media step restart the
       link at count minus offset and empty its staging.
     - test=line_change (TRS loss over several lines), test=link_enable
       (disable and enable with sets staged)
   * - 8
     - The inserter sees three or four words ahead, not 31. On a cut from
       1080p50 to 1080p60, or after a TRS loss, a packet opened at word 250
       ran over SAV, and a non-contiguous existing packet was overwritten.
     - high
     - Words left are predicted from the previous line. Nothing is inserted
       until two equal lines have passed. A TRS or ancillary data flag at the
       decision stage wins over an open packet, which is cut and counted, and
       its set stays due.
     - test=line_change, test=hanc (non-contiguous existing packets),
       test=rate_1g5, with the monitor checking every TRS and existing packet
   * - 9
     - Link configuration written while the video side was in reset was
       never sent. At boot ``rst_video_n`` is released after the SDI clock
       locks, so every link stayed silent with its enable bit reading 1.
     - high
     - The fabric side resends the whole link configuration each time the
       bridge leaves reset on either side, and the video side enables no
       link before the first one arrives.
     - test=reset_video (boot order with configuration written first, and a
       video reset in mid-traffic)
   * - 10
     - Utilization was measured on the placed scan netlist. Clock tree and
       repair add 15 to 20% of cell area on this kit, so A would end at 53 to
       54.5% and B at 56.2 to 57.4%, over its limit.
     - high
     - Both revisions are measured on the final routed database, and A is
       sized at 50% there (row 45 gives the present outline).
     - Own utilization check on the final databases (A held to 49.5 to
       50.5%, B at most 56%)
   * - 11
     - A 0.7 ns SRAM clock lead left data and mask hold at -0.10 to -0.15 ns
       slow and -0.04 ns fast on 1,152 pins, about 1,150 hold buffers in the
       rows along the pin edges.
     - medium
     - Lead of about 1.0 ns slow and 0.45 ns fast. Remaining hold is fixed
       with delay cells inside the area budget.
     - Own clock-tree check (SRAM clock arrival against the register mean,
       0.8 to 1.2 ns at the slow corner), and hold at the macro pins in the
       sign-off timing check at both corners
   * - 12
     - The block would use the whole 3% IR budget, while the chip's own grid
       drop adds to it.
     - low
     - The limit stays 3%. The block aims at about 1% with feed points at the
       chip's expected TopMetal2 crossings, and the integration notes give
       the chip its share.
     - Sign-off IR-drop check with the supply sources at those points
   * - 13
     - The flow table (about 700 bits) and channel status (about 768 bits)
       as flat wires from the south register file need more tracks than the
       spine leaves beside the other buses.
     - low
     - Configuration is stored beside its users and written over a narrow
       pipelined register bus.
     - Global-route congestion report, no overflow on any layer, spine
       included
   * - 14
     - A reset of the video side alone left the unpacker in reset while the
       parser kept writing, or the parser mid-frame while the FIFO restarted,
       so the first word read after reset could be payload taken as a header.
     - high
     - The crossing reset also holds the unpacker, and the parser discards
       the frame in progress up to its ``tlast``.
     - test=reset_video, test=reset_fabric, test=reset_both (each at every
       beat of a packet and at the minimum length)
   * - 15
     - When a flow started, or after power-up, a slot left from earlier could
       carry a matching tag within 64 frames of the new newest timestamp, so
       an old or random sample played once.
     - high
     - The unpacker marks every slot of the window empty after reset and
       step, marks the entering slot empty at each tick, and writes a sample
       only into a slot already emptied for it.
     - test=reset_both, test=flow_stop (flow stopped and started again)
   * - 16
     - A backward PTP step left every flow's newest timestamp ahead of the
       new count, so samples from before the step passed the freshness check,
       and staged sets from the old timeline were sent.
     - high
     - A media step clears every newest valid bit, restarts due pointers and
       empties staging.
     - test=ptp_step (forward and backward steps in mid-traffic)
   * - 17
     - Disabling a link while its builder had a bank request pending closed
       the clock gate with the request held, and the bank stayed blocked for
       the unpacker.
     - high
     - The gate closes only when the builder is idle, and the jitter buffer
       masks requests of disabled links.
     - test=link_enable (disable at every cycle of a read)
   * - 18
     - At staging depth 1, a set not yet staged at EAV was not latched, so it
       missed its line. Instants on lines 7 and 8 then slipped past the
       one-line limit.
     - medium
     - At EAV the builder latches due instants and phases whether or not
       their data is staged, and fetches missing data during HANC before it
       opens that packet.
     - test=switching, test=hanc (two sets per line) at the package depth
   * - 19
     - Progressive 1125-line formats got a second control packet on line 571
       and no data on line 570, because the field rules were applied without
       an interlaced input.
     - medium
     - The 570 and 571 rules apply only when a TRS with F set has been seen.
       Progressive formats use lines 8 and 9 only.
     - test=switching (1080p and 1080i inputs)
   * - 20
     - Spares with open outputs are removed by the floorplan's
       ``eliminate_dead_logic`` and by ``remove_buffers``. Revision B,
       rebuilt from revision A's netlist, would lose every spare and fail its
       frozen check, or ship without spares.
     - high
     - Spares and clock entry buffers are ``dont_touch`` through every
       pruning and tie repair step. Revision B inherits the clusters with
       revision A's scan netlist.
     - Own spare check (cluster count and cells) on the final database of
       both revisions, and revision B's frozen check.
   * - 21
     - Spare flops with the clock tied low are registers without a clock,
       which sign-off's ``constrained`` check fails in both modes.
     - high
     - One spare flop of each cluster on each clock's tree, joined before
       the tree is built; D, SCD and SCE tied; off the chains.
     - ``signoff run --early`` in CI, the full sign-off of both revisions,
       and the own scan check, which lists spare flops apart from the chains.
   * - 22
     - 75 clusters at a 237 um pitch leave logic 168 um from a cluster
       against 150 um claimed, and a larger cluster count would push
       revision A out of its utilization band.
     - medium
     - A 290 um2 cluster of drive-1 gates with its ties on a staggered grid
       (row 46 gives the present grid), every logic cell within 250 um of
       a spare flop, trimmed if A leaves its band.
     - Own layout check (utilization 49.5 to 50.5%) and own spare check
       (distance), each seen failing on a damaged input.
   * - 23
     - A metal-only net of about 400 um into a spare's input breaks the
       strict antenna ratio, and a diode cannot be added in metal.
     - medium
     - One ``sg13g2_antennanp`` with its pin open in every cluster.
     - Own spare check (one diode per cluster, pin open).
   * - 24
     - A new scan link or a link across gated branches in release 1.2 can
       miss hold by 0.02 to 0.1 ns, and a cluster of logic gates gives only
       tens of picoseconds.
     - medium
     - One ``sg13g2_dlygate4sd3_1`` in every cluster.
     - Release 1.2's hold slack at the fast corner in both modes (trial
       ``rate_eco_trial``; the patch needed no delay cell).

The release 1.2 change was reviewed in the same way. Row 25 is the fault
that the change fixes, found by reading the interface note's audio control
packet against SMPTE ST 299-1 section 7. Rows 26 to 29 are faults found in
the plan of the change. The make targets and checks that these rows name
belong to the release 1.2 build, which runs at commit 326a7ba.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 25
     - Every control packet of every group and link carries RATE 0x101, so
       channels 3 and 4 are declared synchronous while the reason for asx
       (no known lock of the SDI input to PTP) holds for both pairs.
     - high
     - RATE 0x211 and the checksum word moved by +0x110, made in metal on
       release 1.1 of both revisions, and in the RTL from release 2.0.
     - The patched bench compares RATE and checksum of every control packet
       (FIGURE ``control_packets_checked``, goal in both ECO configurations)
       and fails on release 1.1's RTL (``make eco-bench-bad``); run
       ``release_1_2_a``: 16 packets compared, bench and goals passed.
   * - 26
     - The flow at the head differed from release 1.1 from the floorplan on,
       so make would rebuild a base that was never released and the frozen
       base layers would pass against it.
     - high
     - The flow part of that change reverted; the placed-database check
       counts the kept cells' supply pins apart; each rebuilt base is
       compared with release 1.1's views before the ECO starts.
     - ``make check-stages`` (every stage input equal to release 1.1's
       work area) and ``check-base``, which fails on a GDS with one cell
       moved; both passed for both revisions in runs ``release_1_2_a`` and
       ``release_1_2_b``.
   * - 27
     - Detailed routing on a routed database moves neighbouring nets and
       clock trunks, which no sizing may repair in a metal-only change.
     - high
     - Every net outside the patch held as special wiring in a scratch
       database; nets that keep a pin keep their wiring and get branches;
       only the patch is routed and spliced in.
     - ECO goals on added, removed and moved cells and on nets rerouted
       (run ``release_1_2_a``: 0, 0, 0 and the patch's 102 nets);
       ``check-masks`` (wiring of every net outside the patch, clock nets
       included), which fails on one moved clock wire, passed on both
       revisions' release 1.2 databases.
   * - 28
     - An exact load condition costs about 20 gates a builder over two or
       three clusters, and each hop on a drive-1 gate costs 0.3 to 0.6 ns.
     - medium
     - The decode takes four nets that release 1.1 already has in each
       builder, so the patch is ten gates over two clusters; slack read
       at every tapped net and register before the spares were chosen.
     - Trial ``rate_eco_trial``: a first decode of 15 gates over up to five
       clusters missed setup by 1.9 ns; the ten-gate patch met setup and
       hold at both corners with extracted parasitics. Release runs
       ``release_1_2_a`` and ``release_1_2_b`` (``make eco-paths``): every
       patch path meets setup by at least 0.38 ns and hold by at least 0.33
       ns in both modes.
   * - 29
     - Choosing the nearest spare per revision gives B other instances
       than A, so B's netlist stops being A's.
     - medium
     - One table of spare instances in ``eco/rate_word.tcl`` for both
       revisions, chosen by the worse revision.
     - ``check-patch``, which fails on one swapped spare; passed on run
       ``release_1_2_b`` (40 spare cells, 120 pins on the same functional
       nets as A's).

Release 2.0 changes the RTL and the outline. Rows 30 to 44 are faults of the RTL found by
driving ``margam_aemb`` at its ports with inputs that the interface note
allows and comparing the outputs with the note and the plan. Rows 14, 16,
17 and 18 above had fixes that left these cases open. Each row's test
fails on the RTL of release 1.2 and passes on release 2.0's (rows 44's and
47's ran only on the release 2.0 RTL before their mends, where they
failed); ``make bench-depths`` runs every bench run at staging depths 2 and
3 as well. Row 45 is the outline that the grown RTL called for, row 46 the
spare grid cut again for it, and row 47 a case that row 44's fix left
open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 30
     - At staging depth 1 a 1080i50 input at 1.5G with two instants early
       in line 7 has four sets due at line 8, a switching line, and the due
       queue of three entries overflowed. The restart dropped every due
       set.
     - high
     - A due queue of six entries at every depth, sized from three
       1080i50 lines (plan, Placement rule and HANC).
     - test=switching (1080i50 phase on link 3; LINK_MISSED and the mpf 1
       packets of lines 9 and 10 read)
   * - 31
     - An offset written while the link was enabled was not used until
       the next restart, so the link played the old offset, or silence
       once the window had moved past it.
     - high
     - A change of the sampled offset restarts the link.
     - test=link_enable (offset 12 to 15 while link 1 plays)
   * - 32
     - A disable that reached a builder as a data or control packet opened
       let the builder's clock gate close in the next cycle, so the inserter
       streamed the frozen word 0x000 into the C or Y stream.
     - high
     - The gate is held while a packet opens in either stream, besides the
       offers, streaming packets and reads that already held it.
     - test=link_enable (disables aimed at the first packets of line 9,
       each packet whole or the input unchanged)
   * - 33
     - An offer presented in a restart cycle opened in the next cycle and
       was counted against the emptied queue, so a group ran a set ahead or
       its packets opened late until the next restart.
     - high
     - An offer that stood in a restart cycle is not taken as the new
       era's; the packet still goes out whole.
     - test=ptp_step (three steps aimed at the cycle before a fourth
       packet opens, C alternating)
   * - 34
     - At 1.5G the refetch after a step overwrote the slot of a data packet
       still going out, so its later channel words carried other samples
       with a wrong P.
     - high
     - A pair read waits while a packet streams from the same slot and
       group.
     - test=rate_1g5 (two steps early in link 2's group 2 packet)
   * - 35
     - A crossing reset was the AND of both reset pins, so the other
       domain's pin cleared registers between the edges of their clock.
       They fed registers on the domain's own reset, which could sample
       them apart: a builder waiting on a read that never returns after a
       fabric reset, or a register access never answered after a video
       reset.
     - high
     - Each crossing reset is asserted at once by its own domain's pin and
       through two flops of its own clock by the other pin. The words held
       for a handshake keep no reset, and the acknowledge has a third
       stage on the fabric side.
     - ``make check-reset-domains`` (fails on release 1.2's resets); at
       the ports test=reset_video (accesses around a video reset answer,
       with SLVERR while it is asserted) and test=reset_fabric (links idle
       until configured again). Zero-delay simulation cannot show the race.
   * - 36
     - IRQ_STATUS bit 0 was set by unmatched, duplicate and overflowing
       frames.
     - medium
     - Bit 0 follows FRAMES_MALFORMED, FRAMES_ERRORED and SSRC_MISMATCH
       only.
     - test=packet_faults (IRQ_STATUS read after each kind of frame)
   * - 37
     - Classification rule 3 did not check whole sample sets, channel base
       plus count over 64, or format 3, so such frames were accepted and
       played.
     - medium
     - The three checks in the parser, the set size by a running remainder
       without a divider; the reference model has the same checks.
     - test=packet_faults (payloads of whole sets plus 1 to 47 bytes, four
       channel ranges, format 3)
   * - 38
     - A link disabled while its builder was busy could close the gate with
       a silence or sent pulse high, which the ungated counters then counted
       in every cycle.
     - medium
     - The gate is held while silence is pending and while a count pulse
       stands.
     - test=link_enable (LINK_SILENCE and LINK_SENT against the sink's
       counts after a disable among a set's packets)
   * - 39
     - Line timing ran on the gated clock, so after an enable it held the
       last line seen before the gate closed, and the first set carried a
       wrong CLK and mpf. Control packets left pending from a line 9 went out
       on the line of the next enable.
     - medium
     - Word count, line length, the data-line flag and the pending control
       packets run on the ungated ``clk_video``.
     - test=link_enable (enable at word 100 of a line with an instant to
       come, first set checked; no control packet off lines 9 and 571)
   * - 40
     - The register-driven channel status block counted its position
       modulo 192 across the wrap of t at 2^32, so it stayed 64 frames off.
     - low
     - The block position restarts where the timestamp wraps.
     - test=ptp_step (link 0's timestamps cross 2^32 under strict checks)
   * - 41
     - The channel map was read live at each pair read, so a map written
       while a set was fetched split that set between the old and the new
       map.
     - medium
     - The map is taken once per set when its fetch starts, as channel
       status and mode are.
     - test=link_enable (LINK_MAP0 swapped between the reads of pairs 0
       and 1, every packet through one map)
   * - 42
     - An instant that the PTP time passed while the media count aligned
       was ticked late, so its set went out with CLK 12 to 28 cycles late.
     - medium
     - The aligned count is issued at the first compare after alignment,
       one higher where the time has passed the next instant, which is then
       not ticked; a step less than 353 ns before an instant is held until
       that instant.
     - test=ptp_step (steps to 80 and 176 ns before an instant, PTP found
       80 ns before one, CLK of the first sets checked)
   * - 43
     - In the last 42 us of PTP second 2^48 - 1 the far instant fell in
       second 0, which the compare read as early, and the count stepped
       again and again.
     - low
     - Seconds are ordered by the sign of their difference modulo 2^48.
     - test=ptp_step (MEDIA_STEPS read after the wrap to second 0)
   * - 44
     - An enabled link whose input stopped (``vinN_valid`` at 0, lock kept)
       queued the instants of the stop with the phase of the next line, so
       their sets went out after the return with a CLK and mpf that their
       instants did not have; with no EAV the queue filled, and each
       overflow restarted the link and counted one in LINK_MISSED for six
       dropped sets. An input without TRS did the same.
     - minor
     - A tick that meets no valid word in the last three cycles, or a lock
       lost since the first lock, is queued as expired with every set still
       due; each counts once in LINK_MISSED and the link does not restart.
     - test=line_change (link 3 stopped for 30 instants at a line end:
       no packet whose CLK and mpf match no instant, LINK_MISSED equal to
       the sets skipped)
   * - 45
     - The outline was sized at RTL freeze from release 1.1's cells, and the
       release 2.0 mends add 4.3% of logic area, so revision A read 51.4%
       after the clock tree against the 50% of the requirements.
     - medium
     - The outline is sized again from the release 2.0 cells: A 2,707.68 x
       2,082.78 um, B A less the south 28 rows; the limits hold the
       utilization of the requirements rather than a die area.
     - own layout check and sign-off goals on the final databases
   * - 46
     - The spare grid kept the rows cut from release 1.1's core (2,014.74 um
       high, 2,628.00 um wide) when the outline grew for row 45. The band
       below its southern row was 30.24 um deeper, and its inner rows of 7
       points ended 340 um short of the wider core's east edge. Revision
       A's final database had 14 logic cells over the 250 um reach (254.4 um
       at the south edge), B's 23 (268.6 um near the east edge).
     - low
     - The rows are cut from revision A's release 2.0 core: 9 rows 227.22
       um apart, inner points 333.42 um apart in rows of 9 and 8 that reach
       within half a pitch of both core edges, and 12 points on the north
       and south rows; 84 clusters.
     - own spare check (``make check-spares``), passed on the final
       databases of runs ``release_2_0_close_a`` and ``release_2_0_close_b``
       (223.6 and 222.6 um at the farthest cell)
   * - 47
     - An enabled link whose input sent no word, or only words without TRS,
       from the video reset on queued its instants as waiting, because row
       44's judgement applied only after a first lock. With no EAV nothing
       aged, and each overflow of the six-entry queue restarted the link and
       counted one set in seven in LINK_MISSED.
     - minor
     - A stop (no valid word in three cycles) is judged at any lock, and
       before the first lock an input with 8,191 valid words since the last
       EAV or the reset has no TRS. Each such set expires and counts once.
     - test=reset_video (links 3 and 1 stopped and without TRS across a
       video reset: LINK_MISSED equal to the instants, no lock, no data
       packet)
