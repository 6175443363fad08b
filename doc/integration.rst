Margam-AEMB integration notes
=============================

Margam-AEMB is delivered as a hardened block, ``margam_aemb``, in two
revisions with the same frozen scan netlist. Revision A is 2,668.32 x
2,052.54 um. Revision B is 2,668.32 x 1,946.70 um and leaves the south 105.84
um (28 rows) of A's outline to the frame-sync block. This note gives the chip what it
needs to place, connect, power and time the block.

Hand-off views
--------------

``make views`` (and ``make REVISION=b views``) writes the following into
``build/views/a`` or ``build/views/b``:

========================== ==================================================
File                       Contents
========================== ==================================================
``margam_aemb.gds``        Layout with the kit SRAMs merged, fill cells placed
``margam_aemb.lef``        Abstract with pins, obstructions and supply straps
``margam_aemb_slow.lib``   Timing view at 1.08 V, 125 C
``margam_aemb_fast.lib``   Timing view at 1.32 V, -40 C (SRAMs at -55 C)
``margam_aemb.v``          Final netlist with scan chains
``margam_aemb_slow.spef``  Parasitics at maximum RC, for the slow view
``margam_aemb_fast.spef``  Parasitics at minimum RC, for the fast view
``margam_aemb.sdc``        Functional-mode constraints as used by the flow
``margam_aemb_shift.sdc``  Shift-mode constraints
``margam_aemb.pins``       Pin list: edge and centre of each signal pin,
                           measured from the north-west corner
``manifest.txt``           SHA-256 sum and size in bytes of each file above
========================== ==================================================

Each Liberty view is written in a session of its own, because with both
corners loaded the fast view would take the slow clock-to-output and hide
hold misses at the chip level. The kit's extraction rules for OpenRCX are
nominal only, so the two SPEF files are one extraction with its capacitance
scaled by 1.12 and 0.88, as the sign-off command forms its maximum and
minimum RC corners. Resistance is nominal in both. The constraints by mode are
``flow/constraints/margam_func.sdc`` and ``flow/constraints/margam_shift.sdc``.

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
South-east  (2,668.32, 0)           (2,668.32, 105.84)
North-east  (2,668.32, 2,052.54)    (2,668.32, 2,052.54)
North-west  (0, 2,052.54)           (0, 2,052.54)
=========== ======================= =======================

- The strip has its origin at (0, 0) and is 2,668.32 um wide and 105.84 um
  high (28 rows of 3.78 um, 5.2% of A's height).
- The outline to place against is revision B's LEF,
  ``build/views/b/margam_aemb.lef`` (``SIZE 2668.32 BY 1946.7``). Its origin
  is B's own south-west corner, which is (0, 105.84) in A's coordinates.
- B's 206 south pins are on Metal2 at its south edge (y = 105.84 in A's
  coordinates), from x = 350.40 to 2,318.40 um in steps of 9.60 um, at the
  same x and in the same order as in revision A. The pin list gives each
  one.
- B puts nothing in the strip on any layer, supply straps on TopMetal1
  included. The own check ``check-outline`` holds every layer of B's final
  GDS, macros included, inside B's die (run ``revision_b_outline``: shapes
  from (0, 0) to (2,668.32, 1,946.70) um).

Clocks, resets and budgets
--------------------------

``clk_video`` (148.5 MHz) and ``clk_fabric`` (125 MHz) are asynchronous. The
block builds its own clock trees from the pins, so the chip delivers each
clock to its pin with a slew within the kit's limits. Port budgets count from
the mean clock arrival at the block's port registers:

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

Both resets are asserted asynchronously and released inside the block, each
for at least 8 ``clk_fabric`` cycles (64 ns). ``scan_mode`` and
``scan_enable`` are held at 0 in functional mode.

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

TopMetal2 over the block must keep the kit's spacing rule for wide lines: 5
um between two TopMetal2 lines where one is wider than 5 um and they run side
by side for more than 50 um. The block has no TopMetal2 of its own, so this
is the chip's rule to meet.

Scan
----

The design is full scan with eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, each in one clock domain. In shift mode ``scan_mode`` and
``scan_enable`` are 1, the resets are bypassed and every clock gate is open.
Five chains are on ``clk_video`` and three on ``clk_fabric``. The chain
lengths are in the README's table. Revision B has exactly the chains of
revision A, in the same order.
