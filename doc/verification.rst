Margam-AEMB verification
========================

The top-level testbench (``tb/``) is written from the interface note and
checks the block only at its ports. Stream and register drivers follow the
AXI4-Stream and AXI4-Lite protocols, and monitors with assertions watch both
ports. An SDI source drives the four video inputs with TRS, line numbers,
CRC and existing ancillary packets, and an SDI sink parses every output line
and hands each audio packet to the scoreboard, which keeps its own model of
the jitter buffer and playout. Known-answer vectors for ECC, checksums and
the media count come from the reference model (``model/``) through
``tests/cases/``.

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. Every run has a watchdog.

================= =============================================================
Run               What it checks
================= =============================================================
workload          Eight flows and 64 channels on all four links at 1080p, with
                  non-matching traffic filling the stream at one beat per
                  fabric cycle. Prints the throughput and latency figures.
reset_video       Boot order with configuration written before the video
                  release. Video reset alone in traffic, swept over 40 cycles
                  of a packet crossing, and an access in the first cycle after.
                  The output of every link is checked on each edge from 1 to 9
                  after each of the 56 video releases, except link 3 at the
                  release that finds its input stopped.
                  A video-side access started in each of 12 fabric cycles
                  around a video reset is always answered, with SLVERR where
                  the port takes it during the reset.
                  Link 3's input stopped at a line end and link 1's sending
                  words without TRS, both across a video reset. LINK_MISSED
                  of each, cleared once link 1 has sent over 8,191 words
                  since the release, must then equal the 14 instants that
                  follow, with no lock and no data packet on either link.
reset_fabric      The same for the fabric reset. After it, with the media count
                  valid again and the links not yet configured, no link sends a
                  data packet for two media periods and every LINK_SENT reads 0.
reset_both        Both resets at the minimum length from random registers and
                  SRAM contents, swept over packet and tick crossings.
packet_faults     ``tuser``, truncation, overflow, SSRC and sequence errors,
                  late and reordered frames, with every counter read back.
                  Then one frame at a time, with IRQ_STATUS cleared before
                  each and compared after it: the unmatched kinds, each
                  error, the sequence faults, frames whose RTP header has
                  version 0, 1 or 3 or the padding bit set (with and without
                  a header extension), and the three malformed entries of
                  classification rule 3 (a payload that is not whole sets,
                  channels past 64, format 3). Last, single-channel L24
                  frames across each edge of the write window, whose sets
                  the unpacker takes in consecutive cycles, with
                  WINDOW_DROPPED compared after each frame.
flow_stop         Flows stopped and restarted, 171 lost packets, old slots and
                  stale channels played as silence with V set.
hanc              1080i60 at 1.5G with two sets per line, lines 9 and 571,
                  existing packets in both streams, full lines.
switching         1080p and 1080i inputs, switching lines and their mpf rules,
                  flows at odd channel bases. Link 3 then runs 1080i50 at 1.5G
                  with two instants early in line 6, a full line 7 and six
                  instants due in line 8. LINK_MISSED must read exactly 2, and
                  lines 9 and 10 must carry the other four sets with mpf 1.
line_change       TRS loss and format changes, lock after two equal lines; an
                  input stopped for 30 instants at a line end.
rate_1g5          720p and interlaced formats at a word every other cycle.
                  Two media steps while link 2's group 2 packet goes out, whose
                  samples must stay those it started with.
link_enable       Link disabled in each of 40 cycles after an enable, other
                  links unaffected, DBN restart. An offset written while the
                  link plays, after which it must play at the new offset.
                  Disables that land as the first data and control packets of
                  line 9 open, aimed by a search on the control packets seen.
                  Each packet must be whole, or the input unchanged.
                  An enable more than a line after the last disable, at word
                  100 of a line with an instant still to come. CLK and mpf of
                  the first set are checked, and no control packet may follow
                  on that line.
                  A disable among a set's packets, two of whose channels are
                  silent. LINK_SILENCE and LINK_SENT, cleared before these
                  disables, must equal the sink's counts.
                  A map of link 0 swapped between the reads of pairs 0 and 1
                  of a set, aimed by the same kind of search. Every packet
                  must come through one map.
ptp_step          PTP loss, backward steps of 24 frames and of 1.5 s across the
                  count wrap, and a forward step of 1 ms. The timestamps of
                  link 0 wrap through 2^32 before the first step, where its
                  channel status block must restart. Steps to 80 and
                  176 ns before an instant, and PTP found again 80 ns before
                  one, with the CLK of the first sets checked on every link.
                  The last 60 us of PTP second 2^48 - 1 and the wrap to second
                  0, with MEDIA_STEPS read after it. Three steps aimed at the
                  cycle before the fourth packet of a set opens, on links whose
                  lines start one cycle apart. Each goes to 400 ns before an
                  instant, beyond the 353 ns hold-back, and that instant ticks
                  right after the step and finds room for three packets only.
                  C alternates, so a group a set out of step shows in every
                  packet.
================= =============================================================

Every row of the design review names the run that covers it.

The sign-off bench runs the design at its own staging depth of 1.
``make bench-depths`` runs all twelve runs again at depths 2 and 3, each on a
copy of the sources under ``build/depths/`` whose package sets the depth,
and fails if any run at either depth fails.

Mutants and coverage
--------------------

In the sign-off runs ``release_2_0_close_a`` and ``release_2_0_close_b``,
the mutants check caught 28 of 30 mutants of the main draw and 16 of 20 in
control logic, with the six survivors below, and coverage reached 99.3% of
lines and 98.6% of branches. On the present sources, whose
``packet_faults`` run adds the RTP header and write-window edge frames
above, the same two checks as ``make ci`` runs them gave the same figures
and survivors. Each survivor was worked through against the specification:

- ``u_packet_fifo.u_commit_pointer_sync.stage_last`` and
  ``u_unpacker.decided_valid`` without reset. Both take the value of a stage
  that is held in reset on the first clock edge, and the specification
  requires both clocks to run during the minimum reset, so no output changes.
- Read enable of bank 5 during a write. The macro output changes, but it is
  captured only in the cycle after a read, and a read never follows a write
  in that cycle.
- The EAV term of the C-stream room limit in inserter 2. The limit is read
  only in HANC, and where the mutant loads it at SAV instead of EAV the
  value is the same or the link is out of lock.
- ``fetch_room`` of builder 2 held at 1. The fetch starts earlier but its
  reads still wait for the head, so only the sampling time of a new channel
  status bit moves, which the specification leaves open.
- The rise detect of ``media_valid`` in builder 0 inverted. Every alignment
  comes with a step, which already restarts the builder.

These are weaknesses of the bench against the specification as written, not
faults of the design.

Window and PTP-loss figures
---------------------------

After a change of the largest link offset the bench accepts either write
window for as long as the interface note allows (Samples and slots). It
fails a data packet that starts later after ``ptp_valid`` falls than the
note allows (Media count).

Own checks
----------

Sign-off leaves some targets to the project. ``make signoff`` runs these
scripts after the sign-off command, and ``make views`` runs the views check.
Each has a damaged input (``tests/cases/``) on which it must fail, and
``make own-checks-bad`` shows every one of them failing with the message that
names the damage.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - What it holds
     - Damaged input
   * - ``check-scan-shift``
     - Every chain of the final netlist shifts a pattern through, at its stitched length, every functional scan flop is on a chain and no spare flop is
     - One scan flop's scan enable tied low
   * - ``check-reset-state``
     - No control output unknown during or after either reset (Icarus, four-state)
     - The buffer that drives ``s_axis_tready`` loses its input
   * - ``check-reset-domains``
     - On the RTL in functional mode, every asynchronous reset of a clock's registers is asserted between that clock's edges only by its own reset pin, never by the other pin or a register of the other clock. Zero-delay simulation takes all registers of a domain at one value on each edge, so the bench cannot show a crossing reset that breaks this
     - Both crossing resets taken from the AND of the two pins, asserted at once
   * - ``check-video-latency``
     - 6 video cycles on every link, at 3G and 1.5G rates
     - Link 2 one register longer
   * - ``check-layout``
     - Floorplan, pins, chains and utilization of the final database (A 49.5 to 50.5%, B at most 56%)
     - Two south pins swapped and a west pin moved; A's core drawn to the die edge, B's core a tenth shorter
   * - ``check-topmetal2``
     - No TopMetal2 in the block, so the kit's wide-line spacing has nothing to measure
     - A 10 x 60 um TopMetal2 strap
   * - ``check-clock-tree``
     - SRAM clock pins lead the register mean by 0.8 to 1.2 ns at the slow corner
     - Bank 3's clock pin without a net
   * - ``check-antenna``
     - The stricter antenna deck of the sign-off command's notes marks no ratio over 220
     - A gate on a 200 um Metal1 line with no diode
   * - ``check-outline``
     - Every shape on every layer inside the die
     - A TopMetal1 strap below the south edge
   * - ``check-spares``
     - 84 spare clusters, each with the plan's 20 cells; every spare output open, every input held by a tie cell of its cluster (at most 8 a tie), the diode's pin open; each spare flop clocked through buffers alone from its own clock pin and below the entry buffer; every functional logic cell within 250 um (Manhattan) of a spare flop. On an ECO database the spares that the ECO script names are counted as used and the rest are held as before
     - The first cluster removed; the first cluster's inverter driving its nand gate's input; a connected inverter that the list of used spares leaves out
   * - ``check-clock-pins``
     - On the hand-off netlist and SPEF at maximum RC, each clock pin drives one buffer, and the pin's net and slew stay within the limits of the plan (Spare cells and clock entry)
     - 0.2 pF added to ``clk_video``'s net in the SPEF
   * - ``check-rtl-lockstep``
     - Stands in for sign-off's ``rtl`` check while that check is listed as the command's fault. The RTL (Verilator) and the final netlist (Icarus) take the same inputs, from the bench's SDI and PTP sources and random register and stream traffic, and every output but ``scan_out`` must be equal on every clock edge after reset, over 20,000 ``clk_video`` cycles at 6.8 ns (see README, Open items, for why not 6.734 ns)
     - The output buffer of ``vout1_data[19]`` fed from ``vout1_data[18]``'s net
   * - ``check-views``
     - Each view SDC, read in a fresh OpenSTA session at each corner, matches every object, leaves no endpoint unconstrained (an endpoint that only a ``set_max_delay`` bound times counts as constrained) and has no violation
     - A renamed crossing pin, ``vin0_valid`` without an arrival, a 4 ns video period

Release 1.2's metal-only change has three checks of its own. They run only
at commit 326a7ba, where ``eco/eco.mk`` is part of the build and ``make
signoff`` runs the base comparison before the ECO and the other two after
it.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - What it holds
     - Damaged input
   * - ``check-base``
     - The rebuilt release 1.1 views equal release 1.1's manifest: netlist, LEF, Liberty, SDC and pins to the byte, GDS and SPEF with their write dates masked
     - One standard cell of the GDS moved one site
   * - ``check-masks``
     - Every layer below Metal1 of the release 1.2 GDS equal to release 1.1's by XOR, every cell in its place, and the metal and via layers that differ listed; in the DEF, every net outside the patch, clock nets included, with its release 1.1 wiring
     - A GatPoly box added; a cell moved; one clock net's wire moved
   * - ``check-patch``
     - Revision B's final netlist carries revision A's patch: the same spares, each pin on the same functional net (traced through buffers and delay cells)
     - One spare of B's patch swapped for another of the same cell

At the same commit the patched copy of the sources has two more checks in
``eco/eco.mk``. ``make eco-copy`` requires the patched model to write
exactly the vectors that the patches carry (``make eco-copy-bad`` gives it
release 1.1's control packet vectors), and ``make eco-bench-bad`` runs the
patched bench on release 1.1's RTL, which must fail on the RATE word.

CI runs the floorplan check on the placed database and the placed-timing
check. Their damaged inputs are separate targets (``make
check-floorplan-bad`` and ``make placed-timing-bad``), which CI does not
run.
