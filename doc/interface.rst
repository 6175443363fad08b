Margam-AEMB interface
=====================

Margam-AEMB takes ST 2110-30 (level C) and ST 2110-31 audio flows from a 64-bit
AXI4-Stream port, holds them in a jitter buffer indexed by RTP timestamp, and
embeds 64 channels as SMPTE ST 299-1 audio packets into four SDI links. This
note gives everything that can be seen at the ports and registers, plus the
internal word formats that the reference model and the testbench share. The
block structure, clocking and floorplan are in the plan.

Ports
-----

The module header lists the ports in this order. Input and output budgets
are in the integration notes (Clocks, resets and budgets). ``vinN`` and ``voutN`` stand for each of ``vin0`` to
``vin3`` and ``vout0`` to ``vout3``.

=========================  =====  =====  ==========  =====  ==============================================
Port                       Dir    Width  Clock       Edge   Function
=========================  =====  =====  ==========  =====  ==============================================
``clk_video``              in     1      \-          west   Video clock, 148.5 or 148.35 MHz
``rst_video_n``            in     1      async       west   Video reset, active low
``vinN_data``              in     20     clk_video   west   Link input word, C in 19:10, Y in 9:0
``vinN_valid``             in     1      clk_video   west   Word valid (every cycle at 3G, every other at 1.5G)
``voutN_data``             out    20     clk_video   east   Link output word
``voutN_valid``            out    1      clk_video   east   ``vinN_valid`` delayed by 6 cycles
``s_axis_tdata``           in     64     clk_fabric  north  Frame bytes, first byte in 7:0
``s_axis_tkeep``           in     8      clk_fabric  north  Byte lane enables
``s_axis_tlast``           in     1      clk_fabric  north  Last beat of a frame
``s_axis_tuser``           in     1      clk_fabric  north  Frame error, sampled with ``tlast``
``s_axis_tvalid``          in     1      clk_fabric  north  Beat valid
``s_axis_tready``          out    1      clk_fabric  north  High whenever the parser is out of reset
``clk_fabric``             in     1      \-          south  Fabric clock, 125 MHz
``rst_fabric_n``           in     1      async       south  Fabric reset, active low
``s_axil_awaddr``          in     12     clk_fabric  south  AXI4-Lite write address
``s_axil_awvalid``         in     1      clk_fabric  south
``s_axil_wdata``           in     32     clk_fabric  south
``s_axil_wstrb``           in     4      clk_fabric  south  A write with every strobe low is ignored, and
                                                            any other writes the full word
``s_axil_wvalid``          in     1      clk_fabric  south
``s_axil_bready``          in     1      clk_fabric  south
``s_axil_araddr``          in     12     clk_fabric  south  AXI4-Lite read address
``s_axil_arvalid``         in     1      clk_fabric  south
``s_axil_rready``          in     1      clk_fabric  south
``s_axil_awready``         out    1      clk_fabric  south
``s_axil_wready``          out    1      clk_fabric  south
``s_axil_bresp``           out    2      clk_fabric  south  OKAY or SLVERR
``s_axil_bvalid``          out    1      clk_fabric  south
``s_axil_arready``         out    1      clk_fabric  south
``s_axil_rdata``           out    32     clk_fabric  south
``s_axil_rresp``           out    2      clk_fabric  south  OKAY or SLVERR
``s_axil_rvalid``          out    1      clk_fabric  south
``ptp_seconds``            in     48     clk_fabric  south  PTP time, seconds
``ptp_nanoseconds``        in     30     clk_fabric  south  PTP time, nanoseconds (0 to 999,999,999)
``ptp_valid``              in     1      clk_fabric  south  PTP time is locked and usable
``irq``                    out    1      clk_fabric  south  Level interrupt, registered
``scan_mode``              in     1      \-          south  Test mode, 0 in functional use
``scan_enable``            in     1      \-          south  Scan shift enable, also clock-gate test enable
``scan_in``                in     8      \-          south  Scan chain inputs
``scan_out``               out    8      \-          south  Scan chain outputs
=========================  =====  =====  ==========  =====  ==============================================

Each link row expands in link order with a link's data and valid side by
side, so the header reads ``vin0_data``, ``vin0_valid``, ``vin1_data`` and
so on, and likewise for ``vout``.

Resets
------

Both resets are asserted asynchronously and released synchronously in their
own clock domain. Each reset is also carried into the other domain, where it
is asserted and released on that domain's clock, 2 or 3 of its cycles after
the pin changes. There it holds every clock crossing in reset: both sides of
the packet FIFO, the media tick crossing and the configuration bridge. The
unpacker sits behind the crossing reset as well, so a reset of either domain
flushes every packet in flight and the packet framing can never slip.

The minimum reset length is 8 cycles of ``clk_fabric`` (64 ns, about 10
cycles of ``clk_video``), with both clocks running. This covers the two-flop
synchronizers in both domains and the handshake of the crossings. In shift
mode the synchronizers are bypassed, and each domain is reset by its own pin
alone.

The video side leaves reset on an exact cycle. Count as edge 1 the first
rising edge of ``clk_video`` at which ``rst_video_n`` is sampled high. The
inserters take ``vinN_valid`` from edge 3 on, so ``voutN_valid`` is 0 up to
edge 8 and carries ``vinN_valid`` of edge 3 at edge 9. ``voutN_data`` is 0 up
to edge 7 and carries ``vinN_data`` of edge 2 at edge 8, because the data
path has no reset and only the valid bit qualifies it.

While a reset is asserted, and until its release has passed the synchronizer,
no port accepts a transfer from the logic behind it:

- ``s_axis_tready`` is low during the fabric reset.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low during
  the fabric reset, and ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are 0.
- ``voutN_valid`` and ``voutN_data`` are 0 during the video reset, and the
  ``vinN`` ports are ignored.
- The PTP inputs are ignored during the fabric reset.

What each reset does alone:

=========================  ==================================================  ==================================================
Part                       ``rst_video_n`` alone                               ``rst_fabric_n`` alone
=========================  ==================================================  ==================================================
Parser, flow table         Keep running. Frames are discarded (see below).     Reset. Every flow is disabled, counters are 0.
Registers, interrupt       Keep running. Reads of video-side registers give    Reset. ``IRQ_STATUS`` and ``IRQ_ENABLE`` are 0.
                           SLVERR.
Media clock                Keeps running.                                      Reset. ``media_valid`` is 0 until realigned.
Packet FIFO, unpacker      Reset on both sides.                                Reset on both sides.
Link configuration         Video copy reset. Resent from the fabric copy       Fabric copy reset to 0, so every link ends
                           after release, so links resume as configured.       disabled. The zero configuration is sent.
Inserters                  Reset. Output is 0 until released.                  Keep passing video. No audio is inserted.
Builders, jitter buffer    Reset.                                              Builders go idle as their links are disabled,
                                                                               and play again once the links are configured.
Video-side counters        Reset to 0.                                         Reset to 0.
=========================  ==================================================  ==================================================

An access to a video-side register that the port takes while
``rst_video_n`` is asserted answers SLVERR, and so does every later one until
``STATUS`` bit 1 shows the video side ready. An access taken before the assertion
answers either normally or with SLVERR. Every access is answered.

While the packet FIFO write side is in reset the parser still accepts beats.
A frame that starts while the write side is in reset, or that is in progress
when it goes into reset, is dropped at its ``tlast`` and counted in
FIFO_OVERFLOW. A frame that starts within 4 ``clk_fabric`` cycles after
``rst_video_n`` rises may also be dropped and counted in FIFO_OVERFLOW. Later
frames are parsed normally, because the parser itself kept track of the frame
boundaries. After the parser's own reset it cannot know where the stream stands, so it
discards beats up to and including the next ``tlast``, and that frame is
not counted in any register.

The jitter buffer contents are not cleared by a reset. After the unpacker
leaves reset it marks every slot of the write window as empty before it
writes any sample, and a slot is played only when its tag, mapping and
freshness all match (see `Playout`_), so neither power-up contents nor old
samples are ever played.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses, and ``awaddr[1:0]``
and ``araddr[1:0]`` are ignored. A write with every strobe low has no effect
and answers OKAY at any address. Any other write sets the full word. Unused
bits read 0. An address that no register owns reads 0
with OKAY, and a write to it is ignored with OKAY. Writes to read-only
registers are ignored, except where the table says that a write clears the
register. Counters are 16 bits wide, wrap, read zero-extended and are cleared
by a write of any value.

The block serves one transaction at a time. A write takes place once both
its address and data have been accepted, which may happen in either order.
Reads of registers on the video side cross the clock boundary and take a few
cycles longer than the others.

Global registers:

=======  ==============  ======  ===========================================================
Offset   Name            Access  Contents
=======  ==============  ======  ===========================================================
0x000    ID              RO      0x4D414542
0x004    CAPS            RO      [3:0] links (4), [7:4] flows (8), [14:8] channels (64),
                                 [17:16] ``STAGING_DEPTH``
0x008    STATUS          RO      [0] media count valid (fabric side),
                                 [1] video side ready (configuration bridge out of reset)
0x00C    IRQ_STATUS      W1C     [0] frame fault, [1] sequence error, [2] FIFO overflow,
                                 [3] media count step, [4] PTP lost while media count valid
0x010    IRQ_ENABLE      RW      [4:0] enables, ``irq`` = OR of (IRQ_STATUS and IRQ_ENABLE)
=======  ==============  ======  ===========================================================

An ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it. Bit
0 is set with every count in FRAMES_MALFORMED, FRAMES_ERRORED or
SSRC_MISMATCH, bit 1 with SEQ_GAP, SEQ_DUPLICATE or SEQ_LATE, bit 2 with
FIFO_OVERFLOW and bit 3 with MEDIA_STEPS. Unmatched frames are ordinary
traffic and raise no interrupt. ``irq`` follows the status one cycle later.

Parser counters:

=======  ================  ==========================================================
Offset   Name              Counts
=======  ================  ==========================================================
0x020    FRAMES_ACCEPTED   Frames written to the packet FIFO
0x024    FRAMES_UNMATCHED  Frames that match no enabled flow, or whose entry was
                           written during the frame
0x028    FRAMES_MALFORMED  Matched frames with bad headers, length or channel range
0x02C    FRAMES_ERRORED    Frames with ``s_axis_tuser`` set at ``tlast``
0x030    SSRC_MISMATCH     Matched frames whose SSRC differs from the entry
0x034    SEQ_GAP           Accepted frames that follow a gap in sequence numbers
0x038    SEQ_DUPLICATE     Frames dropped as duplicates
0x03C    SEQ_LATE          Late or reordered frames (accepted)
0x040    FIFO_OVERFLOW     Frames dropped because the packet FIFO lacked space
=======  ================  ==========================================================

Media clock:

=======  ==============  ======  ==========================================================
Offset   Name            Access  Contents
=======  ==============  ======  ==========================================================
0x048    MEDIA_COUNT     RO      Media count on the fabric side
0x04C    MEDIA_STEPS     RO      Count of steps (16-bit counter, write clears)
=======  ==============  ======  ==========================================================

Flow table, flow ``f`` (0 to 7) at 0x100 + 0x20 * f:

=======  ==============  ======  ==========================================================
Offset   Name            Access  Contents
=======  ==============  ======  ==========================================================
+0x00    FLOW_CONTROL    RW      [0] enable, [2:1] format (0 L16, 1 L24, 2 AM824),
                                 [13:8] channel base, [21:16] channel count minus one
+0x04    FLOW_ADDRESS    RW      IPv4 destination address
+0x08    FLOW_PORT       RW      [15:0] UDP destination port
+0x0C    FLOW_SSRC       RW      RTP SSRC
+0x10    FLOW_STATE      RO      [15:0] last sequence number, [16] sequence valid
=======  ==============  ======  ==========================================================

Any write to +0x00 to +0x0C clears the entry's sequence valid bit. Format 3
is reserved and a frame of a flow set to it is counted as malformed.

Link configuration, link ``l`` (0 to 3) at 0x200 + 0x80 * l:

===============  ==============  ======  ==================================================
Offset           Name            Access  Contents
===============  ==============  ======  ==================================================
+0x00            LINK_CONTROL    RW      [0] enable, [1] channel status from payload,
                                         [13:8] offset in frames (0 to 63)
+0x04            LINK_MAP0       RW      Link pairs 0 to 3, pair k's buffer pair in [8k+4:8k]
+0x08            LINK_MAP1       RW      Link pairs 4 to 7, pair 4+k's buffer pair in [8k+4:8k]
+0x20 to +0x34   LINK_CS0..5     RW      Channel status bits 0 to 191, bit i in
                                         LINK_CS(i / 32) bit (i mod 32)
+0x40            LINK_SILENCE    RO      Samples played as silence (write clears)
+0x44            LINK_MISSED     RO      Sample sets dropped after missing their line
                                         (write clears)
+0x48            LINK_CUT        RO      Audio data and control packets cut by an input
                                         TRS or ancillary data flag, where a word that
                                         cuts one of each counts once (write clears)
+0x4C            LINK_SENT       RO      Audio data packets sent complete (write clears)
+0x50            LINK_VIDEO      RO      [0] locked, [1] interlaced, [13:2] words per line
===============  ==============  ======  ==================================================

Video globals:

=======  ===============  ======  ==========================================================
Offset   Name             Access  Contents
=======  ===============  ======  ==========================================================
0x400    WINDOW_DROPPED   RO      Samples dropped outside the write window (write clears)
=======  ===============  ======  ==========================================================

LINK_SILENCE counts channel samples (16 per sample set of a link). The
registers from +0x40 of each link and WINDOW_DROPPED live on the video side.
While the video side is in reset, a read of one of them answers 0 with SLVERR
and a write to one of them is ignored with SLVERR. Link configuration writes
are always accepted into the fabric copy with OKAY, and the fabric side sends
the whole configuration of every link to the video side each time the bridge
leaves reset on either side. The video side enables no link before that first
configuration has arrived.

Stream input
------------

Each frame on ``s_axis`` starts at byte lane 0 of a beat, byte ``k`` of a
beat is ``tdata[8k+7:8k]``, and ``tkeep`` is all ones except on the last beat,
where it is contiguous from bit 0. The frame has no FCS. ``s_axis_tready`` is
high whenever the parser is out of reset, so the port takes one beat per
cycle.

The parser accepts Ethernet II with at most one 802.1Q tag, then IPv4 and UDP
and RTP. It classifies each frame as below, and the first rule that applies
decides:

#. ``tuser`` set at ``tlast``: counted in FRAMES_ERRORED.
#. EtherType other than 0x0800, IP protocol other than 17, or no enabled
   entry with the frame's IPv4 destination address and UDP destination port:
   counted in FRAMES_UNMATCHED. The lowest matching entry is used.
#. IPv4 version not 4, IHL not 5, a fragment (MF set or nonzero offset), RTP
   version not 2, RTP padding bit set, payload length not a whole number of
   sample sets of the entry's format and channel count, a payload of no
   sample set, channel base plus channel count over 64, or a frame that
   ends before the UDP length: counted in FRAMES_MALFORMED.
#. SSRC other than FLOW_SSRC: counted in SSRC_MISMATCH.
#. Sequence check, with ``d`` = (sequence number minus the last sequence
   number) mod 65536 and only when the entry's sequence valid bit is set:
   ``d`` = 0 is dropped and counted in SEQ_DUPLICATE, ``d`` of 32768 or more
   is a late or reordered frame, which is accepted and counted in SEQ_LATE,
   and ``d`` from 2 to 32767 is accepted and counted in SEQ_GAP. A late frame
   is kept because the jitter buffer exists to absorb reordering. Its samples
   are written only if they still lie in the write window. A late or gap
   frame still needs room under rule 6, and only an accepted one counts in
   SEQ_LATE or SEQ_GAP.
#. Too little space in the packet FIFO for the header and payload: counted
   in FIFO_OVERFLOW. The FIFO holds 256 words besides the up to three that
   its read side has fetched, so while the unpacker reads nothing it takes
   259.
#. Otherwise counted in FRAMES_ACCEPTED and written to the packet FIFO.

An accepted frame sets the entry's sequence valid bit and, unless it is
late, updates its last sequence number. A dropped frame leaves both unchanged. The RTP header
length includes 4 bytes per CSRC and the header extension, and the payload
ends at the UDP length, so Ethernet padding is ignored.

Packet FIFO words
-----------------

For each accepted frame the parser writes one header word and then the
payload. A packet becomes visible to the video side only when its last word
is written, so the FIFO never holds part of a packet.

=======  ==========================================================
Bits     Header field
=======  ==========================================================
31:0     RTP timestamp
42:32    Payload bytes
45:43    Flow
47:46    Format (0 L16, 1 L24, 2 AM824)
53:48    Channel base
59:54    Channel count minus one
63:60    0
=======  ==========================================================

Payload words carry the RTP payload bytes in order with the first byte in
bits 63:56, and the last word is padded with zeros. A packet of 64 channels
of 6 AM824 samples is 1,536 bytes, 192 payload words.

Samples and slots
-----------------

The payload holds sample sets in time order, each with one sample per
channel from channel 0 to channel count minus one. Sample set ``s`` has RTP
timestamp ``ts + s``. Each sample becomes a 32-bit subframe word:

=======  ==========================================================
Bits     Subframe field
=======  ==========================================================
31:8     Audio, 24 bits, MSB in bit 31
7:4      Tag, bits 9:6 of the sample's timestamp
3        B, start of a channel status block
2        C, channel status bit
1        U, user bit
0        V, validity (1 = not valid)
=======  ==========================================================

=======  ==========  ==================================================
Format   Bytes       Decode
=======  ==========  ==================================================
L16      2           Audio[23:8] = bytes in network order, audio[7:0] = 0,
                     B = C = U = V = 0
L24      3           Audio = bytes in network order, B = C = U = V = 0
AM824    4           Label byte, then audio in network order.
                     B = 1 when label[5:4] = 11, C = label[2],
                     U = label[1], V = label[0]
=======  ==========  ==================================================

The AM824 label follows the IEC 60958 conformant layout of IEC 61883-6
(section 8.2, AM824 data): bits 5:4 preamble code, 3 parity, 2 channel
status, 1 user, 0 validity. The label's parity bit and bits 7:6 are not
checked, and P is recomputed when the subframe is embedded.

A sample of channel ``c`` of a packet goes to buffer channel
``global = channel_base + c``, pair ``global / 2``, half ``global mod 2``
(half 0 in bits 31:0 of the bank word, half 1 in bits 63:32), bank
``pair / 4``, address ``{pair mod 4, timestamp mod 64}``. The eight banks
together hold 32 pairs by 64 frames.

The unpacker writes a sample only if its timestamp lies in the write window
[``count - W - 4``, ``count - W + 59``], where ``count`` is the media count on
the video side and ``W`` is the largest offset among enabled links (0 when
none is enabled). Samples outside it are dropped and counted in
WINDOW_DROPPED. At each media tick the slot of the timestamp that enters the
window (the slot of ``count - W - 5``) is marked empty with a tag that cannot
match. The window trails the oldest due timestamp by four frames, so that a
sample moved to the next line, which at 1080i50 can be read up to about 3.4
frames after its instant, is still in its slot. After
reset and after a media step the unpacker marks every slot of the window
empty before it writes samples. The unpacker writes one sample per video
cycle while its bank write is granted.

While ``media_valid`` is 0 on the video side the unpacker reads no packets.
They wait in the packet FIFO, and frames that find it full are counted in
FIFO_OVERFLOW. When ``media_valid`` falls or a step comes, a packet that the
unpacker is reading is finished against the new count, and the samples being
judged at that moment (at most two) are dropped and counted in
WINDOW_DROPPED. After a video reset the unpacker also waits for the first
link configuration to arrive, because ``W`` is unknown until then. A change
of ``W`` (an enable or an offset written) takes effect within 2 us, and a
sample judged in that time may be held against the old or the new value.

For each flow the unpacker keeps the newest timestamp it has written, with a
valid bit, and for each buffer channel the flow that last wrote it. A reset
or a media step clears every valid bit.

Media count
-----------

The media count is the number of 48 kHz periods since the PTP epoch, modulo
2^32::

    count = (seconds * 48000 + floor(nanoseconds * 48000 / 1e9)) mod 2^32

The instant of count ``n`` is the PTP time ``n / 48000`` s, so within a
second the instant of count ``k`` (0 to 47,999 past the second) is at
``ceil(k * 1e9 / 48000)`` ns. The tick for ``n`` is issued when the PTP time
first reaches that instant.

- ``media_valid`` (STATUS[0]) is 0 from reset until the first alignment with
  ``ptp_valid`` = 1. It drops while ``ptp_valid`` is 0, which also sets
  IRQ_STATUS[4] if it was 1. The next alignment after ``ptp_valid`` returns
  is again a first alignment, with no step.
- While valid, a PTP time inside [instant of ``count``, instant of
  ``count + 2``) is normal operation. A time outside it, forward or backward,
  realigns the count to the formula above, issues a step instead of a tick,
  and counts it in MEDIA_STEPS.
- The video side sees the count, tick, step and valid through a handshake
  crossing, a few video cycles after the fabric side.

A step, and the rise of ``media_valid``, restart every builder at the new
count and clear every flow's newest valid bit, so samples written before the
step are never played after it. An instant that the PTP time passes while
the count aligns is not ticked. The count after the step or the rise of
``media_valid`` is that of the PTP time when it is issued, and the next tick
is that of the count plus one. A step or rise that would be issued less than
353 ns before an instant is held until that instant. ``ptp_seconds`` counts
modulo 2^48, so the wrap from second 2^48 - 1 to second 0 is normal
operation and the count runs on through it. While
``media_valid`` is 0 no data packets are sent. Control packets do not depend
on ``media_valid``. No data packet starts later than 32 ``clk_fabric``
cycles (256 ns) after ``ptp_valid`` falls at the port.

Playout
-------

Link ``l`` plays, at the instant of count ``n``, buffer timestamp
``t = n - offset_l``. Link channel ``c`` (0 to 15) is link pair ``c / 2``,
half ``c mod 2``, and the link pair is mapped to a buffer pair by LINK_MAP0
and LINK_MAP1. Group ``g`` (1 to 4) carries link channels ``4(g-1)`` to
``4(g-1)+3`` as CH1 to CH4.

A slot is played when all of these hold at the time it is read:

- its tag equals bits 9:6 of ``t``,
- a flow has written that buffer channel since the last reset,
- that flow's newest valid bit is set, and its newest timestamp minus ``t``
  is 0 to 63.

Otherwise the builder plays silence and counts it in LINK_SILENCE. A silent
subframe has audio 0, V = 1 and U = 0.

The builder reads a sample set no earlier than the tick of ``n -
STAGING_DEPTH``. A sample whose frame passed ``s_axis_tlast`` at least five
sample periods before that tick is therefore played. The slot of ``t`` is
marked empty at the tick of ``t + W + 5``, so a set that has to be fetched
again after that tick plays silence.

Channel status for each subframe:

- C is LINK_CS bit (``t`` mod 192), and the block starts at ``t`` mod 192 = 0.
- When LINK_CONTROL[1] is set, C and the block start come from the subframe's
  C and B bits instead, except for silent subframes, which always use the
  registers.
- Z is the block start on CH1 and CH3, the first subframe of each AES3
  frame, and is 0 on CH2 and CH4.

Note that 2^32 is not a multiple of 192, so the register-driven block
restarts early once every 2^32 samples (about 24.9 hours).

Audio data packet
-----------------

Each audio data packet carries one sample set of one group, in 31 words of
the C stream, laid out as in SMPTE ST 299-1 section 6 and ITU-R BT.1365
Annex 1 section 4. Words 3 to 29 have b8 = even parity of b0 to b7 and b9 =
NOT b8.

=====  ========  =========================================================
Word   Name      Contents
=====  ========  =========================================================
0      ADF       0x000
1      ADF       0x3FF
2      ADF       0x3FF
3      DID       Group 1 0x2E7, group 2 0x1E6, group 3 0x1E5, group 4 0x2E4
4      DBN       Block number, 1 to 255 per group, wrapping to 1
5      DC        0x218 (24 user data words)
6      CLK0      b7:0 = ck7 to ck0
7      CLK1      b3:0 = ck11 to ck8, b4 = mpf, b5 = ck12, b7:6 = 0
8-11   CH1       Channel words X0 to X3
12-15  CH2       Channel words X0 to X3
16-19  CH3       Channel words X0 to X3
20-23  CH4       Channel words X0 to X3
24-29  ECC0-5    BCH check words
30     CS        Checksum
=====  ========  =========================================================

Each channel's four words carry the 32 time slots of its AES3 subframe, with
the preamble replaced by Z. ``aud0`` is the LSB of the 24-bit audio (subframe
word bit 8) and ``aud23`` the MSB (bit 31).

=====  ==========  ==========  ==========  ==========  =====  =====  =====  =====
Word   b7          b6          b5          b4          b3     b2     b1     b0
=====  ==========  ==========  ==========  ==========  =====  =====  =====  =====
X0     aud3        aud2        aud1        aud0        Z      0      0      0
X1     aud11       aud10       aud9        aud8        aud7   aud6   aud5   aud4
X2     aud19       aud18       aud17       aud16       aud15  aud14  aud13  aud12
X3     P           C           U           V           aud23  aud22  aud21  aud20
=====  ==========  ==========  ==========  ==========  =====  =====  =====  =====

P makes ``aud0`` to ``aud23``, V, U, C and P together even. Z is not included.

The ECC follows ITU-R BT.1365 Annex 1 section 4.2.3. It protects b0 to b7 of
the 24 words from word 0 (ADF) to word 23 (CH4 X3) with a BCH(31,25) code
shortened to 30 bits, one code word per bit position. For bit ``b``, let
``d_k`` be bit ``b`` of word ``k`` (0 to 23) and ``e_j`` bit ``b`` of ECCj.
Then::

    sum(d_k * x^(29-k)) + sum(e_j * x^(5-j)) = 0  mod  g(x)
    g(x) = x^6 + x^5 + x^3 + x^2 + x + 1 = (x + 1)(x^5 + x^2 + 1)

In shift-register form, with the six registers ``r0`` to ``r5`` at 0 and for
each of the 24 words in order, ``f = word[7:0] ^ r0``, then ``r0 = r1 ^ f``,
``r1 = r2``, ``r2 = r3 ^ f``, ``r3 = r4 ^ f``, ``r4 = r5 ^ f``, ``r5 = f``.
ECCj is ``rj`` after the last word.

CS is the sum of b0 to b8 of words 3 to 29, modulo 512, in b8 to b0, with
b9 = NOT b8.

CLK is the audio clock phase, 13 bits. It counts valid words from the first
word of the EAV of the line in which the sample instant fell to the instant
as seen by the builder. The EAV and the tick are both taken at the inserter's
decision stage, which holds the word that was at ``vinN`` five ``clk_video``
cycles earlier. The tick reaches the builder up to 10 ``clk_video``
cycles after the PTP time at the ports passes the instant, and up to 16 when
the tick before it passed less than 48 ns earlier.
mpf is 0 when the packet is on the line whose EAV first
follows the instant and 1 when it is on the line after that.

Audio control packet
--------------------

One audio control packet per group carries fixed contents, laid out as in
SMPTE ST 299-1 section 7 and ITU-R BT.1365 Annex 1 section 5. It is 18 words
of the Y stream. Words 3 to 16 carry parity in b8 and b9 as above, and CS is
the checksum over words 3 to 16 as for the data packet. The block sends these
words.

=====  ========  =========================================================
Word   Name      Contents
=====  ========  =========================================================
0      ADF       0x000
1      ADF       0x3FF
2      ADF       0x3FF
3      DID       Group 1 0x1E3, group 2 0x2E2, group 3 0x2E1, group 4 0x1E0
4      DBN       0x200 (block numbering not used)
5      DC        0x10B (11 user data words)
6      AF        0x200 (audio frame numbering not used)
7      RATE      0x211 (48 kHz, asx = 1, asy = 1)
8      ACT       0x20F (all four channels active)
9-11   DEL1-2    0x200 each (no delay given)
12-14  DEL3-4    0x200 each (no delay given)
15-16  RSRV      0x200 each
17     CS        Group 1 0x10E, group 2 0x20D, group 3 0x20C, group 4 0x10B
=====  ========  =========================================================

RATE holds a rate code and an asynchronous flag for each channel pair of the
group, X and asx for channels 1 and 2 in b3 to b0, and Y and asy for channels
3 and 4 in b7 to b4. Both rate codes are 48 kHz (000). Both asynchronous
flags are set because the block cannot know whether the SDI input is locked
to PTP, and without a lock the 48 kHz media clock has no fixed relation to
the video frame. Frame numbering is not used for the same reason.

Placement
---------

The inserter works on the 20-bit words of each link. Data packets replace
words of the C stream (bits 19:10) and control packets words of the Y stream
(bits 9:0). The other stream of the same word passes unchanged, as does every
word outside an inserted packet. ``voutN_valid`` is ``vinN_valid`` delayed by
exactly 6 ``clk_video`` cycles, and so is the data.

A line runs from the first word of one EAV to the word before the next. Its
line number is taken from the LN words after the EAV. HANC of a stream
starts 8 words after the first EAV word (after EAV, LN and CRC) and ends
before SAV.

- Insertion needs lock: two consecutive lines of equal length and equal SAV
  position since the last TRS loss or change. LINK_VIDEO[0] shows it, and
  LINK_VIDEO[13:2] gives the words per line. Lock and LINK_VIDEO keep their
  values while ``vinN_valid`` stays 0. A set whose instant falls while
  ``vinN_valid`` stays 0, or while the input has no TRS, from the video
  reset on, is dropped and counted in LINK_MISSED. The builder judges this
  when the tick reaches it (no valid word in the last three ``clk_video``
  cycles, lock lost since the first lock after the video reset, or, before
  that first lock, 8,191 valid words since the last EAV or the reset), and
  every set still due then is dropped and counted with it.
- A packet opens at the first HANC word of its stream that follows every
  existing ancillary packet, when the words left before the SAV predicted
  from the previous line are at least the packet length.
- If a TRS or an ancillary data flag (000 3FF 3FF) reaches the decision stage
  while an audio packet is open, the input word wins. The packet is cut and
  counted in LINK_CUT, and its sample set stays due.
- A sample set goes in the C-stream HANC of the line whose EAV first follows
  its instant, with mpf 0. If that line does not carry it, because it is a
  switching line, its HANC is full or the packet was cut, the set goes on
  the next line with mpf 1, ahead of that line's own sets. Otherwise it is
  dropped and counted in LINK_MISSED. Each group's packet is placed on its
  own, so the groups of a set that a line cannot carry go on the next line
  with mpf 1, and the set counts once in LINK_MISSED when any of its packets
  is dropped.
- Each line carries at most two data packets per group. The packets of one
  sample set go in group order 1, 2, 3, 4, and sets go in time order.
- No data packets go on line 8, nor on line 570 when the input is interlaced
  or segmented-frame (a TRS with F = 1 seen, LINK_VIDEO[1]).
- Control packets, one per group in group order, go in the Y-stream HANC of
  line 9, and of line 571 when interlaced. A control packet that does not fit
  or is cut is not sent again, and one not yet sent when the link is
  disabled goes out only if the link is enabled again within that line.
- DBN counts complete packets. A cut packet's DBN is used again by its
  resend. After a video reset or a link enable every group starts at 1.
- A link restarts on a link enable, a change of its offset, lock gained
  (the first after a video reset, or after a TRS loss), a media step, the
  rise of ``media_valid`` and an instant that finds its due queue of six
  sets full. The last counts one set in LINK_MISSED. Its
  staging is emptied, and the first set it sends is that of the first
  instant that ticks after the restart, because the phase of an earlier
  instant is no longer known. A restart discards its due sets without
  counting them in LINK_MISSED. A data packet that is going out when its
  link restarts ends whole with its set's samples.

Requests that meet
------------------

=============================================  ============================================================
Case                                           Outcome
=============================================  ============================================================
AXI4-Lite read and write in the same cycle     The read is served first, so a read and a write of one
                                               register return the old value and then write.
Counter clear and count in the same cycle      The clear wins and that cycle's count is lost.
IRQ_STATUS clear and event in the same cycle   The event wins and the bit stays set.
Builder read and unpacker write to one bank    The read wins and returns the old contents. The write
                                               waits and is retried in the next cycle.
Two builders on one bank                       Round robin between the links. The loser retries in the
                                               next cycle.
Flow entry written during a frame of it        For a write whose address and data are accepted between the
                                               frame's first beat and 16 ``clk_fabric`` cycles after its
                                               ``tlast``, the frame is judged by the old or the new entry,
                                               or dropped at ``tlast`` and counted in FRAMES_UNMATCHED. The
                                               entry's sequence valid bit is cleared either way.
Link configuration written during traffic      The fabric copy changes at once. Enable and offset reach the
                                               builder at its first point between packets, at the latest
                                               when the HANC in progress ends. The map, channel status and
                                               mode are taken once for each set as the builder fetches it,
                                               so the sets already staged keep the values they were fetched
                                               with. A change of enable or offset restarts the link and
                                               empties its staging (see Placement).
Link configuration written in video reset      Accepted with OKAY and sent after the video side leaves
                                               reset.
=============================================  ============================================================
