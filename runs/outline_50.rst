Both revisions at the 50% outline
=================================

Runs ``revision_a_outline`` and ``revision_b_outline`` moved both revisions
to the outline that the plan derives from run ``revision_a_full``'s final
cell area: revision A 2,668.32 x 2,052.54 um (was 2,688.00 x 2,067.66) and
revision B 2,668.32 x 1,946.70 um (was 2,688.00 x 1,961.82). Both were made
in the checkout's work area at 8 threads. Synthesis and the scan-flop swap
gave the same netlist as before (58,190 cells, 13,939 flops), and the chains
were stitched again on the new placement. Revision B was built from
revision A's new scan netlist.

The scripts changed during the runs, each time from a finding at global
route, and each stage ran on the scripts of the commit named here:

- Revision A: synthesis to clock tree on commit c70ffcd, global route and
  detailed route on 9bffccf, the ECO on 65c27be. The second electrical pass
  that 65c27be adds at global route runs only when a net is still over a
  limit after timing repair, and revision A had none (below). 65c27be also
  keeps a single far load out of the buffer-at-loads rule, which none of A's
  four nets was. By that reasoning A's database is what 65c27be builds; A
  was not rebuilt on 65c27be to show it.
- Revision B: everything on 65c27be.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A before
     - A now
     - B before
     - B now
   * - Die (um)
     - 2,688.00 x 2,067.66
     - 2,668.32 x 2,052.54
     - 2,688.00 x 1,961.82
     - 2,668.32 x 1,946.70
   * - Die area (sign-off goal)
     - 5.558 mm2
     - 5.477 mm2 (at most 5.48)
     - 5.273 mm2
     - 5.194 mm2 (at most 5.20)
   * - Core
     - 5.374 mm2
     - 5.295 mm2
     - 5.094 mm2
     - 5.017 mm2
   * - South channel
     - 506.5 um
     - 491.4 um
     - 400.7 um
     - 385.6 um

Global route, revision A
------------------------

The first global route at the new outline read well on timing and had no
overflow, but left two nets over a limit after repair::

   [INFO FLW-0952] Global route before repair: setup -0.268 ns slow, hold -0.126 ns fast, TNS -2.610 ns.
   [INFO FLW-0950] Nets over a slew or capacitance limit at global route: 4.
   [INFO FLW-0951] Nets over a slew or capacitance limit after repair: 2.
   [INFO FLW-0953] Global route after repair: setup 0.040 ns slow, hold 0.050 ns fast, TNS 0.000 ns.

Both were byte-mask nets of banks 6 and 7 (``A_BM[29]`` to ``[31]`` of bank
6 at 0.39 ns, ``A_BM[32]`` to ``[34]`` of bank 7 at 0.40 ns, against the
SRAM pins' 0.38 ns). The mask registers sit in the central band, north of
macro rows 4 and 5, while the pins of banks 6 and 7 face south, so each net
runs round both rows. The repair had put its strong buffer at the register
(``grt_drive_0`` at 2,294 / 777 um, pins at 2,288 to 2,311 / 510 um), which
still drives the whole detour. The repair now puts the buffer at the loads
when they lie together (within 50 um) and far from the driver (over 150
um), so the detour drives one buffer input (commit 9bffccf). The second
global route::

   [INFO FLW-0954] Drive buffers at global route: 4, of which 3 at their loads.
   [INFO FLW-0951] Nets over a slew or capacitance limit after repair: 0.
   [INFO FLW-0953] Global route after repair: setup 0.040 ns slow, hold 0.050 ns fast, TNS 0.000 ns.

That met the bar for detailed routing (setup within 0.05 ns, no overflow,
no net over a limit) and was better than run ``revision_a_full`` at the same
stage (-0.042 ns).

Global route, revision B
------------------------

Revision B's first global route left three nets over a limit after repair,
on the write data and mask of banks 6 and 7 (``A_DIN[20]`` of bank 6 at
0.60 ns, ``A_DIN[25]`` and ``[20]`` of bank 7 at 0.75 and 0.62 ns against
0.60, the bank 6 mask at 0.44 ns against 0.38). These nets carry a scan
connection to a register in the central band as well, so their loads do not
lie together and the buffer went to the driver. Hold read -0.076 ns on three
write-data pins of the packet FIFO, whose clock arrives 0.07 ns after the
launching register's at the fast corner.

Commit 65c27be adds a second electrical pass at global route, after timing
repair: SRAM input pins still over their slew limit get a buffer of their
own 10 um off the macro edge, and other nets a strong buffer at the driver.
``insert_buffer`` on a single SRAM pin stopped the legalizer (SIGFPE in
``pointOffMacro``), so the buffer is made in the database. Timing repair
after that pass stopped with EST-0104 (inconsistent parasitics state), so
the pass repairs no timing and the ECO takes what its buffers cost. The ECO
rounds use the same procedure on SRAM pins by extracted parasitics::

   [INFO FLW-0951] Nets over a slew or capacitance limit after repair: 3.
   [INFO FLW-0953] Global route after repair: setup 0.056 ns slow, hold -0.076 ns fast, TNS 0.000 ns.
   [INFO FLW-0955] SRAM input pins over their slew limit given a buffer on 3 nets.
   [INFO FLW-0956] Nets over a slew or capacitance limit after the second pass: 0.
   [INFO FLW-0957] Global route after the second pass: setup 0.056 ns slow, hold -0.076 ns fast, TNS 0.000 ns.

B went to detailed routing with the hold miss on the three FIFO pins, since
no overflow and no net over a limit were left and the ECO repairs hold on
extracted parasitics.

Results, revision A
-------------------

Run ``revision_a_full`` is the same netlist at the old outline.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - ``revision_a_full``
     - ``revision_a_outline``
   * - Placement, slow corner, ideal clocks
     - +0.030 / +0.060 ns
     - +0.011 / +0.028 ns (``clk_video`` / ``clk_fabric``)
   * - Clock tree
     - 2,136 delay cells, 49.0%
     - 1,895 delay cells, 49.6%
   * - Global route after repair
     - setup -0.042 ns, hold +0.050 ns, no overflow, 0 nets over a limit
     - setup +0.040 ns, hold +0.050 ns, no overflow (Metal2 42.8%, Metal3
       41.8%), 0 nets over a limit
   * - Global-route wire length
     - 7,574,724 um
     - 7,532,546 um
   * - Detailed route
     - 48 min, 0 violations, 5,852,074 um
     - 44 min, 0 violations, 5,811,456 um
   * - Routed, by the ECO's extraction
     - setup -0.301 ns, hold -0.052 ns, 7 nets over a limit
     - setup -0.441 ns, hold -0.012 ns, 9 nets over a limit
   * - ECO, kept round
     - round 2: +0.062 / +0.051 ns
     - round 2: +0.025 / +0.048 ns
   * - Sign-off setup, hold (func)
     - +0.0626 / +0.0514 ns
     - +0.0253 / +0.0483 ns
   * - Sign-off shift setup
     - +0.806 ns
     - +0.206 ns
   * - Clock slew, typical
     - 89.9 ps
     - 134.3 ps
   * - Port registers from the mean, slow
     - 0.273 ns
     - 0.336 ns
   * - Utilization, final (own check)
     - 49.11% (cells 1.701 mm2)
     - 49.78% (cells 1.698 mm2)
   * - Power, workload, typical
     - 91.1 mW
     - 90.3 mW
   * - Static drop VDD / VSS
     - 0.064% / 0.061%
     - 0.068% / 0.104%
   * - SRAM clock lead, slow (own check)
     - 0.879 to 1.131 ns
     - 0.838 to 1.136 ns
   * - Strict antenna deck
     - no marker
     - 26 markers on 6 gates of 3 nets

The ECO's own lines::

   [INFO FLW-0960] Routed: setup -0.441 ns, hold -0.012 ns, 9 nets over a slew or capacitance limit.
   [INFO FLW-0967] Clock nets with register pins over 0.17 ns of slew: 5.
   [INFO FLW-0955] SRAM input pins over their slew limit given a buffer on 3 nets.
   [INFO FLW-0970] Weak drivers on long wires given a buffer: 18.
   [INFO FLW-0962] ECO cells new or resized 121, nets rerouted 242.
   [INFO FLW-0968] ECO round 1: setup -0.030 ns, hold 0.044 ns, 2 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0955] SRAM input pins over their slew limit given a buffer on 1 nets.
   [INFO FLW-0968] ECO round 2: setup 0.025 ns, hold 0.048 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0963] After the ECO, round 2 kept: setup 0.025 ns, hold 0.048 ns, 0 nets over a slew or capacitance limit.

Sign-off (``signoff run signoff/margam_a.toml --record``) ended in **SIGNOFF
PASS**: 29 checks passed; frozen, rebuilt, levels, faults and record printed
N/A (record wrote 18 figures to ``runs/signoff.csv``). Its goals check
printed ``die_area_um2: 5.4768e+06 (at most 5.48e+06)``. The worst setup
path runs from ``u_regs.rbus_addr[2]`` to ``u_config_bridge.rbus_rdata[5]``
over the register bus, the worst hold path from
``u_builder2.restart_timestamp[12]`` to ``u_builder2.block_digits[6]``. The
tightest electrical figures were bank 7's ``A_DIN[3]`` at 0.5932 ns of slew
against 0.5952 at the slow corner and 298 fF against 300 on a capture
register's output.

Setup is 37 ps worse than in run ``revision_a_full`` and clock slew 44 ps
higher, within their limits. The smaller core brings the macro rows 15 um
closer and the spine 20 um narrower, which was not broken down further.

Results, revision B
-------------------

Run ``revision_b_full`` is the same scan netlist at the old outline.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - ``revision_b_full``
     - ``revision_b_outline``
   * - Placement, slow corner, ideal clocks
     - not measured
     - +0.081 / -0.018 ns (``clk_video`` / ``clk_fabric``)
   * - Clock tree
     - 2,053 delay cells, 51.4%
     - 1,716 delay cells, 52.0%
   * - Global route after repair
     - setup +0.055 ns, hold +0.006 ns, no overflow, 5 nets over a limit
     - setup +0.056 ns, hold -0.076 ns, no overflow (Metal2 43.7%, Metal3
       44.8%), 0 nets over a limit after the second pass
   * - Global-route wire length
     - 7,422,213 um
     - 7,443,518 um
   * - Detailed route
     - 48 min, 0 violations, 5,729,605 um
     - 54 min, 0 violations, 5,777,459 um
   * - Routed, by the ECO's extraction
     - setup -0.688 ns, hold -0.019 ns, 20 nets over a limit
     - setup -0.442 ns, hold -0.015 ns, 34 nets over a limit
   * - ECO, kept round
     - round 2: +0.029 / +0.050 ns
     - round 3: +0.045 / +0.050 ns
   * - Sign-off setup, hold (func)
     - +0.0287 / +0.0501 ns
     - +0.0454 / +0.0501 ns
   * - Sign-off shift setup
     - +1.013 ns
     - +1.294 ns
   * - Clock slew, typical
     - 117.3 ps
     - 118.6 ps
   * - Port registers from the mean, slow
     - 0.467 ns
     - 0.322 ns
   * - Utilization, final (own check)
     - 51.6% (cells 1.688 mm2)
     - 52.19% (cells 1.680 mm2)
   * - Power, workload, typical
     - 88.1 mW
     - 87.7 mW
   * - Static drop VDD / VSS
     - 0.210% / 0.073%
     - 0.055% / 0.062%
   * - SRAM clock lead, slow (own check)
     - 1.031 to 1.121 ns
     - 0.849 to 1.134 ns
   * - Strict antenna deck
     - not run
     - 18 markers on 4 gates of 2 nets

The ECO's own lines::

   [INFO FLW-0960] Routed: setup -0.442 ns, hold -0.015 ns, 34 nets over a slew or capacitance limit.
   [INFO FLW-0967] Clock nets with register pins over 0.17 ns of slew: 3.
   [INFO FLW-0955] SRAM input pins over their slew limit given a buffer on 9 nets.
   [INFO FLW-0962] ECO cells new or resized 116, nets rerouted 242.
   [INFO FLW-0968] ECO round 1: setup -0.027 ns, hold 0.045 ns, 1 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0968] ECO round 2: setup 0.045 ns, hold 0.050 ns, 1 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0968] ECO round 3: setup 0.045 ns, hold 0.050 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
   [INFO FLW-0963] After the ECO, round 3 kept: setup 0.045 ns, hold 0.050 ns, 0 nets over a slew or capacitance limit.

The net left after rounds 1 and 2 was a placement buffer (``place35222``)
driving bank write registers at 0.31 pF against 0.30; round 3 gave it a
strong buffer. The FIFO hold miss of global route was gone after round 1.

Sign-off (``signoff run signoff/margam_b.toml --record``) ended in **SIGNOFF
PASS**: 30 checks passed; rebuilt, levels, faults and record printed N/A.
Frozen held the final netlist to A's new scan netlist. Goals printed
``die_area_um2: 5.1944e+06 (at most 5.2e+06)``. The worst setup path is the
media-clock crossing's valid flag into ``u_builder2.issued``, the worst hold
path inside the media clock.

Own checks
----------

``make own-checks`` on each final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Scan shift
     - all 8 chains, 13,939 flops
     - all 8 chains
   * - Reset state, video latency
     - pass, 6 cycles on every link
     - pass, 6 cycles on every link
   * - Layout
     - 49.78% (49.5 to 50.5), 1.300 to 1, pins and macros as planned
     - 52.19% (at most 56), 94.8% of A's height, north, west and east pins
       at A's distances, south pins in A's order
   * - TopMetal2
     - no shape
     - no shape
   * - Clock tree
     - SRAM leads 0.838 to 1.136 ns, slow
     - SRAM leads 0.849 to 1.134 ns, slow
   * - Strict antenna deck
     - fails: 26 markers on 6 gates of 3 nets (31 min)
     - fails: 18 markers on 4 gates of 2 nets (28 min)

The outline check (``check-outline``), written after these runs, was run on
both final GDS files on their own: every layer lies inside the die, from
(0, 0) to (2,668.32, 2,052.54) um in A and to (2,668.32, 1,946.70) um in B,
and a TopMetal1 strap added 10 um below B's die fails it.

``make own-checks-bad`` on revision A's final database: every damaged input
failed its check with the message that names the damage. The new ones are a
core drawn out to the die edge (``FAIL utilization: 48.13% below 49.5 to
50.5%``) and a gate on a 200 um Metal1 line (``FAIL antenna_strict: 7
markers on 1 gates``). The lower bound also failed on run
``revision_a_full``'s final database at the old outline (49.11%).

Strict antenna deck
-------------------

In revision A the deck marks these gates, with their highest cumulative
ratio against 200:

- a gate inside the packet FIFO's high macro at 2,321.8 / 1,941.1 um, on
  the net of one of its input pins: 247.7, all on Metal2 and Metal3;
- the scan input of ``u_jitter_buffer.bank_data[4][5]``, on the net of
  ``bank_data[6][37]``: 200.9;
- the scan input of ``u_jitter_buffer.bank_data[4][17]``, on the net of
  ``bank_data[6][17]``: 200.8.

In revision B it marks two nets:

- the read address pin ``B_ADDR[2]`` of the packet FIFO's high macro, driven
  by the placement buffer ``place36142`` (``sg13g2_buf_2``) 411 um along the
  macro's pin edge: 261.0;
- the input of ``place39852`` (``sg13g2_buf_2``), driven by ``place39853``
  (``sg13g2_buf_2``) about 950 um away: 200.3.

In A, the second and third nets run from bank 6 write registers that the placer
put in the central band, round macro rows 4 and 5 to bank 6's south-facing
pins, and the scan chain joins a neighbour in the band to the same wire.
Every marked net is a long wire whose only gates are small, driven by a
register or a two-size buffer. OpenROAD's antenna check, which the ECO
repairs by, passes all of them, and so does sign-off's antenna check by the
technology LEF. How the deck and OpenROAD's model differ on these nets (the
driver's diffusion, and the layer on which it joins) was not traced to the
end. No repair has been made. For the bank 6 nets the plan gives the cause:
it puts the bank 6 and 7 arbiters in channel CS beside their pins, and the
placer put their write registers in the central band. The FIFO and buffer
nets need a repair in the ECO, a diode at the marked gate or a stronger
driver at the far end, which the ECO does not yet find on its own.

DRC with the extra rule sets
----------------------------

``make drc-extra`` was started on revision A's GDS on one core beside
revision A's sign-off run. A memory guard stopped it after 14 minutes,
before any rule set had ended, when that sign-off run and revision B's
detailed routing left 2 GB free. It was started again after both sign-off
runs.
It runs the kit's maximal deck as one KLayout job on one core, and it had
not ended when this record was committed.

What failed or went unrun
-------------------------

- The strict antenna deck fails on both revisions (above), listed in
  ``signoff/pending``.
- The kit's extra DRC rule sets and density rules were not part of either
  sign-off run (``[decks] extra_rules = false``).
- Revision B's placed timing was measured after the run, on its placed
  database, and is not part of its make flow.
- The cause of the 37 ps setup and 44 ps clock-slew difference between the
  two outlines of revision A was not traced.
