# Margam-AEMB

Margam-AEMB takes up to eight ST 2110-30 (level C) and ST 2110-31 audio flows
from a 64-bit AXI4-Stream port, places their samples in a jitter buffer by RTP
timestamp against PTP time, and embeds 64 channels as SMPTE ST 299-1 audio
data and control packets into the C-stream HANC of four 3G-SDI links. It is
one flat block, `margam_aemb`, on IHP SG13G2, with ten kit SRAMs (a packet
FIFO of two 256x32 two-port macros and a jitter buffer of eight 256x64
single-port banks), timed at 148.5 MHz on `clk_video` and 125 MHz on
`clk_fabric`. Revision A has the full outline. Revision B is revision A's
scan netlist placed and routed again in an outline 5% shorter, which gives
the south strip to the frame-sync block.

![Routed layout of revision A, run release_2_0_a (final database, not signed off)](doc/images/routed.png)

Release 2.0 opens the RTL again (see the plan, RTL freeze): it carries the
RATE word of release 1.2 in the sources and mends sixteen faults found by
driving the block at its ports (design review, rows 30 to 44). Both
revisions are laid out again from it in an outline sized for its cells
(design review, row 45): revision A is 2,707.68 x 2,082.78 um and revision
B 2,707.68 x 1,976.94 um (runs `release_2_0_a` and `release_2_0_b`, see
Release 2.0). Neither is signed off yet: sign-off's `rtl` check fails on
both, which we take to be a fault of the command (see Open items), and
both miss the plan's spare reach at a few cells. The builder mend of
design review row 47 and a spare grid cut from the release 2.0 core (row
46, 84 clusters) came after those runs; their new layout, runs
`release_2_0_regrid_a` and `_b`, ended its ECO with setup missed by
0.026 ns (A) and 0.021 ns (B) (see Open items). Both revisions carry clusters of spare cells in their
base layers for a later fix in metal alone, and each clock pin drives a buffer of its own (see the plan, Spare
cells and clock entry). Sign-off ran the kit's main DRC rule sets, not its
extra ones, which the sign-off configurations leave out, as the command's
release bars do above 10,000 cells.

## Targets and results

The table is of releases 1.1 and 1.2, whose RTL is that before release 2.0.
No layout of the present RTL has been signed off. The figures come from the
release runs `release_1_1_a` and
`release_1_1_b`: `make signoff SIGNOFF_ARGS=--record` for each revision in a
fresh clone with an empty work area, at 8 threads, on release commit
8ae89ff (record `runs/release_1_1.rst`). Their sign-off figures are in
`runs/signoff.csv`, which `signoff run ... --record` writes. Release 1.0's
figures are in `runs/release_1_0.rst`.

Release 1.2 (below) signs off in both revisions: runs `release_1_2_a`
(`margam_a_eco`) and `release_1_2_b` (`margam_b_eco`) met every target in the table again, with these figures
moved against release 1.1: setup +0.0786 ns, hold +0.0493 ns, shift setup
+0.1525 ns, clock slew 118.2 ps, power 94.42 mW, static drop 0.084%, wire
length 5.895 m; utilization, area, pins, chains and clock pins are
unchanged, since no cell moved. Those are A's; B's: setup +0.0146 ns (unchanged), hold +0.0501 ns, shift setup +1.6884 ns, clock slew 120.8 ps, power 92.79 mW, static drop 0.083%, wire length 5.869 m. Every own check passed on both ECO databases, and both `--release` runs printed SIGNOFF PASS.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| `clk_video` 148.5 MHz and `clk_fabric` 125 MHz, slow corner, 5% OCV, 200 and 240 ps uncertainty | A: setup +0.079 ns; B: +0.015 ns (functional mode, slow corner) | both, sign-off slack | met |
| Hold 50 ps uncertainty, slow and fast corners | A: +0.050 ns; B: +0.050 ns (fast corner, both modes) | both, sign-off slack | met |
| Placed timing within 5% of the period, slow corner, ideal clocks | `clk_video` +0.020 ns (bar -0.337), `clk_fabric` +0.006 ns (bar -0.400) | release_1_1_a, `make placed-timing` in the release clone | met |
| Scan shift mode at 50 MHz | A: shift setup +0.156 ns slow, hold +0.050 ns fast; B: +1.691 ns and +0.050 ns | both, sign-off slack | met |
| Full scan, eight chains, each in one domain, equal within a domain (plan: five on `clk_video`, three on `clk_fabric`) | 13,939 of 13,939 functional flops on chains of 1,850 to 1,851 (video) and 1,562 (fabric), 1.185 longest to shortest; all eight chains shift; the 158 spare flops on no chain | both, own layout check and scan shift simulation | met |
| SRAM clock pins lead the registers by about 1.0 ns at the slow corner (plan) | A: 0.906 to 1.138 ns; B: 0.860 to 1.071 ns, checked against 0.8 to 1.2 ns | both, own clock-tree check | met |
| No control output unknown after reset (four-state simulation) | none unknown during or after both resets | both, own reset-state check | met |
| Idle link's builder behind clock gates | 366 gates, a link gate per builder | synthesis | met |
| Video in to out constant, at most 6 cycles, equal on all links | 6 cycles on all four links, 3G and 1.5G | both, own netlist simulation; bench workload | met |
| Ingress one beat per fabric cycle, a video word per cycle | 1000 per mille accepted, 1000 per mille passed | both, sign-off bench and goals | met |
| 64 channels, 8 flows | 64 channels, 8 flows | both, sign-off bench and goals | met |
| Port budgets (west 2.7, east 3.4, north 3.6, south 2.8 ns) | port registers within 0.278 ns (A, `clk_video`) and 0.264 ns (B, `clk_video`) of the mean arrival at the slow corner (bar 0.5) | both, sign-off clocks and slack | met |
| Rectangle 1.3 to 1 | 2,668.32 x 2,052.54 um, 1.300; die area 5.477 mm2 against the goal of at most 5.48 | release_1_1_a, own layout check, sign-off goals | met |
| 50% utilization on the final database | A: 50.27% with the spares (cells 1.724 mm2 and macros 0.938 mm2 over a core of 5.295 mm2), checked as 49.5 to 50.5% | release_1_1_a, own layout check | met |
| Signals on Metal1 to Metal5, no TopMetal2 | no wire above Metal5, 0 TopMetal2 shapes in the GDS | both, sign-off routing, own TopMetal2 check | met |
| Static IR drop within 3% per rail | A: 0.075% on VDD (0.90 mV) and 0.084% on VSS (1.01 mV) at 94.4 mW; B: 0.083% on VDD (1.00 mV) and 0.077% on VSS (0.93 mV) at 92.8 mW (typical corner, workload) | both, sign-off ir and power | met |
| Routing, antennas | 0 opens, 0 shorts, 0 rule violations; sign-off antenna check clean | both, sign-off routing and antenna | met |
| Stricter antenna deck (`signoff help closing`; a ratio up to 220 may stand against 200) | no marker over 220; A: 8 markers on 2 gates at 200.1; B: no marker | both, own antenna check | met, markers under 220 listed |
| Slew, capacitance, fanout | no pin over a limit; every port buffered | both, sign-off electrical | met |
| Clock slew 150 ps at the typical corner (sign-off bar) | A: at most 117.3 ps; B: at most 120.8 ps | both, sign-off clocks | met |
| DRC and LVS with the kit's decks | DRC: the kit's main rule sets found no marker; extra rule sets and density rules not run (see Open items); LVS clean (SRAMs as black boxes) | both, sign-off drc and lvs | met for the main rules; extra sets open |
| Bench, coverage, mutants | the twelve runs pass; 98.6% of lines and 97.2% of branches; mutants 90% of the main draw and 80% in control logic (7 survivors, each explained in the verification note) | release_1_1_a, sign-off bench, coverage and mutants | met |
| Gate-level simulation | the bench passes on the synthesized and the final netlist | both, sign-off gatesim | met |
| Equivalence, structure, crossings | final netlist equal to the synthesized one; structure and crossings clean | both, sign-off equiv, structure, crossings | met |
| Final netlist against the RTL | 32 of 45,713 compare points rest on 20,000 random cycles, the rest proved | both, sign-off rtl | met |
| About 32,000 cells (estimate) | 58,190 cells synthesized without ABC buffers; the plan's size is corrected to that count, with a table per unit and the reasons (see the plan, Size) | synthesis | corrected in the plan |
| Revision B: 5% shorter, utilization at most 56%, three edges' pins as in A | 2,668.32 x 1,946.70 um (94.8% of A's height, die area 5.194 mm2 against the goal of at most 5.20); 52.90% (cells 1.716 mm2 and macros 0.938 mm2 over 5.017 mm2); north, west and east pins at A's distances from the north-west corner, south pins in A's order; no shape of B on any layer outside its die, so nothing in the strip (see the integration notes); netlist logic as A's scan netlist, spares included (sign-off frozen) | release_1_1_b, sign-off placement, frozen and goals, own layout and outline checks | met |
| Spare cells in the base layers (plan: cluster of 20 cells, grid of about 250 um, every logic cell within 250 um of a spare flop) | 79 clusters (1,580 cells, 0.43% of A's core) in both revisions, each with the plan's cells, outputs open, inputs tied, one flop on each clock's tree; farthest logic cell 239.3 um (A) and 246.5 um (B) from a spare flop | both, own spare check; B's frozen check | met |
| Each clock pin drives one buffer: at most 0.025 pF on the pin's net at maximum RC, at most 0.1 ns of slew at the pin from `sg13g2_buf_4`, slow corner | A: 0.0101 pF and 0.043 ns (`clk_video`), 0.0104 pF and 0.043 ns (`clk_fabric`); B: 0.0100 pF and 0.042 ns, 0.0103 pF and 0.043 ns | both, own clock pin check on the views | met |

## Release 2.0

Release 2.0 changes the RTL, the testbench and the interface note; the flow
changes only in its outline. Each mend has a bench phase that failed on release 1.2's RTL
and passes now (record `runs/rtl_mends.rst`, with the failing lines before
and after). The reset crossings, whose races zero-delay simulation cannot
show, have a new own check, `make check-reset-domains`, which fails on
release 1.2's resets and passes now.

| Check | Result on the merged sources, before the stop mend |
|---|---|
| `make bench` (twelve runs, staging depth 1) | 12 of 12 runs BENCH PASS; the phases of rows 33 and 40 fail again with their mends taken out |
| `make bench-depths` (depths 2 and 3) | 12 of 12 runs BENCH PASS at each depth |
| `make check-reset-domains` and its damaged input | passed, and failed on the damaged input (release 1.2's crossing resets) as it must |
| Coverage and mutants (run `rtl_mends_coverage`) | coverage 99.3% of lines and 98.5% of branches; mutants 28 of 30 in the main draw and 16 of 20 in control logic, six survivors (verification note) |
| CI's placed-design checks on revision A's placement of the merged sources (`make check-floorplan`, `make placed-timing`) | 13 of 13 floorplan items passed (46.52% placed), placed slack -0.015 ns on `clk_video` (bar -0.337) and +0.047 ns on `clk_fabric` (bar -0.400) |
| Gate-level simulation, the final layout, sign-off | not run on these sources |

The stop mend (row 44) was tested on its own: the new `line_change`
phase failed on the RTL before it (8 packets whose CLK and mpf match no
instant, LINK_MISSED 6 against 32 sets skipped) and passes after it;
`signoff run ... --only design,bench` passed 16 of 16 items on the mended
sources, and `make bench-depths` passed at depths 2 and 3. `make ci` in a
fresh clone of commit 985b290 with an empty `HOME` passed (5 passed, 0
failed): 13 of 13 floorplan items on A's new placement, placed slack
+0.007 ns on `clk_video` and +0.104 ns on `clk_fabric`, coverage 99.3% of
lines and 98.6% of branches, mutants 28 of 30 and 16 of 20 with the same
six survivors. Sign-off's gate-level simulation passed every bench run
on the synthesized and final netlists of both revisions in the runs
below.

The outline is sized for the release 2.0 cells (plan, Area and outline)
and both revisions were laid out again in runs `release_2_0_a` and
`release_2_0_b` (record `runs/release_2_0.rst`). Revision A read 50.0%
after the clock tree and B 52.4%; global route had no overflow and, after
repair, setup -0.033 ns (A) and -0.020 ns (B) with hold met. After the
ECO, A kept its third round at setup +0.059 ns and hold +0.050 ns and B
its third at +0.044 ns and +0.049 ns, neither with a net over a limit.
The final databases read 50.19% (A) and 52.64% (B).

Views, `signoff run ... --record` and the own checks ran on both final
databases in a clone of commit c59e39c (run record Release 2.0 layout runs).
Each revision passed every sign-off check but `rtl`:

| Revision | `signoff run ... --record` | Own checks |
|---|---|---|
| A | SIGNOFF FAIL: 27 passed, `rtl` failed; setup +0.0590 ns, hold +0.0503 ns, shift setup +1.1012 ns, clock slew 130.8 ps, power 97.04 mW, static drop 0.089% | every one passed but `check-spares` (14 logic cells over the 250 um reach, the farthest at 254.4 um) |
| B | SIGNOFF FAIL: 28 passed (`frozen` too), `rtl` failed; setup +0.0442 ns, hold +0.0488 ns, shift setup +0.2223 ns, clock slew 134.8 ps, power 95.56 mW, static drop 0.069% | every one passed but `check-spares` (23 logic cells over the reach, the farthest at 268.6 um) |

The `rtl` check lists `s_axil_wready` as an output that differs from the
RTL, with the upper write-data inputs of banks 6 and 7 and thousands of
registers, although synthesis only merged registers that the RTL loads
alike, and sign-off's `equiv` proved the final netlists equal to the
synthesized one. The same command fails release 1.1's RTL and netlist in
the same way, which it passed at release 1.1, so both revisions carry a
`tool:` row in `signoff/pending`. No `--release` run was made. The
targets table below is still release 1.1's and 1.2's. The picture above
is revision A's final database of run `release_2_0_a` (`make pictures`).

The release 1.2 metal-only change is no longer part of the build or CI:
its scripts and patches (`eco/`, `flow/scripts/eco_*`,
`scripts/eco_paths.tcl`, `scripts/eco_picture.tcl`, the comparisons in
`scripts/checks/` and their damaged inputs in `tests/cases/`) stay in the
tree and run at commit 326a7ba.

## Release 1.2

Release 1.2 sends RATE 0x211 in every audio control packet, so that both
channel pairs of a group are flagged asynchronous, and moves the checksum
word by +0x110 (interface note, audio control packet). It is made in metal
alone on release 1.1's databases of both revisions, as a chip would after
its base masks: ten spare gates a builder at the D inputs of the four
changed word registers, new wiring on Metal1 to Metal5, and every other net
with its release 1.1 wiring (plan, Metal-only change). At release 1.2,
`rtl/`, `tb/`, `model/` and `tests/cases/` stayed as released and the
change to them was a set of patches in `eco/` that make applied to a copy.

Runs `release_1_2_a` (commit ce396c6) and `release_1_2_b` (commit
bdd40e1, which fixes one own check's path and changes no stage input), from
a fresh clone beside the project checkout with release 1.1's flow work area
(every stage input shown equal by `make check-stages`), 8 threads; the
record is `runs/release_1_2.rst`.

| Revision | `make signoff SIGNOFF_ARGS=--record` | `signoff run ... --release` |
|---|---|---|
| A | SIGNOFF PASS, 30 checks passed (not applicable: rebuilt, levels, faults, record); every own check passed but `check-layout`, which read a floorplan that the ECO variant does not have, so make ended with status 2; commit bdd40e1 fixes that path, and the check then passed on the same database | SIGNOFF PASS, 31 checks passed (record compared the figures); not applicable: rebuilt, levels, faults |
| B | SIGNOFF PASS, 30 checks passed (not applicable: rebuilt, levels, faults, record); every own check passed, make status 0 (run again at bdd40e1 after the first run's own checks were stopped with their working session) | SIGNOFF PASS, 31 checks passed (record compared the figures, 23 of 23); not applicable: rebuilt, levels, faults |

Done in both revisions: the base views equal to release 1.1's
(`check-base`), the patch routed clean by the layout stage (no router
violation, no patch net over an antenna ratio once spliced), the ECO views
built twice with equal sums, the mask comparison (only Metal1 to Metal5
and Via1 to Via4 change; every layer below Metal1 and every placement equal;
every net outside the patch, clock nets included, keeps its wiring), and
the slack of all 56 patch paths in each mode and corner (setup at least
+0.38 ns, hold at least +0.33 ns). Revision B's netlist carries A's patch
(`check-patch`). The layout stage took its last form during the release
attempts (`runs/rate_eco_trial.rst`, Branch pins and later passes; the
release record): branch pins cut into the held wiring, each later route
pass in a session of its own, antenna and router faults routed again.

![Patch nets of revision A, run release_1_2_a](doc/images/routed_eco_a.png)

The patch nets' wiring on the release 1.2 databases (`make eco-picture` at commit 326a7ba;
every other net's wiring is left out of the drawing; taps are drawn with
their whole nets): revision A above, run `release_1_2_a`, and revision B,
run `release_1_2_b`, in `doc/images/routed_eco_b.png`.

## Release 1.1

Release 1.1 adds spare cells and clock entry buffers to both revisions;
the RTL is unchanged. It is commit 8ae89ff. Its runs are `release_1_1_a`
and `release_1_1_b`, made from a fresh clone beside the project checkout,
with an empty work area and 8 threads; the record is `runs/release_1_1.rst`.
The clone started at commit 384130d, and three fixes to the ECO script
reached it before the ECO stage that was kept, each without changing the
inputs of the earlier stages (see the record). Commit d57eda4, after the
release, connected the supply pins of the spare cells and entry buffers at
placement instead of in the ECO; its flow part was reverted for release
1.2, so that make rebuilds release 1.1 again (`make check-stages` on the
release work area: every stage input equal).

| Revision | `make signoff SIGNOFF_ARGS=--record` | `signoff run ... --release` |
|---|---|---|
| A | SIGNOFF PASS, 29 checks passed; every own check passed, the spare and clock pin checks among them | SIGNOFF PASS, 30 checks passed (record compared the figures, 20 of 20); not applicable: frozen, rebuilt, levels, faults |
| B | `signoff run` killed for lack of memory after 23 minutes, while every own check passed; the same `signoff run --record` again on its own: SIGNOFF PASS, 30 checks passed (those of A and frozen) | SIGNOFF PASS, 31 checks passed (record compared the figures, 20 of 20); not applicable: rebuilt, levels, faults |

Closed by the release: 79 spare clusters in both base layers with every
logic cell within 250 um of a spare flop, a buffer beside each clock pin
(0.010 pF and 0.043 ns at the pin, against 0.19 pF and 0.32 ns in release
1.0), revision A at 50.27% and B at 52.90% with the spares, and the views
of both revisions passing their own check. Revision B's setup margin fell
to +0.015 ns (release 1.0: +0.052 ns).

## Release 1.0

Release 1.0 is commit d40b855. Its runs are `release_1_0_a` and
`release_1_0_b`, made from a fresh clone of that commit beside the project
checkout, with an empty work area and 8 threads; the record is
`runs/release_1_0.rst`, with the commands, the time of each stage, the
verdicts, the view manifests and what failed or was not run.

| Revision | `make signoff SIGNOFF_ARGS=--record` | `signoff run ... --release` |
|---|---|---|
| A | SIGNOFF PASS, 29 checks passed (lock, design, size, structure, equiv, crossings, bench, antenna, placement, coverage, grid, electrical, parasitics, slack, corners, lvs, exceptions, clocks, constrained, sdc, power, macros, gatesim, drc, routing, ir, mutants, rtl, goals); every own check passed | SIGNOFF PASS, 30 checks passed (record compared the figures, 20 of 20); not applicable: frozen, rebuilt, levels, faults |
| B | SIGNOFF PASS, 30 checks passed (those of A and frozen); every own check passed | SIGNOFF PASS, 31 checks passed (record compared the figures, 20 of 20); not applicable: rebuilt, levels, faults |

Closed by the release: both revisions at the 50% outline sign off from a
clean clone, with their hand-off views (`make views`: GDS, LEF, Liberty per
corner, netlist, SPEF at maximum and minimum RC, a stand-alone SDC per mode,
pin list, manifest), whose SDCs pass their own check at both corners
(`make check-views`). The integration notes give the chip what it needs,
revision B's outline for the frame-sync block included.

Open at the release: the items below.

## Open items

`signoff/pending` lists every open target with its figure.

- Release 2.0 is not signed off. Sign-off's `rtl` check fails on both
  revisions, and on release 1.1's RTL and netlist as well, which it passed
  at release 1.1; we take the failure to be the command's and list it as a
  `tool:` row in `signoff/pending` (run record Release 2.0 layout runs, The
  rtl check). `make check-rtl-lockstep` stands in for it: Verilator runs
  the RTL with the bench's SDI and PTP sources and random register and
  stream traffic, Icarus plays the same inputs into the final netlist, and
  every output but `scan_out` is compared on every clock edge after reset.
  It passed on both revisions (20,568 `clk_video` cycles, 18 outputs,
  every link inserting audio data and control packets) and fails on a
  netlist with one output buffer moved. It is a simulation, not a proof,
  and covers far less than the check it stands in for: one reset, one
  flow format, progressive lines, about 140 us. Its video clock runs at
  6.8 ns rather than 6.734 ns, because the netlist's flops switch 0.1 ns
  after the edge and the RTL's at once, so a crossing that samples near
  the other clock's edge can take its value a cycle apart in the two runs.
  At 6.734 ns one run read the CLK word of a data packet one higher in the
  netlist than in the RTL on links 0 to 2, where the two clocks' edges came
  within 0.1 ns of each other; that was not traced to the netlist signals.
- The final databases of runs `release_2_0_a` and `release_2_0_b` miss
  the plan's 250 um spare reach at 14 cells (A, 254.4 um) and 23 cells (B,
  268.6 um), because their spare grid was cut for release 1.1's core.
  `make check-spares` fails on both, and the rows
  `own-checks:check-spares:reach-a` and `reach-b` list them. The grid is
  now cut from the release 2.0 core (design review, row 46), and the
  routed databases of runs `release_2_0_regrid_a` and `_b` read 223.6 and
  222.6 um at the farthest cell. Their ECO stages kept setup -0.026 ns
  with one net over a limit (A) and -0.021 ns (B) (record
  `runs/release_2_0_regrid.rst`), so neither revision of the present RTL
  and grid has a final database that meets timing, and no views or
  sign-off run were made.
- The views and sign-off runs of release 2.0 ran in a clone outside the
  project checkout's parent folder, so sign-off's `lock` check printed N/A
  there; `signoff lock` in the checkout printed LOCK PASS.
- Revision A's ECO left one far clock pin (over 0.17 ns of slew at the slow
  corner) after each round, not traced; sign-off's clock slew bar passed
  (130.8 ps at the typical corner against 150).
- Revision A's routed setup (-0.753 ns before the ECO) was far under its
  global-route figure (-0.033 ns), from a few long nets of the jitter
  buffer's read data and bank address; the ECO's first round mended it,
  and the cause was not traced.

- Several new bench phases aim at a one-cycle window through searches or
  fixed leads measured on the present RTL (the disables and map writes on
  link_enable, the packet-boundary steps on ptp_step, whose 400 ns lead
  clears the step hold-back by about three `clk_fabric` cycles). A change
  of latency could let them pass without testing their case.
- A tick that reaches a builder while its input sends no word or has lost
  its lock drops every set still due with its own (interface note, Placement).
  Sets whose instant fell just before a stop are therefore counted in
  LINK_MISSED rather than sent after it, and the judgement is taken up to
  16 `clk_video` cycles after the instant.
- The builder has registers on both its gated and its ungated clock, with
  paths between them; their timing is judged only by a layout run.
- DRC's extra rule sets and the kit's density rules are not part of the
  sign-off runs. `signoff/margam_a.toml` and `margam_b.toml` set
  `[decks] extra_rules = false`, which the sign-off command allows above
  10,000 cells and which its `--release` applies too; every run prints it
  as a note. The command runs each extra set as one flat KLayout job, and
  on an earlier GDS set 0 took 3 hours 24 minutes and set 4 (latch-up)
  more than 6 hours. On revision A's release 1.1 GDS, `make drc-extra`
  ended sets 1, 2, 3 and 5 with no error in 15 to 27 minutes each; set 0
  was ended by the kernel's out-of-memory killer, and set 4 had not ended
  after 69 minutes when the release was recorded
  (`runs/release_1_1.rst`). On the release 1.2 GDS, B's six sets ended
  with 0 markers and A's sets 0 and 4 were not run (`runs/release_1_2.rst`). The density
  rules were not run.
- Revision B's setup margin at sign-off is +0.0146 ns (release 1.0:
  +0.0516 ns), and its farthest logic cell lies 246.5 um from a spare flop
  against the 250 um reach; neither was traced further.
- The worst clock slew in both revisions is at a spare flop's clock pin
  (117.3 and 120.8 ps against 150 ps); why a spare flop is the worst was not
  traced.
- The stricter antenna deck marks two gates in A at 200.1, at (1,590.7,
  65 to 66) um, not traced, under the 220 that may stand; B has no marker.
- Revision B's global route left one scan path at -0.363 ns of hold after
  repair in release 1.0 (`u_jitter_buffer.bank_capture[7][63]` to the scan
  input of `bank_data[7][2]`), which only the ECO mends. Traced on a rebuild
  of that stage (`runs/grt_hold_trace.rst`): the capture clock runs
  through a clock gate whose output net crosses bank 7 (0.145 pF, 1.02 ns of slew at global route), so the
  path misses hold by 0.605 ns at the slow corner, and OpenROAD's hold
  repair puts a delay cell on it on every pass and takes it back out again.
  Our margins and step order do not cause this; with
  `-allow_setup_violations` the cell stays and setup does not move. A
  fallback in `global_route_repair.tcl` (up to three delay cells beside each
  endpoint still under the hold margin with 2 ns of setup to spare) mended
  the path on that rebuild (+0.595 ns slow, +0.157 ns fast, setup
  unchanged), but it is not in the flow, since the release 1.1 runs had
  passed global route. Our global-route summary lines print hold at the
  fast corner only, which hid the slow-corner figure.
- Six mutants survive on the release 2.0 sources, each explained in the verification note.
- Release 1.2: `make drc-extra` on revision B's release 1.2 GDS ended every extra set with 0 markers (set 0 in 159 min, set 4 in 228 min); on A's, sets 1, 2, 3 and 5 and the main rules ended with 0 markers, and sets 0 and 4 had not ended (81 minutes in) when this was written, so they stay not run (`runs/release_1_2.rst`, Extra DRC rule sets). The density rules were not run.
- The patch is routed by the detailed router among held wiring, which the
  router treats as special nets. The router's RECT patches are read from
  the DEF (without them, sign-off's routing check found minimum-area and
  spacing markers that the router had not seen). The stage fails on any
  router violation left after its passes; in the release runs none was
  left, and A's sign-off routing and DRC checks passed.
- A router violation between a branch and its own net (its wiring over the
  held stub beside a tap's pin, or a register branch against its own stack
  once that is held again) is not counted, since the splice joins them; a
  real same-net fault at such a join is left to sign-off's DRC and routing
  checks.
- The decode's four input nets were found by simulating release 1.1's
  netlist with random values (160 runs for each index value), not proved;
  sign-off's equivalence check on A's patched database proved the netlist
  equal to the patched RTL (run `release_1_2_a`), and B's patch equals A's
  by `check-patch`.
- The release route's pin choice and retries were written during the
  release attempts and judged on those runs alone: a tap pin on a segment
  joined to its driver only above the pin's layer (A's `word_step` of
  builder 0) passed the antenna check there, and nothing bounds a branch's
  load on its driver other than the 200 um reach and sign-off's electrical
  check.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `model/` | Reference model and the generator of `tests/cases/` |
| `flow/` | Constraints by mode and the OpenROAD-flow-scripts hooks |
| `scripts/` | Own checks and reports on the layout |
| `signoff/` | Sign-off configurations of both revisions, locked limits and open items |
| `doc/` | Specification (plan, interface), design review, verification, integration notes |
| `runs/` | Table of layout runs and a record of each run that decided something |

## CI time

`make ci` aims at 20 minutes. Timed step by step on a clean clone, with the
layout runs of this work sharing the machine:

| Step | Commit 75cbdfe | Commit 65c27be | Commit 89a973a |
|---|---|---|---|
| Synthesis to detailed placement (`ci-flow`) | 576 s | 941 s | 600 s |
| `signoff run --early` on the placed database | 104 s | 124 s | 120 s |
| Floorplan and placed-timing checks | 38 s | 45 s | 39 s |
| Sign-off lock, design, bench, coverage, mutants (beside the flow) | 949 s (bench 760, coverage 902, mutants 948) | 412 s (bench 142, coverage 205, mutants 412) | 258 s (bench 85, coverage 105, mutants 258) |
| Whole `make ci` | 949 s | 1,111 s | 760 s |

On commit acacc71, which adds the release 1.2 bench on its patched copy beside
the other steps, a fresh clone with an empty `HOME` passed `make ci` in
810 s, with two 6-thread layout runs on the machine, on commit 06f7c36
in 616 s with no other job running, and on commit bac59e7 in 881 s (6
passed, 0 failed), at the lowest priority beside two 7-thread layout
trials.

Before commit 7dce0fe Verilator spent about 12 minutes compiling the bench,
because one initial block dispatched every test and became a single C++
function of 14.5 MB; coverage and mutants build the bench too. With a block
per test it compiles in about a minute. The flow through placement is now
the longest path, and most of it is timing-driven global placement at 8
threads. The first column had one 8-thread layout run beside it, the
second two, and the third only a one-core DRC run. On commit 0e8c1fc, in
a fresh clone with an empty `HOME` and no other job on the machine, the
whole `make ci` took 856 s (mutants 296 s); the steps were not timed one by
one.

## Tools

The project needs the tools of an IHP SG13G2 flow as installed on the build
machine: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, GNU make, ImageMagick and Python 3. It also needs the sign-off
command `signoff`, which is the project's sign-off: only a run that ends in
SIGNOFF PASS signs the design off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command. `signoff` on the lock, design, bench, mutants and coverage, beside the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan check and the placed-timing check. About 13 minutes (see CI time) |
| `make bench` | The twelve bench runs on the RTL |
| `make bench-depths` | The twelve bench runs at staging depths 2 and 3, each on a copy of the sources |
| `make final` | Revision A from synthesis to GDS, each stage redone only when the content of its inputs changes |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, a stand-alone SDC per mode, pin list, and a manifest of their SHA-256 sums and sizes; fails when `make check-views` does |
| `make check-views` | Each view SDC in a fresh OpenSTA session at each corner with the view netlist and SPEF; fails on an unmatched object, an unconstrained endpoint (one that only a `set_max_delay` bound times counts as constrained) or a violation |
| `make signoff` | The final database, its views, `signoff run` of the revision's configuration and every own check; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `make check-reset-domains` | Each clock's registers, read from the RTL, must have asynchronous resets asserted only by that clock's own reset pin |
| `make check-rtl-lockstep` | The RTL (Verilator) and the final netlist (Icarus) from the same inputs, every output compared on every clock edge after reset; it stands in for sign-off's `rtl` check |
| `make check-stages` | Each stage's input hash from this checkout against the one kept in the work area; fails on the first difference |
| `make drc-extra` | DRC with the kit's extra rule sets, which sign-off leaves out, on the current GDS, on one core; several hours |
| `make REVISION=b ...` | The same for revision B, which first builds revision A through placement for its scan netlist |
| `make unit-cells` | The plan's table of cells per unit, from the synthesized netlist |
| `make pictures` | The layout pictures in `doc/images/` (`REVISION=b` draws `routed_b.png`) |

`build/` holds every result and is never committed.
