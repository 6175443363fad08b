Margam-AEMB integration notes
=============================

Margam-AEMB is delivered as a hardened block, ``margam_aemb``, in two
revisions with the same frozen scan netlist. Revision A is 2,707.68 x
2,082.78 um. Revision B is 2,707.68 x 1,976.94 um and leaves the south 105.84
um (28 rows) of A's outline to the frame-sync block. This note gives the chip what it
needs to place, connect, power and time the block.

Hand-off views
--------------

``make views`` (and ``make REVISION=b views``) writes the following into
``build/views/a`` or ``build/views/b``. From a clean checkout it first runs
the flow to the final database, so the same command rebuilds every view.

========================== ==================================================
File                       Contents
========================== ==================================================
``margam_aemb.gds``        Layout with the kit SRAMs merged, fill cells placed
``margam_aemb.lef``        Abstract with pins, obstructions and supply straps
``margam_aemb_slow.lib``   Timing view at 1.08 V, 125 C, functional mode
``margam_aemb_fast.lib``   Timing view at 1.32 V, -40 C (SRAMs at -55 C),
                           functional mode
``margam_aemb.v``          Final netlist with scan chains and antenna diodes,
                           without fill
``margam_aemb_slow.spef``  Parasitics at maximum RC, for the slow view
``margam_aemb_fast.spef``  Parasitics at minimum RC, for the fast view
``margam_aemb_func.sdc``   Functional-mode constraints, standing alone
``margam_aemb_shift.sdc``  Shift-mode constraints, standing alone
``margam_aemb.pins``       Pin list: edge and centre of each signal pin,
                           measured from the north-west corner
``manifest.txt``           SHA-256 sum and size in bytes of each file above
========================== ==================================================

The netlist keeps the antenna diodes because the SPEF names them. The kit's
extraction rules for OpenRCX are nominal only, so the two SPEF files are one
extraction with its capacitance scaled by 1.12 and 0.88, as the sign-off
command forms its maximum and minimum RC corners. Resistance is nominal in
both.

Each SDC is the flow's constraints of that mode
(``flow/constraints/margam_func.sdc`` or ``margam_shift.sdc``), read by
OpenSTA with the hand-off netlist and both SPEF files and written out again.
It needs no script of ours. Clocks, uncertainty, derates, case analysis,
driving cells and loads are plain commands, each port budget is a number
against its clock at a named register clock pin (``-reference_pin``, the
register nearest the mean clock arrival at both corners), and every
exception is preceded by its reason. ``make views`` then reads each mode
into a fresh OpenSTA session with the netlist, one Liberty corner and the
SPEF of that corner, and fails on an object that matches nothing, an
unconstrained endpoint or a setup or hold violation (``make check-views``).
Each reset pin also reaches the data pin of the other clock's reset
synchronizer; it has no input delay and is bounded by its
``set_max_delay``, so OpenSTA lists those two endpoints as unconstrained,
and the check counts an endpoint as constrained when that bound times a
path to it.

Each Liberty view is written in a session of its own, because with both
corners loaded the fast view would take the slow clock-to-output and hide
hold misses at the chip level. It is written from the functional SDC without
its driving cells, since OpenSTA's model writer would otherwise count the
clock port's driving cell into every arc.

Pins
----

Pins are on Metal3 on the west and east edges and on Metal2 on the north and
south edges, on routing tracks. The interface note lists every port.

- West: ``clk_video``, ``rst_video_n`` and the four video inputs, link 0
  first from the north, inside the central band 810 to 1,271 um below the
  north die edge.
- East: the four video outputs, each at the same height as its input.
- North: the AXI4-Stream ingress, over the gap between the two FIFO macros.
- South: ``clk_fabric``, ``rst_fabric_n``, the register port, PTP time,
  ``irq`` and scan, in one fixed order centred on the die.

No west, east or north pin lies in the south 5% of revision A, so in revision
B every one of them keeps its distance from the north-west corner. South pins
keep their order, and the chip can route to either revision without change
above the strip.

Revision B's outline for the frame-sync block
---------------------------------------------

Revision B gives the south 28 rows of revision A's outline to the
frame-sync block. In revision A's coordinates, with the origin at A's
south-west corner:

=========== ======================= =======================
Corner      Revision A (um)         Revision B (um)
=========== ======================= =======================
South-west  (0, 0)                  (0, 105.84)
South-east  (2,707.68, 0)           (2,707.68, 105.84)
North-east  (2,707.68, 2,082.78)    (2,707.68, 2,082.78)
North-west  (0, 2,082.78)           (0, 2,082.78)
=========== ======================= =======================

- The strip has its origin at (0, 0) and is 2,707.68 um wide and 105.84 um
  high (28 rows of 3.78 um, 5.1% of A's height).
- The outline to place against is revision B's LEF,
  ``build/views/b/margam_aemb.lef`` (``SIZE 2707.68 BY 1976.94``). Its origin
  is B's own south-west corner, which is (0, 105.84) in A's coordinates.
- B's 206 south pins are on Metal2 at its south edge (y = 105.84 in A's
  coordinates), from x = 369.60 to 2,337.60 um in steps of 9.60 um, at the
  same x and in the same order as in revision A. The pin list gives each
  one.
- B puts nothing in the strip on any layer, supply straps on TopMetal1
  included. The own check ``check-outline`` holds every layer of B's final
  GDS, macros included, inside B's die.

.. figure:: images/routed_b.png
   :width: 60%

   Revision B's final database in run ``release_2_0_close_b``, with the north edge
   up.

Clocks, resets and budgets
--------------------------

``clk_video`` (148.5 MHz) and ``clk_fabric`` (125 MHz) are asynchronous, and
the block builds its own clock trees. Each clock pin drives one
``sg13g2_buf_8`` beside it, and the tree hangs from that buffer. Every input,
the clock pins included, is timed as driven by an ``sg13g2_buf_4``, which
gives the loads and slews below at the pin at the slow corner with maximum
RC (runs ``release_2_0_close_a`` and ``release_2_0_close_b``, own clock pin
check on the views). The chip must deliver each clock with no more slew.

============== ============================ ============================
Clock pin      Revision A                   Revision B
============== ============================ ============================
``clk_video``  0.043 ns, 0.0101 pF on pin   0.042 ns, 0.0100 pF on pin
``clk_fabric`` 0.043 ns, 0.0103 pF on pin   0.045 ns, 0.0117 pF on pin
============== ============================ ============================

Port budgets count from the mean clock arrival at the block's registers,
which the view SDCs name as a register clock pin near that mean. The mean
arrivals are, in ns at the slow, typical and fast corners (sign-off's
clocks check, runs ``release_2_0_close_a`` and ``release_2_0_close_b``):

============== ==================== ====================
Clock          Revision A           Revision B
============== ==================== ====================
``clk_video``  2.764, 1.810, 1.265  2.545, 1.649, 1.145
``clk_fabric`` 2.478, 1.604, 1.118  2.365, 1.534, 1.067
============== ==================== ====================

================= ============ =========== ============================
Ports             Clock        Budget (ns) Direction
================= ============ =========== ============================
``vin*``          clk_video    2.7         Input delay at the pin
``vout*``         clk_video    3.4         Output delay at the pin
``s_axis_*``      clk_fabric   3.6         Input and output delay
``s_axil_*``      clk_fabric   2.8         Input and output delay
``ptp_*``         clk_fabric   2.8         Input delay
``irq``           clk_fabric   2.8         Output delay
``scan_*``        either       8.0         Shift mode, 50 MHz
================= ============ =========== ============================

Minimum input and output delays are 0 ns. In shift mode the functional ports
are idle and only bounded, like asynchronous pins, by one video period.

Both resets are asserted asynchronously and released inside the block. Each
must be held for at least 8 ``clk_fabric`` cycles (64 ns, about 10
``clk_video`` cycles) with both clocks running, which covers the release
synchronizers and the handshakes of the crossings (interface note, Resets).
The reset pins are bounded by one video period and have no budget.
``scan_mode`` and ``scan_enable`` are held at 0 in functional mode.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide and running
north to south at a pitch of 50.4 um per net pair, VDD and VSS alternating.
The block draws nothing on TopMetal2, which is left to the chip.

The requirements allow 3% of static drop per rail, shared between the chip's
grid and the block because the two drops add. We assume the chip's TopMetal2
straps run east to west, 10 um wide, each net every 200 um, and connect to
every TopMetal1 strap of their net where they cross. The sign-off IR check of
the block is fed at exactly those crossings (``[power]`` in the sign-off
configuration), so its figure is the block's share. The block aims at about
1%, which leaves about 2% to the chip's grid down to the crossings. If the
chip's straps land elsewhere, the feed points in the sign-off configuration
are moved to match and the check is run again.

================= ================================== ==================================
Figure            Revision A (release_2_0_close_a)   Revision B (release_2_0_close_b)
================= ================================== ==================================
Power, workload   98.0 mW                            95.6 mW
Worse rail drop   0.136% (1.63 mV)                   0.085% (1.02 mV)
================= ================================== ==================================

Power is the sign-off command's figure at the typical corner with the
activity of the bench's sustained workload, and the drop is static, fed at
the crossings above.

TopMetal2 over the block must keep the kit's spacing rule for wide lines: 5
um between two TopMetal2 lines where one is wider than 5 um and they run side
by side for more than 50 um. The block has no TopMetal2 of its own, so this
is the chip's rule to meet.

Scan
----

The design is full scan with eight chains, each in one clock domain. In
shift mode ``scan_mode`` and ``scan_enable`` are 1, both clocks run at up to
50 MHz, the resets are bypassed and every clock gate is open. In functional
mode both pins are held at 0 and the scan ports are idle.

====== ======================= ========================= =========== ==============
Chains Inputs                  Outputs                   Clock       Flops a chain
====== ======================= ========================= =========== ==============
0 to 4 ``scan_in[0]`` to [4]   ``scan_out[0]`` to [4]    clk_video   1,957
5 to 7 ``scan_in[5]`` to [7]   ``scan_out[5]`` to [7]    clk_fabric  1,572
====== ======================= ========================= =========== ==============

A load takes 1,957 shift cycles. Chains 0 to 4 hold 1,956 or 1,957 flops
and chains 5 to 7 hold 1,572 each (run ``release_2_0_regrid_a``, scan
stitch at placement). The 168 spare flops (see below) are on no chain.
Each scan input and output is timed in shift mode against the clock of its
chain, with 8 ns of budget on either side of the 20 ns cycle. Revision B
has exactly the chains of revision A, in the same order, since it is laid
out from A's scan netlist.

Spare cells for metal-only changes
----------------------------------

Both revisions carry 84 spare clusters in their base layers, on the
grid of the plan (Spare cells and clock entry), named
``spare_<row>_<column>_*``, and a fix after the masks of the base layers
are made can use only these cells and new wiring on Metal1 to Metal5. Each cluster holds:

- logic: 2 ``sg13g2_inv_1``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``,
  ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and
  ``sg13g2_xor2_1``;
- ``sg13g2_buf_4`` to drive a long new net and ``sg13g2_dlygate4sd3_1`` to
  add hold on a new link;
- ``sg13g2_antennanp`` with its pin open, to protect a small gate at the end
  of a long new net, because no diode can be added in metal;
- two ``sg13g2_sdfrbpq_1``, ``*_flop_video`` on ``clk_video``'s tree and
  ``*_flop_fabric`` on ``clk_fabric``'s, with D, SCD and SCE tied low and
  ``RESET_B`` tied high;
- four ``sg13g2_tielo`` and one ``sg13g2_tiehi``, which hold every spare
  input.

A change takes an input off its tie net and onto the new net, and connects
the spare output that it uses. Every functional logic cell lies within 250
um (Manhattan) of a spare flop, so a new register can stand near the logic
that it serves. The spare flops are on no scan chain, so a register built
from one is not scanned. The spare cells are ``dont_touch`` in the final
databases, and a metal-only change clears that only on the cells it uses.

Release 1.2: the RATE word in metal
-----------------------------------

Release 1.2 changed one word of the audio control packets in metal on
release 1.1's databases. RATE is 0x211, so both channel pairs of every
group are flagged asynchronous (asx set, rate code 0, 48 kHz), and the
checksum word of groups 1 to 4 is 0x10E, 0x20D, 0x20C and 0x10B. Releases
1.0 and 1.1 send RATE 0x101 (checksums 0x1FE, 0x2FD, 0x2FC and 0x1FB), which
flags channels 3 and 4 of every group as synchronous. Software that decodes
the flags per channel pair sees the difference, and software that ignores
them sees none. Release 1.2 changed only the masks of Metal1 to Metal5 and
Via1 to Via4, and its LEF and pin list are release 1.1's. The mask
comparison and the views that the chip takes again are in the run record
Release 1.2.

Release 2.0: RTL mends
----------------------

Release 2.0 carries the RATE word of release 1.2 in its RTL and mends the
faults in rows 30 to 44 and 47 of the design review. Both revisions are
laid out again in a larger outline (row 45), so every view changes. The
ports, the pin list and the register map are release 1.2's. What software
and the chip can see:

- IRQ_STATUS bit 0 rises only with FRAMES_MALFORMED, FRAMES_ERRORED and
  SSRC_MISMATCH.
- Frames whose payload is not a whole number of sample sets, whose channel
  base plus count is over 64, or whose flow is set to format 3 are counted
  in FRAMES_MALFORMED and written nowhere.
- An offset written while a link is enabled restarts the link at the new
  offset.
- A reset of one side is taken into the other side on that side's clock, so
  the other side enters reset two or three of its own cycles later. An
  answer from the video side (configuration sent, video-side register read
  or written) takes one ``clk_fabric`` cycle more than in release 1.2. In
  shift mode each crossing reset follows its own domain's reset pin only.
- The media count does not step in the last 42 us of PTP second 2^48 - 1.
- A set whose instant falls while a link's input sends no word or has no
  TRS, from the video reset on, is dropped and counted in LINK_MISSED
  together with the sets still due, so such an input never fills the due
  queue.
- Revision A is 2,707.68 x 2,082.78 um and revision B 2,707.68 x 1,976.94
  um. The strip that B leaves is 105.84 um high.

Sign-off status
---------------

Release 2.0 is signed off in revision B (run ``release_2_0_close_b``,
SIGNOFF PASS) and not in revision A (run ``release_2_0_close_a``), where
every check passed but the command's ``rtl`` check, which is listed as a
fault of the command (README, Open items). The views of both runs pass
their own check at both corners:

========== ===================== ===================== =====================
Revision   Mode                  Slow: setup, hold     Fast: setup, hold
========== ===================== ===================== =====================
A          func                  +0.0449, +0.0976 ns   +2.4968, +0.0506 ns
A          shift                 +0.5338, +0.0976 ns   +4.2680, +0.0506 ns
B          func                  +0.0216, +0.1860 ns   +2.4487, +0.0483 ns
B          shift                 +0.7153, +0.1882 ns   +4.6667, +0.0495 ns
========== ===================== ===================== =====================

Not run: the kit's extra DRC rule sets and its density rules. The sign-off
configurations leave the extra sets out, as the command's release bars do
above 10,000 cells, because one flat run of them takes many hours at this
size. ``make drc-extra`` runs them on their own. LVS treats the SRAMs as
black boxes.
