Margam-AEMB plan
================

Margam-AEMB takes up to eight ST 2110-30 (level C) and ST 2110-31 audio flows
from the gateway's 64-bit AXI4-Stream, buffers them against PTP time, and
embeds 64 channels as SMPTE ST 299-1 audio packets into the C-stream HANC of
four 3G-SDI links. It is one flat block, ``margam_aemb``, on IHP SG13G2, with
ten kit SRAMs and about 58,000 standard cells. Revision A has the full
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

The minimum reset length is 8 cycles of ``clk_fabric``, 64 ns. A crossing
reset follows the pin 2 or 3 cycles late at both ends, so with 64 ns (9.5
``clk_video`` cycles) both sides of every crossing are held together for at
least 53 ns, over 6 cycles of either clock. That covers the release
synchronizers and the toggle and request handshakes, which restart from their
reset state.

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
``clk_video`` and three on ``clk_fabric``. The synthesized netlist has 9,785
scan flops on ``clk_video`` and 4,716 on ``clk_fabric``, 14,501 in all. With
``k`` chains on ``clk_video`` and ``8 - k`` on ``clk_fabric`` the longest
chain over the shortest is:

=== ======================== ========================= ================
k   ``clk_video`` chains     ``clk_fabric`` chains     Longest/shortest
=== ======================== ========================= ================
4   2,446 to 2,447           1,179                     2.08
5   1,957                    1,572                     1.24
6   1,630 to 1,631           2,358                     1.45
=== ======================== ========================= ================

Five and three is the closest split. An even split would be 1,812 to 1,813
flops a chain, so a load takes 1,957 shift cycles, about 8% more. Mixing the
domains in one chain would balance it, but needs lock-up latches, so we
accept the 8%. The own floorplan check holds the chains to five and three,
equal within a domain.

SRAMs sit behind ``margam_sram_sp256x64`` and ``margam_sram_dp256x32`` with the
BIST inputs tied off and ``A_DLY`` and ``B_DLY`` tied to 1. Synchronizers sit
behind ``margam_sync``.

Size
----

The first estimate was about 32,000 cells. Synthesis of the release 2.0 RTL
at ``STAGING_DEPTH`` 1 gives 61,158 logic cells, 14,501 flops and 385 clock
gates, 1.139 mm2 of cells, without the buffers that ABC inserts (run
``release_2_0``), and the plan's size is corrected to that count. The RTL
at freeze gave 58,190 cells, 13,939 flops and 366 clock gates, 1.093 mm2
(run ``revision_a_full``). The mends of release 2.0 added 4.3% of cell
area, 85% of it in the four builders.
Nothing was padded or cut to meet either figure. Flat synthesis keeps a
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
and its scan twin 64 um2, so the 14,501 flops alone take 0.71 mm2, 62% of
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
on the final routed database. The first estimate took the cell area of the
placed scan netlist and added 15 to 20% for the clock tree, hold fixing and
repair. The tree and repair cells grew far more than that, so the outline
is sized from the cells of the RTL that is laid out, measured after the
clock tree of a layout run (below):

- The die is 2,707.68 x 2,082.78 um (1.300 to 1, 551 rows). The core edge
  is 20.16 um (42 sites) in from the west and east and 18.90 um (5 rows) in
  from the north and south, so the core is 2,667.36 x 2,044.98 um = 5.455
  mm2.
- Revision B gives up 28 rows (105.84 um, 5.1%) at the south. Its die is
  2,707.68 x 1,976.94 um and its core 2,667.36 x 1,939.14 um = 5.172 mm2.

The own layout check holds revision A to 49.5 to 50.5% and revision B to at
most 56% on the final database.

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

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -55 C.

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

The lead is set with placement estimates of the clock wires, and routing
moves it: the packet FIFO's pins read 1.216 to 1.272 ns once extracted in
run ``revision_a_signoff``, against 1.0 to 1.05 ns by the estimates. The ECO
on the routed database therefore measures the lead again with extracted
parasitics, and an SRAM clock pin that leads by more than 1.15 ns gets a
small buffer (``sg13g2_buf_1``) in front of it, measured again in the next
round.

The tool in this release does not balance gated branches against ungated
ones, so the ungated registers arrive about 0.6 ns (slow) before the gated
ones. Hold repair covers that difference with delay cells after the tree.

Spare cells and clock entry
---------------------------

The base layers go to the mask shop with the chip, so a functional fix after
that must be made in metal alone. From release 1.1 both revisions carry
clusters of unused cells for such a fix, and each clock pin drives a buffer
of its own. Neither changes the RTL or the function.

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
53 um are left for the moves. The inner rows hold 9 and 8 points in turn:
the 9-point rows end on both core edges and the 8-point rows half a pitch
from them, so the edges are served as the inside is. The north and south
rows have no row beyond them and lie b/2 from the core edge, so they take a
square pitch of 222.28 um (12 points across), whose farthest place lies
224.8 um away, at the core's corners.

===== ================== ======
Rows  Points a row       Pitch
===== ================== ======
0, 8  12                 222.28
odd   9 (on both edges)  333.42
2-6   8                  333.42
===== ================== ======

That gives 84 clusters: 1,680 cells and 0.0244 mm2, 0.45% of revision A's
core. On the nominal points, a 0.6 um sampling of both cores puts no place
farther than 224.8 um from a point. The grid that release 1.1 cut from its
own core (rows 223.86 um apart, 7-point rows of 358.18 um) left 301.0 um in
revision A's release 2.0 core and 281.4 um in B's, at the south-east corner
and at the east end of the 7-point rows.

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

Utilization. Release 1.0 ended revision A at 49.82%. The spares add 0.45%,
so A should end near 50.3%, inside its band of 49.5 to 50.5%. If it does
not, the cluster is trimmed, drive strengths first and flops last.

Clock entry. Each clock pin (``clk_video`` west, ``clk_fabric`` south)
drives one ``sg13g2_buf_8`` placed on the free site nearest the pin, and the
whole tree hangs from the buffer's output. The buffer and the pin's net are
``dont_touch``, so no repair or buffer removal takes them. The buffer is
inserted as soon as the tool has built the tree, before the early clock
pins are moved. With the buffer in place before the tree was built, the
tool put the first buffer of each gated branch beside the branch's
registers instead of beside its gate (132 um from the gate on average,
against 13 um), and hold repair after the tree needed 2,561 delay cells
instead of 1,705 (run ``clock_entry_trial``). The entry buffer's net is no tap for the early clock pins,
because a buffer hung on it would start at the pin. The pin's net is
then the pin, a wire of about 20 um and 0.008 pF of buffer input, within its
budget of 0.025 pF at maximum RC. Release 1.0 had 0.19 and 0.18 pF of wire on
these nets, and 0.32 and 0.30 ns of slew at the pins from the
``sg13g2_buf_4`` that the constraints assume, against 0.1 ns now allowed.

Metal-only change (release 1.2)
-------------------------------

Release 1.2 sends RATE 0x211 in word 7 of every audio control packet, so
that both channel pairs of a group are flagged asynchronous, and moves the
checksum word 17 of each group by +0x110 (the interface note gives the
words). The change is made on release 1.1's final databases of both
revisions in metal alone: every cell keeps its master and place, fill
included, and the base layers are those of release 1.1. From release 2.0
the RTL carries the new words, and the scripts of this section run at
commit 326a7ba only, where ``eco/eco.mk`` is part of the build.

Function. The word register of ``margam_builder_control`` loads
``packet_word(group, next_index)`` when ``step`` is high and ``next_index``
is not 18, and ``step`` is never high together with ``prime``. Against
release 1.1 the loaded value changes at two indices only, the same for every
group:

.. list-table::
   :header-rows: 1

   * - Index
     - Bits that change
     - Patch at the register's D input
   * - 7
     - b4 0 to 1, b8 1 to 0, b9 0 to 1
     - b4 and b9 flip, b8 clears
   * - 17
     - b4 1 to 0, b5 to b7 1 to 0
     - b4 flips, b5 to b7 clear

Synthesis merged b5, b6 and b7 into one register (``word[7]``), so four
registers a builder change. Each gets a gate at its D input that passes the
old next state on, except when ``step`` is high at index 7 or 17. The next
state then equals the patched RTL's from every start state, which the
equivalence check needs.

Decode. A decode of ``step`` and the index from the registers takes about
20 gates a builder, more than a cluster holds, and the trial below showed
that every hop between clusters costs about 1 ns on a drive-1 gate. Release
1.1 already has the terms in each builder, found by simulating its netlist
for every index value with random values elsewhere (160 runs an index) and
named by the cell that drives them:

========== ================================== ========= ========= ========= =========
Net        Function                           Builder 0 Builder 1 Builder 2 Builder 3
========== ================================== ========= ========= ========= =========
prime_n    !(y_cut | !y_streaming & !y_open)  _116622_  _114084_  _109025_  _111562_
index_a    next_index 5 or 7 (builder 0: 4-7) _132740_  _129673_  _126541_  _171285_
index_b    next_index[2:0] is 7               _131368_  _128234_  _125190_  _169840_
index_17   next_index is 17                   _132727_  _129659_  _126530_  _171273_
========== ================================== ========= ========= ========= =========

With ``step = word_step & prime_n`` the patch is ten gates a builder:

============ ========== ==============================================
Net          Cell       Function
============ ========== ==============================================
step_n       nand2      !(word_step & prime_n)
index_7_n    nand2      !(index_a & index_b), next_index is not 7
index_17_n   inv        !index_17
change       a21oi      step at index 7 or 17
rate         nor2       step at index 7
word4        xor2       old D of ``word[4]`` xor change
word7        mux2       change ? step_n (0 there) : old D of ``word[7]``
word8_n      inv        !old D of ``word[8]``
word8        nor2       !word8_n & !rate
word9        xor2       old D of ``word[9]`` xor rate
============ ========== ==============================================

The spares are named in ``eco/rate_word.tcl``, the same for both revisions,
chosen by the worse of the two revisions' wire length along each new path
among the gates whose pins the release 1.1 wiring leaves reachable. Release
1.1 ran Metal2 over the pins of many unused spares, where no via can land
now: 28 pins in A and 25 in B by our count, and six more that the router
could not reach. A builder uses two clusters.

Wiring. The router moves neighbouring wires and clock trunks of a routed
block whatever their wire type, and release 1.1's detailed routing moved
setup by 0.1 to 0.5 ns, which no sizing may now repair. So the patch is
routed in a scratch database read from the patched DEF, in which every other
net is made special with its wiring as fixed shapes. Every net is routed
globally first, while all are ordinary, so that the patch nets get guides
that avoid the full channels. Three kinds of patch net are routed
differently, so that no pin that keeps its net is reached again:

- New nets between spares are routed in full.
- A net that only gains spare inputs (the decode inputs) keeps its wiring.
  Its spares move to a branch net that ends on a pin, 1.6 um long, drawn
  on a segment of the net's own wiring, away from cell pins where it can,
  and the branch is added to the net's wiring. Among the places within
  200 um of the nearest (a longer branch loads the driver: 603 um of it
  took a flop's Q pin over its 300 fF limit), the pin goes on a segment
  that reaches the net's driver through its own layer and those below, so
  the held wiring adds nothing to the spare gate's antenna ratio; a branch
  longer than 100 um ends as low as it can (Metal2 first), so that each of
  its runs joins the held wiring through its own layer or lower, and a
  shorter one ends as high as it can (Metal4 first), where the held
  neighbours leave the most room.
- A register's D pin keeps its release 1.1 via stack, which goes to the
  gate's output net, and the gate's output joins the top of the stack by a
  branch. The old next-state net and the tie nets of the used inputs are
  routed again from their drivers.

In the scratch database, the held segment under each tap's pin is cut for
0.23 um beyond each end of the pin, and a stack is held without its top
via, so that the router sees no short between a branch and its own net
(with the shorts, every pass ran to its last iteration). The splice puts
the held wiring back whole.

Antennas. A patch net that reaches a small gate over a long Metal3 run, and
its driver only through Metal4, leaves the gate alone with that run when
Metal3 is etched; the first trial broke the antenna rule so on six nets in
A and two in B, at flop D pins and spare inputs far from the driving
cluster. The first pass's guides are on Metal2 to Metal4, and the router's
range is Metal2 to Metal5 in every pass. After each pass, the wiring of
every pass so far is spliced into the patched database and every net's
antenna ratios are checked there, as the stage's last check does (a
register's gate sits on its held via stack, and a tap's gates on the held
net, which the scratch database does not join). A patch net over the limit
on Metal2 or Metal3 is routed again (its branch, where it has one) with its
guides on that layer kept only in the global-routing cells at and beside
its pins and where it comes up from the layer below, and moved two layers
up (same direction) elsewhere, with the layer between for the vias: the run
leaves the gate's piece at once and joins the driver on the upper layer.
A patch net over the limit on Metal4 is routed again with Metal5 taken
over its guides by a special net that lives for that pass alone (the
router ignores a blockage added after its first run), and with Metal3
added to its guides wherever they have Metal4, so that its jogs go below
the run. A patch net in a violation that the router left is routed again
in the same later pass, with every other net held; a tap's branch then
also moves its pin to the next place in its ranking, on another held
segment. At most three such passes follow the first.

A router violation between a branch and its own net is one that the splice
joins. Every other violation fails the stage, and so does a patch net that
breaks an antenna rule once spliced. The patch
nets' wiring is then encoded into the patched database, and the flow's final
report and GDS steps run on it as a flow variant of its own.

Base. At commit 326a7ba the flow's scripts are release 1.1's, so make
rebuilds release 1.1's databases there, and ``make check-stages`` shows every stage input hash equal
to those kept in a work area. Before the patch, the rebuilt base's views are
compared with release 1.1's (``check-base``), and the run stops if they
differ. The views write fixed dates into the GDS header and the SPEF, so two
builds of one database give equal sums.

Sign-off. Each revision's ECO configuration (``margam_a_eco``,
``margam_b_eco``) includes that revision's locked limits, runs bench,
mutants, coverage and gate simulation on the patched copy of the sources,
compares the final netlist with the patched RTL resynthesized by the frozen
script, and holds base layers, clock tree, pins, outline and ports against
the rebuilt release 1.1 database. Our own checks add the mask comparison
and, for revision B, the comparison of its patch with A's.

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

A slot is marked empty at the tick of ``t + W + 5``, five frames after the
instant of a link whose offset is ``W``. The write window therefore trails
the oldest due timestamp by a guard of four frames, which covers a set moved
by one line at 1080i50 (3.4 frames after its instant). A set fetched later
than that plays silence. The guard costs four frames of the 64, so a sample
is accepted up to 59 frames ahead of the largest offset.

Power grid
----------

The grid uses Metal5 horizontal straps and TopMetal1 vertical straps, and
the TopMetal1 straps are the block's supply pins. Metal1 follow-pins carry
the rows. The macros' Metal4 supply pins are crossed by Metal5 straps, and
``VDDARRAY`` joins ``VDD``. The block uses no TopMetal2.

The limit is 3% static drop per rail. The chip's own grid drop adds to ours,
so we aim at about 1% (12 mV at 1.2 V) inside the block and give the rest to
the chip, with feed points where the chip's TopMetal2 straps are expected to
cross our TopMetal1 straps. The current is an estimate until power analysis
of the workload run: about 30 mW, mostly flops and clock on ``clk_video``,
so we size for 50 mW, 42 mA, 11 mA/mm2 on average and about three times that
in the central band. A Metal1 rail (0.44 um, 0.135 ohm/sq, 3.78 um rows) fed
from both ends at a strap pitch ``P`` drops at its middle::

    i = 3 x 11 mA/mm2 x 3.78 um = 1.3e-7 A per um of rail
    r = 0.135 / 0.44 = 0.31 ohm per um
    drop = i x r x P^2 / 8 = 4.9e-9 x P^2 V, so P = 75.6 um gives 28 uV

The rails are therefore not the limit, and the TopMetal1 pitch is set by
the macros and the chip's feed points. The workload run then drew 87.8 mW at
the typical corner, 50.8 mW of it in the clock network, which is more than
the estimate, and the static drop at the feed points described in the
integration notes was 0.081% on VDD and 0.069% on VSS (run
``frozen_rtl_run``).

Metal5 runs parallel to the rails, so the rails take their via stacks from
TopMetal1 (4 um straps at 50.4 um per net pair). The Metal5 straps (2.4 um,
52.92 um per net pair) join the TopMetal1 straps and sit in the middle of a
row, because a Metal5 strap over a rail blocks that rail's stack. The
macros' own Metal5 straps are 2.4 um at 12.6 um. The sign-off IR check runs with the
supply sources at those points.

Timing plan
-----------

- Each crossing has its maximum delay of 6.734 ns and no hold check. There
  is no blanket false path and no multicycle exception, since multi-cycle
  arithmetic in the media clock is sequential logic.
- Port budgets count from the mean clock arrival at the port registers. The
  minimum input and output delays are 0 ns. Every port has a buffer.
- Inserter decision, crossbar, staging word select and ECC are each one
  registered stage, about 12 to 14 gate levels at the slow corner.
- SRAM clock pins lead the register leaves by about 1.0 ns slow and 0.45 ns
  fast, checked in the clock-tree report.
- Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
  uncertainty, must be within 5% of the period (0.34 ns) before routing.
- Sign-off covers both modes at the slow and fast corners with extracted
  parasitics.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. Changes to a
released design are made in metal on its routed databases where spare
cells allow, as release 1.2 was. Release 2.0 opens the RTL again for the
faults in rows 30 to 43 of the design review, most of which need new
registers, and both revisions are laid out again from it.

``STAGING_DEPTH`` is 1. The first synthesis with clock gates counted 41,347
cells at depth 1, 48,471 at depth 2 and 52,163 at depth 3, without the
buffers that ABC inserts, so depth 1 is nearest the estimate of 32,000.
None of the three comes near it, because the jitter-buffer crossbar, the
flow table and the per-link channel status are larger in gates than the
estimate assumed. The frozen RTL (with per-bank write registers and the
one-sample-per-cycle unpacker) synthesizes to 56,356 cells, 13,907 flops
and 366 clock gates, 1.074 mm2 of cells (run ``frozen_rtl_run``).

Synthesis maps each unpacked array to flops without widening its words, so
that every register keeps the RTL's name for sign-off's rtl check. With that
change the frozen RTL synthesizes to 58,867 cells, 13,939 flops and 366
clock gates, 1.098 mm2 of cells (run ``revision_a_clean``).

One RTL change was made after the freeze, on a report of sign-off's rtl
check in run ``revision_a_clean``: the final netlist's registers
``u_parser.fifo_data[56]`` to ``[63]`` had no partner in the RTL. The
parser kept a mask bit for each byte of a packet's last word, and the bit of
the first byte always loaded 1, since a last word holds 1 to 8 bytes.
Synthesis folded that register to the constant, while the RTL starts it from
any value, so from some start states the two differ in the first byte of a
last word until the first packet has been checked. The parser now has mask
bits for bytes 1 to 7 only and always keeps the first byte. The rtl check of
that run's final netlist against the changed RTL then passed, and the bench
passed on it. Synthesis of the changed RTL gives 58,190 cells, 13,939 flops
and 366 clock gates, 1.093 mm2 of cells (run ``revision_a_full``).

The final routed database of run ``revision_a_full``, made by
``make signoff`` from a fresh clone on the changed RTL, holds 1.701 mm2 of
cells without fill, decap or tap, and the ten macros (0.938 mm2). Clock
trees, hold buffers, repair and antenna diodes added 56% to the synthesized
cell area, far more than the 15 to 20% planned. The run was made on a die of
2,688.00 x 2,067.66 um (core 5.374 mm2), where it reads 49.1%. Run
``revision_a_clean`` before the change read 1.708 mm2 and 49.2%.

The outline of release 2.0 is sized from revision A's cells after the clock
tree of run ``rtl_mends_trial_2`` on the release 2.0 RTL (51.4% of a 5.295
mm2 core, so 1.784 mm2 of cells), grown by the 0.5% that repair at global
route and the ECO added from the clock tree to the final database in run
``revision_b_outline``:

- Core: (1.792 + 0.938) / 0.50 = 5.461 mm2, with margins of 20.16 um on the
  sides and 18.90 um at the top and bottom, on the 0.48 um track pitch
  across and the 3.78 um row height, at 1.3 to 1.
- Revision A: die 2,707.68 x 2,082.78 um (1.300 to 1, 5.640 mm2), core
  2,667.36 x 2,044.98 um (5.455 mm2), 50.1% expected.
- Revision B: 28 rows (105.84 um) shorter, die 2,707.68 x 1,976.94 um, core
  2,667.36 x 1,939.14 um (5.172 mm2), inside its limit of 56%.

Sign-off's goals and the own layout check hold revision A's final
utilization, the cells and the ten macros over the core, to 49.5 to 50.5%,
and revision B's to at most 56%. The macro rows, channels, spine and pins
follow from the floorplan script's queries at the core, as tabled above.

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
