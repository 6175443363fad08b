# Margam-AEMB

Margam-AEMB takes up to eight ST 2110-30 (level C) and ST 2110-31 audio flows
from a 64-bit AXI4-Stream port, places their samples in a jitter buffer by RTP
timestamp against PTP time, and embeds 64 channels as SMPTE ST 299-1 audio
data and control packets into the C-stream HANC of four 3G-SDI links. It is
one flat block, `margam_aemb`, on IHP SG13G2, with ten kit SRAMs (a packet
FIFO of two 256x32 two-port macros and a jitter buffer of eight 256x64
single-port banks), timed at 148.5 MHz on `clk_video` and 125 MHz on
`clk_fabric`. Revision A has the full outline, 2,707.68 x 2,082.78 um.
Revision B is revision A's scan netlist placed and routed again in an
outline 5% shorter, 2,707.68 x 1,976.94 um, which gives the south strip to
the frame-sync block. Both revisions carry clusters of spare cells in their
base layers for a later fix in metal alone, and each clock pin drives a
buffer of its own (see the plan, Spare cells and clock entry).

![Routed layout of revision A, run release_2_0_close_a (final database)](doc/images/routed.png)

## Sign-off status

Only a run of the sign-off command that ends in SIGNOFF PASS signs a
revision off. Release 2.0 is signed off in revision B and not in revision
A, whose only failing check is `rtl`, listed as a fault of the command in
`signoff/pending` (see Open items).

| Revision | Present RTL and layout (release 2.0) | Last signed off |
|---|---|---|
| A | Run `release_2_0_close_a`, the stage inputs of commit 6eca51b (RTL of commit bd03790): SIGNOFF OPEN, 28 checks passed and `rtl` open on its `tool:` row; every own check passed, `check-rtl-lockstep` among them. Not signed off | Release 1.2, run `release_1_2_a` at commit ce396c6: release 1.1's RTL (commit 8ae89ff) with the RATE word changed in metal; SIGNOFF PASS, also with `--release` |
| B | Run `release_2_0_close_b`, the same stage inputs: SIGNOFF PASS, 30 checks passed, `frozen` and `rtl` among them; every own check passed; `signoff run ... --release`: SIGNOFF PASS, 31 checks passed (`record` compared the figures). Signed off | Release 1.2, run `release_1_2_b` at commit bdd40e1, as for A; SIGNOFF PASS, also with `--release` |

Both runs were made in a clone of commit a96f487 beside the project
checkout, on the final databases of the work area in which the layout ran
(every stage input equal, `make check-stages`). `rtl` fails on A's final
netlist while it passes B's, which is laid out from A's scan netlist and
carries the same logic, so A's row in `signoff/pending` names it as a fault
of the command. No `--release` run of A was made while that row stands.

## Targets and results

The table holds release 2.0's figures, from runs `release_2_0_close_a` and
`release_2_0_close_b` (record `runs/release_2_0_close.rst`; sign-off
figures in `runs/signoff.csv` under `margam_a` and `margam_b`): `signoff
run ... --record` and `make REVISION=x own-checks` in a clone of commit
a96f487 beside the project checkout, on the final databases of that
work area. "Both" in the run column means these runs of both revisions.
Release 1.2's figures are in its record, `runs/release_1_2.rst`.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| `clk_video` 148.5 MHz and `clk_fabric` 125 MHz, slow corner, 5% OCV, 200 and 240 ps uncertainty | A: setup +0.045 ns; B: +0.022 ns (functional mode, slow corner) | both, sign-off slack | met |
| Hold 50 ps uncertainty, slow and fast corners | A: +0.051 ns; B: +0.044 ns (fast corner, both modes) | both, sign-off slack | met |
| Placed timing within 5% of the period, slow corner, ideal clocks | `clk_video` -0.052 ns (bar -0.337), `clk_fabric` +0.092 ns (bar -0.400) | `make ci` in a fresh clone of commit 5235011, whose stage inputs to placement are these runs' | met |
| Scan shift mode at 50 MHz | A: shift setup +0.534 ns at the slow corner; B: +0.715 ns; hold in both modes as in the row above | both, sign-off slack | met |
| Full scan, eight chains, each in one domain, equal within a domain (plan: five on `clk_video`, three on `clk_fabric`) | 14,498 of 14,498 functional flops on chains of 1,956 to 1,957 (video) and 1,572 (fabric), 1.245 longest to shortest; all eight chains shift; the 168 spare flops on no chain | both, own layout check and scan shift simulation | met |
| SRAM clock pins lead the registers by about 1.0 ns at the slow corner (plan) | A: 0.812 to 1.126 ns; B: 0.825 to 1.070 ns, checked against 0.8 to 1.2 ns | both, own clock-tree check | met |
| No control output unknown after reset (four-state simulation) | none unknown during or after both resets | both, own reset-state check | met |
| Idle link's builder behind clock gates | 385 gates, a link gate per builder | synthesis | met |
| Video in to out constant, at most 6 cycles, equal on all links | 6 cycles on all four links, 3G and 1.5G | both, own netlist simulation; bench workload | met |
| Ingress one beat per fabric cycle, a video word per cycle | 1000 per mille accepted, 1000 per mille passed | both, sign-off bench and goals | met |
| 64 channels, 8 flows | 64 channels, 8 flows | both, sign-off bench and goals | met |
| Port budgets (west 2.7, east 3.4, north 3.6, south 2.8 ns) | port registers within 0.495 ns (A) and 0.395 ns (B) of the mean arrival at the slow corner (bar 0.5) | both, sign-off clocks and slack | met |
| Rectangle 1.3 to 1 | 2,707.68 x 2,082.78 um, 1.300; die area 5.640 mm2, sized for the release 2.0 cells (design review row 45) | release_2_0_close_a, own layout check, sign-off goals | met |
| 50% utilization on the final database | A: 50.13% with the spares (cells 1.797 mm2 and macros 0.938 mm2 over a core of 5.455 mm2), checked as 49.5 to 50.5% | release_2_0_close_a, own layout check | met |
| Signals on Metal1 to Metal5, no TopMetal2 | no wire above Metal5, 0 TopMetal2 shapes in the GDS | both, sign-off routing, own TopMetal2 check | met |
| Static IR drop within 3% per rail | A: at most 0.136% (1.63 mV) at 98.0 mW; B: at most 0.085% (1.02 mV) at 95.6 mW (typical corner, workload) | both, sign-off ir and power | met |
| Routing, antennas | 0 opens, 0 shorts, 0 rule violations; sign-off antenna check clean | both, sign-off routing and antenna | met |
| Stricter antenna deck (`signoff help closing`; a ratio up to 220 may stand against 200) | no marker over 220; A: 8 markers at 220 or below; B: no marker | both, own antenna check | met, markers under 220 not traced |
| Slew, capacitance, fanout | no pin over a limit; every port buffered | both, sign-off electrical | met |
| Clock slew 150 ps at the typical corner (sign-off bar) | A: at most 128.6 ps; B: at most 134.8 ps | both, sign-off clocks | met |
| DRC and LVS with the kit's decks | DRC: the kit's main rule sets found no marker; extra rule sets and density rules not run (see Open items); LVS clean (SRAMs as black boxes) | both, sign-off drc and lvs | met for the main rules; extra sets open |
| Bench, coverage, mutants | the twelve runs pass; 99.3% of lines and 98.6% of branches; mutants 28 of 30 in the main draw and 16 of 20 in control logic (six survivors, each explained in the verification note) | both, sign-off bench, coverage and mutants | met |
| Gate-level simulation | the bench passes on the synthesized and the final netlist | both, sign-off gatesim | met |
| Equivalence, structure, crossings | final netlist equal to the synthesized one; structure and crossings clean | both, sign-off equiv, structure, crossings | met |
| Final netlist against the RTL | B: 32 of 47,387 compare points rest on 20,000 random cycles, the rest proved. A: the check reports `s_axil_wready` and 2,152 registers as differing, a fault of the command that stays listed (see Open items); `make check-rtl-lockstep` passed in its place | both, sign-off rtl; A's own lockstep check | B met; A open |
| About 32,000 cells (estimate) | 60,580 cells synthesized without ABC buffers; the plan's size is corrected to that count, with a table per unit and the reasons (see the plan, Size) | synthesis | corrected in the plan |
| Revision B: 5% shorter, utilization at most 56%, three edges' pins as in A | 2,707.68 x 1,976.94 um (94.9% of A's height, die area 5.353 mm2); 52.59% (cells 1.782 mm2 and macros 0.938 mm2 over 5.172 mm2); north, west and east pins at A's distances from the north-west corner, south pins in A's order; every shape of B inside its die, so nothing in the strip (see the integration notes); netlist logic as A's scan netlist, spares included (sign-off frozen) | release_2_0_close_b, sign-off placement, frozen and goals, own layout and outline checks | met |
| Spare cells in the base layers (plan: cluster of 20 cells, grid of about 250 um, every logic cell within 250 um of a spare flop) | 84 clusters (1,680 cells, 0.45% of A's core) in both revisions, each with the plan's cells, outputs open, inputs tied, one flop on each clock's tree; farthest logic cell 223.6 um (A) and 222.6 um (B) from a spare flop | both, own spare check; B's frozen check | met |
| Each clock pin drives one buffer: at most 0.025 pF on the pin's net at maximum RC, at most 0.1 ns of slew at the pin from `sg13g2_buf_4`, slow corner | A: 0.0101 pF and 0.043 ns (`clk_video`), 0.0103 pF and 0.043 ns (`clk_fabric`); B: 0.0100 pF and 0.042 ns, 0.0117 pF and 0.045 ns | both, own clock pin check on the views | met |

## Release 2.0

Release 2.0 changes the RTL, the testbench, the interface note and the
outline. The RTL carries the RATE word of release 1.2 and mends the faults
of design review rows 30 to 44 and 47, each with a bench phase that failed
on the RTL before its mend (record `runs/rtl_mends.rst`). The reset
crossings, whose races zero-delay simulation cannot show, have an own
check, `make check-reset-domains`, which fails on release 1.2's resets. The
outline is sized for the release 2.0 cells (design review row 45), and the
spare grid is cut from its core (row 46, 84 clusters).

Runs `release_2_0_close_a` and `release_2_0_close_b` (record
`runs/release_2_0_close.rst`) laid out both revisions from this RTL and
grid. Synthesis gives 60,580 logic cells and 14,498 flops. Global route
after repair met setup by +0.035 ns (A) and +0.012 ns (B) with no overflow,
and the ECO closed the routed databases to setup +0.045 ns and hold
+0.051 ns (A, round 3) and +0.022 ns and +0.049 ns (B, round 2), with no
net over a limit.

| Run | Setup, hold (ns) | Utilization | Sign-off | Own checks |
|---|---|---|---|---|
| `release_2_0_close_a` | +0.045, +0.051 | 50.13% | SIGNOFF OPEN, `rtl` on its `tool:` row | all passed |
| `release_2_0_close_b` | +0.022, +0.044 | 52.59% | SIGNOFF PASS | all passed |

`make bench` (16 of 16 sign-off bench items) and `make bench-depths`
(depths 2 and 3) pass on the present sources.

The release 1.2 metal-only change is not part of the build or CI. Its
scripts and patches (`eco/`, `flow/scripts/eco_*`, `scripts/eco_paths.tcl`,
`scripts/eco_picture.tcl`, the comparisons in `scripts/checks/` and their
damaged inputs in `tests/cases/`) stay in the tree and run at commit
326a7ba.

## Earlier releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.2 | ce396c6 (A), bdd40e1 (B) | RATE 0x211 in every audio control packet, made in metal on release 1.1's databases (plan, Metal-only change); SIGNOFF PASS in both revisions, also with `--release` | `runs/release_1_2.rst` |
| 1.1 | 8ae89ff | Spare clusters and clock entry buffers in both revisions; SIGNOFF PASS in both, also with `--release` | `runs/release_1_1.rst` |
| 1.0 | d40b855 | First sign-off of both revisions at the 50% outline; SIGNOFF PASS in both, also with `--release` | `runs/release_1_0.rst` |

The patch nets of release 1.2 are drawn in `doc/images/routed_eco_a.png`
and `routed_eco_b.png` (`make eco-picture` at commit 326a7ba).

## Open items

`signoff/pending` lists every open target with its figure.

- Sign-off's `rtl` check fails on revision A's final netlist (`s_axil_wready`,
  2,152 registers and 256 SRAM inputs reported as differing) and passes on
  B's, which carries the same logic (record `runs/release_2_0_close.rst`,
  Sign-off). It failed release 1.1's RTL and netlist in the same way,
  which it passed at release 1.1 (run record Release 2.0 layout runs, The
  rtl check). We take the failure to be the command's and list it as a
  `tool:` row for A in `signoff/pending`. `make check-rtl-lockstep` stands
  in for it and passed on both revisions. Verilator runs the RTL with
  the bench's SDI and PTP sources and random register and stream traffic,
  Icarus plays the same inputs into the final netlist, and every output but
  `scan_out` is compared on every clock edge after reset. It fails on a
  netlist with one output buffer moved. It is a simulation, not a proof,
  and covers far less than the check it stands in for: one reset, one flow
  format, progressive lines, about 140 us. Its video clock runs at 6.8 ns
  rather than 6.734 ns, because the netlist's flops switch 0.1 ns after the
  edge and the RTL's at once, so a crossing that samples near the other
  clock's edge can take its value a cycle apart in the two runs. At 6.734
  ns one run read the CLK word of a data packet one higher in the netlist
  than in the RTL on links 0 to 2, where the two clocks' edges came within
  0.1 ns of each other. That was not traced to the netlist signals.
- Routed setup reads far under the global-route figure (-0.554 ns against
  +0.035 ns in revision A), from long nets such as the jitter buffer's read
  data. The platform's Metal5 capacitance is half the extracted value, so
  global route estimates nets over 500 um about 30% light, and the slow
  corner adds 12% at sign-off (record `runs/release_2_0_close.rst`, Global
  route against extraction). The ECO mends it on the routed database. The
  flow's layer values were not changed, since that would change every
  stage from placement.
- The ECO moves a late SRAM clock pin up the tree onto a trunk net, which
  delays that trunk's subtree. It does so on the routed database only, and
  later rounds repair the data paths against the measured clock. Revision
  A's bank 6 ends at a lead of 0.812 ns against the window's 0.8 ns.
- Several bench phases aim at a one-cycle window through searches or fixed
  leads measured on the present RTL (the disables and map writes on
  `link_enable`, the packet-boundary steps on `ptp_step`, whose 400 ns lead
  clears the step hold-back by about three `clk_fabric` cycles). A change
  of latency could let them pass without testing their case.
- A tick that reaches a builder while its input sends no word or has lost
  its lock drops every set still due with its own (interface note,
  Placement). Sets whose instant fell just before a stop are therefore
  counted in LINK_MISSED rather than sent after it, and the judgement is
  taken up to 16 `clk_video` cycles after the instant.
- The builder has registers on both its gated and its ungated clock, with
  paths between them. Their timing is judged only by a layout run.
- DRC's extra rule sets and the kit's density rules are not part of the
  sign-off runs. `signoff/margam_a.toml` and `margam_b.toml` set `[decks]
  extra_rules = false`, which the sign-off command allows above 10,000
  cells and which its `--release` applies too, and every run prints it as
  a note. The command runs each extra set as one flat KLayout job of
  several hours (set 4, latch-up, more than six on an earlier GDS).
  `make drc-extra` runs them on their own. On release 1.2's GDS of
  revision B every extra set ended with 0 markers, and on A's sets 1, 2, 3
  and 5 did, while sets 0 and 4 were not finished (`runs/release_1_2.rst`).
  They have not been run on a release 2.0 GDS. The density rules were not
  run.
- Release 1.2's revision B meets setup at sign-off by +0.0146 ns, and its
  worst clock slew, in both revisions, is at a spare flop's clock pin (118.2
  and 120.8 ps against 150 ps). Neither was traced further.
- The stricter antenna deck marks two gates in release 1.2's revision A at
  200.1, at (1,590.7, 65 to 66) um, under the 220 that may stand. They were
  not traced.
- OpenROAD's hold repair at global route can put a delay cell on a path and
  take it out again on every pass (record `runs/grt_hold_trace.rst`: a scan
  path of revision B whose capture clock crosses bank 7 behind a clock
  gate, -0.363 ns of hold after repair in release 1.0). The ECO mends such
  a path. A fallback in `global_route_repair.tcl` that mended it on a
  rebuild of that stage is not in the flow. Our global-route summary lines
  print hold at the fast corner only.
- Six mutants survive on the release 2.0 sources, each explained in the
  verification note.
- The twelve bench runs take 54 to 57 s together, over the 40 s that the
  sign-off command advises, so its gate simulation and mutant checks run
  longer than they would.
- The scoreboard keeps one sample for each buffer channel and timestamp. A
  frame that rewrites a sample with other data close to its instant may find
  the old one already fetched and played, which the scoreboard reports as an
  error, so no run does that. The window-edge frames of `packet_faults` go to
  a channel whose earlier writes carried the same data.
- Release 1.2's patch was routed among held wiring that the router treats as
  special nets, and a router violation between a branch and its own net is
  not counted, since the splice joins them. A real same-net fault at such a
  join is left to sign-off's DRC and routing checks, which passed on both
  release 1.2 databases. The decode's four input nets were found by
  simulating release 1.1's netlist with random values, not proved, and
  sign-off's equivalence check proved revision A's patched netlist equal to
  the patched RTL.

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

`make ci` aims at 20 minutes. CI's run of commit 43d30c2 passed in 1,486
s. The flow through placement is the longest step, most of it
timing-driven global placement at 8 threads, and the sign-off lock,
design, bench, coverage and mutant checks run beside it.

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
| `make ci` | The test command. `signoff` on the lock, design, bench, mutants and coverage, beside the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan check and the placed-timing check. About 25 minutes (see CI time) |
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
