Margam-AEMB plan
================

Margam-AEMB takes up to eight ST 2110-30 (level C) and ST 2110-31 audio flows
from the gateway's 64-bit AXI4-Stream, buffers them against PTP time, and
embeds 64 channels as SMPTE ST 299-1 audio packets into the C-stream HANC of
four 3G-SDI links. It is one flat block, ``margam_aemb``, on IHP SG13G2, with
ten kit SRAMs and about 60,600 standard cells. Revision A has the full
outline. Revision B is the same frozen scan netlist placed and routed again in
an outline 5% shorter, giving its south strip to the frame-sync block.

What is seen at the ports and registers, including the packet layouts, is
specified in the interface note. This note covers the structure, clocks,
floorplan and budgets.

Data path
---------

Packets flow from north to south and video from west to east, and the two
meet in the builders.

- The parser (``margam_parser``, fabric clock) takes one beat per cycle and
  never deasserts ``s_axis_tready`` outside reset. It matches the IPv4
  destination and UDP port against eight flow-table entries, checks SSRC and
  sequence, and writes a header word and the payload of each accepted frame
  into the packet FIFO. The write pointer is published only at the ``tlast``
  of an accepted frame and is rewound otherwise.
- The packet FIFO (``margam_packet_fifo``) is two
  ``RM_IHPSG13_2P_256x32_c2_bm_bist`` side by side, 256 x 64. Port A writes on
  ``clk_fabric``, port B reads on ``clk_video``, and the Gray pointers cross
  through two-flop synchronizers.
- The unpacker (``margam_unpacker``, video clock) turns L16, L24 and AM824
  samples into 32-bit subframe words and writes each one into its jitter
  buffer slot, if the slot lies in the write window. It keeps each flow's
  newest timestamp and marks slots empty ahead of the window.
- The jitter buffer (``margam_jitter_buffer``) is eight
  ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks, 32 pairs by 64 frames, each with
  its own arbiter. Builder reads win over unpacker writes, with round robin
  among builders. Read data is registered at the macro pins and again after
  an 8-to-4 crossbar.
- The media clock (``margam_media_clock``, fabric clock) turns PTP time into
  the 48 kHz media count with a tick at each instant. It aligns with a
  sequential divider and then advances in steps of 20,833 1/3 ns. Count and
  tick reach the video clock through a toggle handshake
  (``margam_tick_crossing``).
- A builder per link (``margam_builder``, video clock behind its own clock
  gate) reads its eight pairs through the channel map ahead of each tick and
  stages up to ``STAGING_DEPTH`` sample sets per group. At each EAV it latches
  the instants that fell before it, with their phase, fetches any set that is
  not yet staged during HANC, and streams the ST 299-1 data and control
  packets with ECC and checksum computed on the fly.
- An inserter per link (``margam_inserter``, free-running video clock) is a
  six-register pipeline from ``vinN`` to ``voutN``. It finds TRS, line number
  and existing ancillary packets, and decides at one stage, in one cycle,
  whether the next HANC word opens an audio packet.
- The registers (``margam_regs``, fabric clock) are an AXI4-Lite slave that
  drives a narrow pipelined register bus through the spine. Link
  configuration lives beside the builders and reaches the video clock through
  ``margam_config_bridge``, a request and acknowledge handshake that resends
  every link's configuration each time it leaves reset on either side.

``STAGING_DEPTH`` in ``margam_pkg`` sets the builder area. It is planned at 2
and accepted from 1 to 3, and the first synthesis picks the value nearest
32,000 cells. With a depth of 1 a line that carries two sets waits on a bank
read inside its HANC.

Clocks and resets
-----------------

============== =========== ===== ==================== ============ ==========================
Clock          Port        Edge  Functional period    Shift period Setup / hold uncertainty
============== =========== ===== ==================== ============ ==========================
``clk_video``  clk_video   west  6.734 ns (148.5 MHz) 20 ns        0.20 / 0.05 ns
``clk_fabric`` clk_fabric  south 8.000 ns (125 MHz)   20 ns        0.24 / 0.05 ns
============== =========== ===== ==================== ============ ==========================

The 148.35 MHz clock of 59.94 Hz formats has a longer period, so 148.5 MHz
binds. We write the period as 6.734 ns, since 1000 / 148.5 = 6.7340 rounds
above the locked limit. The two clocks are asynchronous. Every crossing is a
two-flop synchronizer, a Gray pointer, or data held stable under a
synchronized toggle, and each is bounded by a maximum delay of 6.734 ns
(the shorter period, because a Gray pointer can step every video cycle)
without clock latency, with its hold check removed.

Inside the video domain the four builder clocks are gated by
``margam_clock_gate`` (``sg13g2_slgcp_1``), and the test enable is
``scan_enable``. A gate is open while its link is enabled. After a disable it
stays open until the builder is idle, which is when all of these hold:

- the disable has been sampled between packets and has restarted the builder,
- no bank read is requested or outstanding,
- no data or control packet is offered, opened or streaming,
- no silence or sent count is still to be reported.

The word counter, the line length and the pending control packets of each
builder run on the ungated clock, because they must follow every line while
the gate is closed. The first tick after an enable is then measured against
the right line, and control packets left over from line 9 are dropped at the
next EAV.

``rst_video_n`` and ``rst_fabric_n`` are asserted asynchronously and released
through ``margam_reset_sync`` in their own domain. Each domain also has a
crossing reset, asserted at once by its own pin and on its own clock by the
other pin, and released on its own clock::

    rst_xv_n = reset_sync(at once rst_video_n, on clk_video rst_fabric_n)
    rst_xf_n = reset_sync(at once rst_fabric_n, on clk_fabric rst_video_n)

They hold both sides of the packet FIFO, the tick crossing, the configuration
bridge and the unpacker, so either reset alone flushes everything in flight.
What each reset does alone is tabled in the interface note.

Registers on a crossing reset feed registers on the domain's own reset
(``link_enable`` into the builders' read counters, ``video_ready`` into the
bus answer), so the other pin must never clear them between edges. We take
it through two flops of the receiving clock, and ``make check-reset-domains``
holds this on the RTL. The receiving side of a crossing then enters reset 2
or 3 cycles after the sending side, which brings two more rules:

- The words that a toggle qualifies (the tick crossing's held count and
  events, the bridge's request and answer words) have no reset, so that a
  reset of the sending side never changes a word that is being taken.
- The bridge's acknowledge has a third stage on the fabric side. A video
  reset clears the acknowledge toggle, and ``rst_xf_n`` must hold the fabric
  side before that can read as a return and answer an access with OKAY.

The minimum reset length is set in the interface note (Resets). A crossing
reset follows the pin 2 or 3 cycles late at both ends, so a reset of 8
``clk_fabric`` cycles (64 ns, 9.5 ``clk_video`` cycles) holds both sides of
every crossing together for at least 53 ns, over 6 cycles of either clock.
That covers the release synchronizers and the toggle and request handshakes,
which restart from their reset state.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_enable`` are 1, both clocks run at 50 MHz, the reset synchronizers are
bypassed to the reset pins, and every clock gate is forced on. The design is
full scan with eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``).
``scan_out`` is tied to 0 in RTL, and the flow stitches the chains after
global placement, in order of location.

Each chain stays in one clock domain, so no chain needs a lock-up latch, and
the chains of one domain are equal in length to one flop. Five chains are on
``clk_video`` and three on ``clk_fabric``. The synthesized netlist of run
``release_2_0_regrid_a`` has 9,782 scan flops on ``clk_video`` and 4,716 on
``clk_fabric``, 14,498 in all. With ``k`` chains on ``clk_video`` and
``8 - k`` on ``clk_fabric`` the longest chain over the shortest is:

=== ======================== ========================= ================
k   ``clk_video`` chains     ``clk_fabric`` chains     Longest/shortest
=== ======================== ========================= ================
4   2,445 to 2,446           1,179                     2.075
5   1,956 to 1,957           1,572                     1.245
6   1,630 to 1,631           2,358                     1.447
=== ======================== ========================= ================

Five and three is the closest split. In that run the ``clk_video`` chains
held 1,956, 1,956, 1,957, 1,956 and 1,957 flops and the ``clk_fabric``
chains 1,572 each. An even split would be 1,812 to 1,813 flops a chain, so a
load takes 1,957 shift cycles, about 8% more. Mixing the domains in one
chain would balance it, but needs lock-up latches, so we accept the 8%. The
own floorplan check holds the chains to five and three, equal within a
domain.

SRAMs sit behind ``margam_sram_sp256x64`` and ``margam_sram_dp256x32`` with the
BIST inputs tied off and ``A_DLY`` and ``B_DLY`` tied to 1. Synchronizers sit
behind ``margam_sync``.

Size
----

The first estimate was about 32,000 cells. Synthesis at ``STAGING_DEPTH`` 1
gives 60,580 logic cells, 14,498 flops and 385 clock gates, 1.135 mm2 of
cells besides the ten macros, without the buffers that ABC inserts (run
``release_2_0_regrid_a``). The planned size is corrected to that count, and
nothing is padded or cut to meet the estimate. Flat synthesis keeps a
unit's name only on its registers, clock gates and macros, so the table
gives every other cell to the unit whose registers, macros or output ports
it feeds. Cells that feed more than one unit have a row of their own.

.. include:: unit_cells.inc

The estimate fell short in four places:

- The builders are 31% of the cells. Each link has its own BCH encoder and
  checksum for 31-word data packets, its channel map and staging registers,
  and the per-group latches that hold samples from EAV to their line.
- The jitter buffer has eight arbiters and a registered 8-to-4 crossbar of
  64-bit words, built as bit slices under the pin edges.
- The configuration bridge holds every link's configuration twice, once on
  each side of the request and acknowledge handshake: offsets, channel maps
  and 192 bits of channel status per link, 2,390 flops in all.
- The parser holds the flow table (destination, UDP port, SSRC and the last
  sequence number of eight flows) in flops beside its compare logic.

On this kit the flop that synthesis maps to (``sg13g2_dfrbpq_1``) is 49 um2
and its scan twin 64 um2, so the 14,498 flops alone take 0.71 mm2, 63% of
the cell area before scan.

Area and outline
----------------

Macro areas are taken from the kit LEFs:

=================================== ================== ==== ============
Macro                               Size (um)          Qty  Area (um2)
=================================== ================== ==== ============
``RM_IHPSG13_2P_256x32_c2_bm_bist`` 702.83 x 136.97    2    192,533
``RM_IHPSG13_1P_256x64_c2_bm_bist`` 784.48 x 118.78    8    745,444
Total                                                       937,978
=================================== ================== ==== ============

Utilization counts cells (no fill, decap or tap) plus macros over the core,
on the final routed database. The outline is sized from the cells after the
clock tree of a layout run, grown by what repair and the ECO add. After
the clock tree of run ``rtl_mends_trial_2`` on the release 2.0 RTL, revision
A read 51.4% of a 5.295 mm2 core, so 1.784 mm2 of cells, spares included.
Repair at global route and the ECO added 0.5% from the clock tree to the
final database in run ``revision_b_outline``, which gives 1.792 mm2. At 50%::

    core = (1.792 + 0.938) / 0.50 = 5.461 mm2

Die and core are rounded to the 0.48 um track pitch across and the 3.78 um
row height, with the die at 1.3 to 1:

- Revision A's die is 2,707.68 x 2,082.78 um (1.300 to 1, 551 rows, 5.640
  mm2). The core edge is 20.16 um (42 sites) in from the west and east and
  18.90 um (5 rows) in from the north and south, so the core is 2,667.36 x
  2,044.98 um = 5.455 mm2, and A is expected at 50.1%.
- Revision B gives up 28 rows (105.84 um, 5.1%) at the south. Its die is
  2,707.68 x 1,976.94 um and its core 2,667.36 x 1,939.14 um = 5.172 mm2.

The own layout check and the sign-off goals hold revision A to 49.5 to 50.5%
and revision B to at most 56% on the final database. Revision A's final
database reads 50.13% and B's 52.59% (runs ``release_2_0_close_a`` and
``release_2_0_close_b``). The macro rows, channels, spine and pins
follow from the floorplan script's queries at the core.

Floorplan
---------

Macros are placed in five rows along the north and south edges, in R0 or MX
only, with their pin edges facing logic. The SRAM pins are on the bottom edge
in R0.

===== =================== =========== ============ ============================
Row   Macros              Orientation Height (um)  Pins face
===== =================== =========== ============ ============================
1     FIFO low, FIFO high R0          136.97       Channel CN below
2     Banks 0, 1          MX          118.78       Channel CN above
3     Banks 2, 3          R0          118.78       Central band below
4     Banks 4, 5          MX          118.78       Central band above
5     Banks 6, 7          R0          118.78       Channel CS below
===== =================== =========== ============ ============================

Row 1 sits flush with the north core edge. Rows 2 and 3, and rows 4 and 5,
stand back to back with a 13.52 um gap, since no pins face it. Every macro
row is snapped to the cell rows, so row 1 takes 2.89 um more than the macro
height. The core height
is then shared out as follows, from the north:

=============== ============== ===============
Region          A height (um)  B height (um)
=============== ============== ===============
Row 1           139.86         139.86
Channel CN      380.18         380.18
Rows 2 and 3    251.08         251.08
Central band    501.14         501.14
Rows 4 and 5    251.08         251.08
Channel CS      521.64         415.80
=============== ============== ===============

The two macros of a row sit against the west and east core edges, leaving a
gap at the centre of about 1,098 um in the bank rows (2,667.36 - 2 x 784.48,
less the east macro's snap to the site grid), about 1,091 um inside the 3.78
um side halos, and about 1,262 um in the FIFO row. The gaps line up as a north to
south spine, the only place where vertical signals can cross the macro rows
because the macros block Metal1 to Metal4.

- Channel CN holds the parser and flow table, the FIFO read and write
  registers, the unpacker and the bank 0 and 1 arbiters.
- The central band holds the four inserters and builders, the link
  configuration and the crossbar. Read capture registers form a row along
  the pin edges of banks 2 to 5, and the crossbar is built as bit slices
  under them.
- Channel CS holds the bank 6 and 7 arbiters, the register file and the
  media clock, beside the south pins. In revision B it keeps 416 um, a
  little more than CN.

The spine is about 1,091 um wide, so Metal2 and Metal4 at a 0.48 um pitch
give 2 x 2,272 = 4,544 vertical tracks. The estimated demand is about 710 signals:
the ingress bus (76), the unpacker write bus to banks 2 to 7 (86), the read
data of banks 0, 1, 6 and 7 towards the crossbar (256), the register bus in
two hops (154), the media count crossing (40) and the read requests (about
100). That is 16% of the tracks.

Pins are placed by edge. Counts include clocks and resets.

======= ==== ===================================================================
Edge    Pins Placement
======= ==== ===================================================================
North   76   ``s_axis_*`` in the FIFO row gap
West    86   ``clk_video``, ``rst_video_n`` and ``vinN_*``, inside the central band
East    84   ``voutN_*``, inside the central band
South   206  ``clk_fabric``, ``rst_fabric_n``, ``s_axil_*``, ``ptp_*``, ``irq``, ``scan_*``
======= ==== ===================================================================

West and east pins stay inside the central band, 810 to 1,271 um below the
north die edge, so none falls in revision B's strip. North, west and east
pins keep their positions from the north-west corner in B, and south pins
keep their order.

Video pipeline
--------------

Video in to out is exactly 6 ``clk_video`` cycles on every link:

#. Input register, within a few microns of the west pins.
#. Three look-ahead stages, so the decision sees an ancillary data flag
   (000 3FF 3FF) or TRS before the word it starts reaches it.
#. Decision stage, next to the builder. It opens, continues or cuts a packet
   in one cycle.
#. Output register, at the east edge.

The input budget leaves 6.734 - 2.7 - 0.2 = 3.83 ns from the west pin to the
input register, and the output budget leaves 6.734 - 3.4 - 0.2 = 3.13 ns
from the output register to the east pin. The long hop is from the decision
stage near the centre to the output register, about 1,100 um of buffered
Metal5, well inside a cycle. The pipeline carries valid with the data and
never stalls, so the latency cannot depend on the rate (1.5G or 3G).

SRAM timing and clock lead
--------------------------

The kit Liberty gives the following macro figures in ns. Clock to data out
spans the whole table, and the constraints are taken at the smallest slews.

========================== ========= ========= ========= =========
Figure                     1P slow   2P slow   1P fast   2P fast
========================== ========= ========= ========= =========
Clock to data out          5.04-5.46 5.15-5.57 1.85-2.01 1.87-2.03
Hold, data and mask        1.05      1.03      0.41      0.40
Hold, address              0.85      0.85      0.34      0.34
Hold, enables              0.42      0.42      0.19      0.19
Setup, enables             0.46      0.46      0.21      0.21
Setup, data and address    < 0       < 0       < 0       < 0
========================== ========= ========= ========= =========

The slow corner is 1.08 V and 125 C. The fast corner is the standard cells'
1.32 V and -40 C Liberty, with the SRAM Liberty at 1.32 V and -55 C.

Read capture at the slow corner, with the capture register at the pins, a
clock slew of 0.19 ns, a 34 fF load and 5% OCV on the data path::

    no lead:   6.734 - 0.20 - 1.05 x 5.29 - 0.10 wire - 0.29 setup = 0.59 ns (1P)
               6.734 - 0.20 - 1.05 x 5.40 - 0.10 wire - 0.29 setup = 0.47 ns (2P)

That is too little to survive clock skew and the crossbar select, so the
macro clock pins are taken from the tree about 1.0 ns ahead of the register
leaves at the slow corner, about 0.45 ns at the fast corner (the tree delay
scales by about 0.45 between the corners). The read slack grows by the lead
to about 1.5 ns.

The same lead covers the macro input hold. The launch register's clock to
output (``sg13g2_dfrbp_1``) is at least 0.29 ns slow and 0.13 ns fast, taken
with a 5% early derate::

    slow, data:  1.0 + 0.28 - 1.05 - 0.05 = +0.18 ns
    fast, data:  0.45 + 0.12 - 0.41 - 0.05 = +0.11 ns
    fast, addr:  0.45 + 0.12 - 0.34 - 0.05 = +0.18 ns

Without the lead the data pins would miss hold by 0.82 ns slow, about two
``sg13g2_dlygate4sd3_1`` (0.54 ns each, slow) on each of about 1,400 pins.
The lead costs setup only at the macro inputs, where the enables leave
6.734 - 1.0 - 0.2 - 0.61 = 4.92 ns for the launch and logic, 0.61 ns being
their setup at 0.19 ns slews. Any hold that remains is fixed with delay cells
inside the area estimate.

Clock tree
----------

Each clock is one tree built by the tool from the output of the clock entry
buffer beside its pin (see below), with every register and every clock gate
as a sink. We set it up as follows:

- Leaf clusters hold at most 8 sinks, because the kit's fanout limit of 8
  binds clock nets too.
- Trunk buffers (``sg13g2_buf_16``) are placed every 200 um. Such a buffer
  drives 200 um of clock wire (0.5 kOhm, 29 fF) in about 20 ps, so the wider
  spacing halves the trunk depth of the 100 um default at no cost in slew.
- Clock gates are ordinary sinks of the register tree, not of a separate
  early macro tree. A gate then sees the clock together with the registers
  that drive its enable, and the enable path keeps nearly the whole cycle.

Two kinds of pins are moved after the tree is built, each to a buffer of its
own driven from the ungated tree net that gives it the wanted arrival:

- The link gates in front of the builders drive further gates, so their
  registers sit two gates and two subtrees down, about 0.9 ns after those
  behind a single gate. Their clock pins are moved earlier by the difference.
- The SRAM clock pins are disconnected before the tree is built, so that the
  tool does not balance them with the registers, and are hung back on it with
  the lead derived above.

The lead is set with placement estimates of the clock wires. Routing moves
the lead by up to about 0.25 ns, so the ECO measures it again with extracted
parasitics. An SRAM clock pin that leads by more than 1.15 ns gets a small
buffer (``sg13g2_buf_1``) in front of it, measured again in the next round.

The tool in this release does not balance gated branches against ungated
ones, so the ungated registers arrive about 0.6 ns (slow) before the gated
ones. Hold repair covers that difference with delay cells after the tree.

Spare cells and clock entry
---------------------------

The base layers go to the mask shop with the chip, so a functional fix after
that must be made in metal alone. Both revisions carry clusters of unused
cells for such a fix, and each clock pin drives a buffer of its own. Neither
changes the RTL or the function.

Each cluster holds the cells below, in three rows of at most 26.88 um. The
cells are named ``spare_<row>_<column>_<role>`` after the cluster's grid
point.

======================== ===== ==========================================
Cell                     Qty   Use in a metal-only change
======================== ===== ==========================================
``sg13g2_inv_1``         2     Logic
``sg13g2_nand2_1``       2     Logic
``sg13g2_nor2_1``        2     Logic
``sg13g2_a21oi_1``       1     Logic
``sg13g2_o21ai_1``       1     Logic
``sg13g2_mux2_1``        1     Logic
``sg13g2_xor2_1``        1     Logic
``sg13g2_buf_4``         1     Driver for a long new net
``sg13g2_dlygate4sd3_1`` 1     Hold on a new link
``sg13g2_antennanp``     1     Diode for a long net into a small gate
``sg13g2_sdfrbpq_1``     2     Register, one on each clock
``sg13g2_tielo``         4     Holds 29 inputs low (8, 8, 8, 5)
``sg13g2_tiehi``         1     Holds both flops' ``RESET_B`` high
Total                    20    290.3 um2 (76.80 x 3.78 um)
======================== ===== ==========================================

Every gate input and each flop's D, SCD and SCE is tied low, every output is
open, and the diode's pin is open. A tie cell drives at most 8 inputs, the
kit's fanout limit. One flop of each cluster is a leaf of ``clk_video``'s
tree and the other of ``clk_fabric``'s. They join the clock nets before the
tree is built, so the tool balances them as ordinary sinks, and a register
without a clock would fail sign-off's ``constrained`` check. They stay off
the scan chains.

Count and pitch. Every functional logic cell must lie within 250 um
(Manhattan) of a spare flop. On a square grid of pitch p, the corner of a
grid cell lies p from its point, so a 250 um grid meets the reach only if no
cluster moves off its point, and clusters must move where a point falls on a
macro or keep-out. A staggered grid serves the reach with fewer points: with
rows b apart and points a apart in a row, every other row shifted by a/2,
the farthest place lies a/4 + b/2 from a point. We cut revision A's core
(2,667.36 x 2,044.98 um) into 9 rows, b = 227.22 um, and 8 pitches across,
a = 333.42 um, so the farthest place inside lies 197.0 um from a point and
a cluster can move 53 um in any direction before that place leaves the
reach. The inner rows hold 9 and 8 points in turn: the 9-point rows end on
both core edges and the 8-point rows half a pitch from them, so the edges
are served as the inside is. The north and south
rows have no row beyond them and lie b/2 from the core edge, so they take a
square pitch of 222.28 um (12 points across), whose farthest place lies
224.8 um away, at the core's corners.

========== ================== ======
Rows       Points a row       Pitch
========== ================== ======
0, 8       12                 222.28
1, 3, 5, 7 9 (on both edges)  333.42
2, 4, 6    8                  333.42
========== ================== ======

That gives 84 clusters: 1,680 cells, 168 spare flops and 0.0244 mm2, 0.45%
of revision A's core. On the nominal points, a 0.6 um sampling of both cores
puts no place farther than 224.8 um from a point.

The reach is held on the placed cells by the own spare check, not on the
grid. In runs ``release_2_0_regrid_a`` and ``release_2_0_regrid_b``
placement moved a cluster up to 63.6 um from its point, more than the 53 um
above, and on the routed databases the farthest logic cell still lay
223.6 um (A) and 222.6 um (B) from a spare flop.

Placement. The grid is anchored at the core's north-west corner, as the
macros are, so both revisions give a cluster the same name and the same
offset from that corner. After global placement a flow script creates the
clusters (revision A) and places each one FIRM on the legal sites nearest
its point, clear of macros, keep-outs and other clusters. Revision B
inherits them with revision A's scan netlist and places them the same way
on its own outline. Its lowest grid row lies 7.8 um above its core edge, so
those clusters take its lowest three rows.

Pruning. The floorplan's ``eliminate_dead_logic`` and ``remove_buffers``
and the tie repair would remove or split cells whose outputs are open. Every
spare cell and tie net is therefore ``dont_touch`` from the floorplan of
revision B and from creation in revision A. The tree builder cannot move a
``dont_touch`` sink (ODB-0370), so the spare flops are freed just before the
tree is built and made ``dont_touch`` again after it.

Utilization. The spares are part of the cell area from which the outline
is sized (Area and outline). If revision A leaves its band, the cluster is
trimmed, drive strengths first and flops last.

Clock entry. Each clock pin (``clk_video`` west, ``clk_fabric`` south)
drives one ``sg13g2_buf_8`` placed on the free site nearest the pin, and the
whole tree hangs from the buffer's output. The buffer and the pin's net are
``dont_touch``, so no repair or buffer removal takes them. The buffer is
inserted as soon as the tool has built the tree, before the early clock
pins are moved. A buffer in place before the tree leads the tool to put the
first buffer of each gated branch beside the branch's registers instead of
beside its gate, and hold repair then needs far more delay cells. The entry
buffer's net is no tap for the early clock pins, because a buffer hung on it
would start at the pin.

The pin's net is then the pin, a wire of about 20 um and 0.008 pF of buffer
input. At maximum RC it must stay within 0.025 pF, and the slew at the pin
from the ``sg13g2_buf_4`` that the constraints assume within 0.1 ns at the
slow corner.

Metal-only change (release 1.2)
-------------------------------

Release 1.2 changed the RATE word of every audio control packet to 0x211,
with the checksum words that follow from it, in metal alone on release
1.1's final databases of both revisions, using the spare cells. The RTL now
carries these words. The procedure, its checks and its runs are in the run
record Release 1.2. Its scripts (``eco/``, ``flow/scripts/eco_*``,
``scripts/eco_paths.tcl`` and ``scripts/eco_picture.tcl``) stay in the tree
but run only at commit 326a7ba, where ``eco/eco.mk`` is part of the build.

Placement rule and HANC
-----------------------

A line's C-stream HANC is its words per line less the active words and the
12 words of EAV, LN, CRC and SAV. For a 2,200-word line::

    2,200 - 1,920 - 12 = 268 words

Two sample sets of four groups need 8 x 31 = 248 words, which leaves 20
words for existing packets on the tightest lines. The four control packets
need 4 x 18 = 72 words of the Y-stream HANC on line 9 (and 571).

The model applies the placement rule of the interface note to sample
instants over 100 frames of each format, at most two sets per line
(``python3 model/margam_model.py``):

=========== ======= ===== ================ ============= ========== ======
Format      Words   HANC  Sets per line    Most on one   mpf sets   Missed
                          (mean)           line          per frame
=========== ======= ===== ================ ============= ========== ======
1080i50     2640    708   1.707            2             9.0        0
1080i59.94  2200    268   1.424            2             5.0        0
1080i60     2200    268   1.422            2             6.0        0
1080p50     2640    708   0.853            1             0.0        0
1080p59.94  2200    268   0.712            2             0.6        0
1080p60     2200    268   0.711            1             0.0        0
720p50      1980    688   1.280            2             2.0        0
720p59.94   1650    358   1.068            2             1.0        0
720p60      1650    358   1.067            2             1.0        0
=========== ======= ===== ================ ============= ========== ======

The 1080 formats at 50 and 60 Hz frame rate run at 3G level A, 148.5 MHz
with a word every cycle. The interlaced and 720p formats run at 1.5G, with a
word every other cycle. On 2,200-word lines an existing packet longer than
20 words leaves room for one set only. In 1080i60 that would miss about 477
sets per frame, so the HANC margin matters there.

After line 8 the missing capacity is made up over the next few lines, with
each set moved by at most one line. At 1080i50 these moved sets arrive up to
two lines, 3.4 sample periods, after their instants.

Each builder keeps the instants that have ticked, and whose sets have not
yet gone out or been dropped, in a due queue. An instant that falls in line
``L`` may go out on lines ``L + 1`` and ``L + 2`` and is dropped at the EAV of
line ``L + 3``, so it stays at most three line periods, however full the
HANC is. The longest line of the formats above is that of 1080i50 at 1.5G,
2,640 words at a word every other cycle, or 35.56 us. Three such lines last
106.7 us, and instants 20.83 us apart fit at most six times into that span:

=========== ============ ================ ==================
Format      Line (us)    Three lines (us) Instants at most
=========== ============ ================ ==================
1080i50     35.56        106.7            6
1080i59.94  29.66        89.0             5
1080i60     29.63        88.9             5
720p50      26.67        80.0             4
720p59.94   22.24        66.7             4
720p60      22.22        66.7             4
1080p50     17.78        53.3             3
1080p59.94  14.83        44.5             3
1080p60     14.81        44.4             3
=========== ============ ================ ==================

The queue therefore has six entries. Staging fetches sets ahead of their
instants and no entry waits for it, so the same six hold at every staging
depth, and they cover the ``STAGING_DEPTH + 1`` entries that the offer looks
at. The head leaves the queue a few cycles after the EAV that ends its
third line, which is 18 us before a seventh instant could tick.

Packet FIFO and jitter buffer
-----------------------------

A packet carries 6 sample sets (125 us). The largest is 64 channels of
AM824, 6 x 64 x 4 = 1,536 bytes, 192 payload words and a header. All 64
channels together bring per 125 us 144 payload words in L24 or 192 in AM824,
plus one header per flow, so at most 200 words. The unpacker writes one
sample per video cycle, so it drains 64 x 6 = 384 samples in about 2.6 us, 2%
of the packet period. The FIFO holds a whole period of all flows (200 of 256
words) even when every flow arrives back to back, so overflow means a
misbehaving source.

The jitter buffer holds 64 frames (1.33 ms) per pair. With ``W`` the largest
enabled offset, a sample is written if it is at most ``W + 4`` frames older than
the current count, and link ``l`` plays it ``offset_l`` frames after its
timestamp. A packet's first sample is 6 frames older than its arrival plus
the network delay ``D`` (in frames), and the builder reads up to
``STAGING_DEPTH`` frames early, so:

- the window needs ``W >= 6 + D``,
- a link needs ``offset_l >= 7 + D + STAGING_DEPTH``, where one frame covers
  the FIFO, the unpacker and the crossing, which is 9 frames (188 us) with no
  network delay,
- the largest offset, 63, takes up to 54 frames (1.13 ms) of network delay
  and jitter at depth 2.

The 4-bit tag repeats every 16 x 64 = 1,024 frames, 21.3 ms. The freshness
check (newest timestamp 0 to 63 frames ahead of the played one) rejects
anything older, so a stopped flow goes silent 64 frames after its last
packet and never replays.

The write window of the interface note (Samples and slots) trails the
oldest due timestamp by a guard of four frames. Slot ``t`` is marked empty
at the tick of ``t + W + 5``, five frames after the instant of a link whose
offset is ``W``, so a set moved by one line at 1080i50, fetched up to 3.4
frames after its instant (see Placement rule and HANC), still finds its
samples. A set fetched later than that plays silence. The guard costs four
frames of the 64, so a sample is accepted up to 59 frames ahead of the
largest offset.

Power grid
----------

The grid uses Metal5 horizontal straps and TopMetal1 vertical straps, and
the TopMetal1 straps are the block's supply pins. Metal1 follow-pins carry
the rows. The macros' Metal4 supply pins are crossed by Metal5 straps, and
``VDDARRAY`` joins ``VDD``. The block uses no TopMetal2.

The limit is 3% static drop per rail. The chip's own grid drop adds to ours,
so we aim at about 1% (12 mV at 1.2 V) inside the block and give the rest to
the chip, with feed points where the chip's TopMetal2 straps are expected to
cross our TopMetal1 straps. The rails were sized before any power analysis,
from an estimate of about 30 mW, mostly flops and clock on ``clk_video``.
We size for 50 mW, 42 mA, 11 mA/mm2 on average and about three times that
in the central band. A Metal1 rail (0.44 um, 0.135 ohm/sq, 3.78 um rows) fed
from both ends at a strap pitch ``P`` drops at its middle::

    i = 3 x 11 mA/mm2 x 3.78 um = 1.3e-7 A per um of rail
    r = 0.135 / 0.44 = 0.31 ohm per um
    drop = i x r x P^2 / 8 = 4.9e-9 x P^2 V, so P = 75.6 um gives 28 uV

The rails are therefore not the limit, and the TopMetal1 pitch is set by
the macros and the chip's feed points. The measured power is nearly twice
the 50 mW (integration notes, Power), which still leaves the rail drop near
0.05 mV.

Metal5 runs parallel to the rails, so the rails take their via stacks from
TopMetal1 (4 um straps at 50.4 um per net pair). The Metal5 straps (2.4 um,
52.92 um per net pair) join the TopMetal1 straps and sit in the middle of a
row, because a Metal5 strap over a rail blocks that rail's stack. The
macros' own Metal5 straps are 2.4 um at 12.6 um. The sign-off IR check runs with the
supply sources at those points.

Timing plan
-----------

- Inserter decision, crossbar, staging word select and ECC are each one
  registered stage, about 12 to 14 gate levels at the slow corner. The
  media clock's arithmetic is sequential logic, so no path needs a
  multicycle exception.
- Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
  uncertainty, must be within 5% of the period (0.34 ns) before routing.

RTL freeze
----------

A change after the base layers have gone to the masks is made in metal on
the routed databases of both revisions, where the spare cells allow. A
change that needs new registers reopens the RTL, and both revisions are
then laid out again from it. Release 2.0 reopened the RTL for the faults in
rows 30 to 44 and 47 of the design review, most of which need new
registers.

``STAGING_DEPTH`` is 1, the depth whose first synthesis came nearest the
estimate. Synthesis maps each unpacked array to flops without widening its
words, so that every register keeps its RTL name.

Revision B
----------

Revision B is built from revision A's scan netlist and never from the RTL.
The flow writes the netlist of A's global placement, after the chains were
stitched, as B's synthesized netlist, and B runs no synthesis, scan
replacement or chain stitching. Everything after that is redone in the
shorter outline: port buffers, placement, clock tree, repair, routing and the
ECO. Sign-off of B holds its final netlist to that start with ``[frozen]``,
which allows only sizes, buffers, inverter pairs, cloned gates and pin swaps
to differ. Pins on the north, west and east edges keep their distance from
the north-west corner and the south pins keep their order, which the own
layout check compares against A's final database.
