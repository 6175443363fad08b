# Margam-AEMB

Margam-AEMB takes up to eight ST 2110-30 (level C) and ST 2110-31 audio flows
from a 64-bit AXI4-Stream port, places their samples in a jitter buffer by RTP
timestamp against PTP time, and embeds 64 channels as SMPTE ST 299-1 audio
data and control packets into the C-stream HANC of four 3G-SDI links. It is
one flat block, `margam_aemb`, on IHP SG13G2, with ten kit SRAMs (a packet
FIFO of two 256x32 two-port macros and a jitter buffer of eight 256x64
single-port banks), timed at 148.5 MHz on `clk_video` and 125 MHz on
`clk_fabric`. Revision A has the full outline. Revision B is revision A's
scan netlist placed and routed again in an outline 5% shorter.

![Routed layout of revision A, run revision_a_clean](doc/images/routed.png)

The RTL is frozen (see the plan, RTL freeze). Revision A has been built by
`make signoff` from a fresh clone to GDS, views and the whole of its sign-off
run. It is **not signed off**: the misses are listed in `signoff/pending` and
below. Revision B is routed to GDS from revision A's scan netlist, with its
pins on three edges where A has them, and has had every sign-off check but
DRC and the RTL-only ones. It is not signed off either.

## Targets and results

Revision A's figures come from run `revision_a_clean`
(`runs/revision_a_clean.rst`): `make signoff SIGNOFF_ARGS=--record` in a
fresh clone with an empty work area, with the whole of
`signoff run signoff/margam_a.toml` and the own checks. Revision B's come
from run `revision_b_clean` (`runs/revision_b_clean.rst`), made in the same
clone. Both used the RTL and scripts of commit 75f4e87.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| `clk_video` 148.5 MHz and `clk_fabric` 125 MHz, slow corner, 5% OCV, 200 and 240 ps uncertainty | setup +0.044 ns, functional mode, slow corner | revision_a_clean, sign-off slack | met |
| Hold 50 ps uncertainty, slow and fast corners | +0.0385 ns in both modes at the fast corner | revision_a_clean, sign-off slack | met |
| Placed timing within 5% of the period, slow corner, ideal clocks | `clk_video` -0.050 ns (bar -0.337), `clk_fabric` +0.060 ns (bar -0.400) | revision_a_clean, `make placed-timing` | met |
| Scan shift mode at 50 MHz | shift setup +0.750 ns slow, hold +0.0385 ns fast | revision_a_clean, sign-off slack | met |
| Full scan, eight chains, each in one domain, balanced within 10% | 13,939 of 13,939 flops on chains of 1,850 to 1,851 (video) and 1,562 (fabric), 1.185; all eight chains shift | revision_a_clean, own scan shift simulation | open (balance) |
| SRAM clock pins lead the registers by about 1.0 ns at the slow corner (plan) | 0.871 to 1.161 ns on the twelve SRAM clock pins, checked against 0.8 to 1.2 ns | revision_a_clean, own clock-tree check | met |
| No control output unknown after reset (four-state simulation) | none unknown during or after both resets | revision_a_clean, own reset-state check | met |
| Idle link's builder behind clock gates | 366 gates, a link gate per builder | revision_a_clean, synthesis | met |
| Video in to out constant, at most 6 cycles, equal on all links | 6 cycles on all four links, 3G and 1.5G | revision_a_clean, own netlist simulation; bench workload | met |
| Ingress one beat per fabric cycle, a video word per cycle | 1000 per mille accepted, 1000 per mille passed | sign-off bench | met |
| 64 channels, 8 flows | 64 channels, 8 flows | sign-off bench | met |
| Port budgets (west 2.7, east 3.4, north 3.6, south 2.8 ns) | port registers within sign-off's bar of the mean arrival at every corner | revision_a_clean, sign-off clocks and slack | met |
| Rectangle 1.3 to 1 | 2,688.00 x 2,067.66 um, 1.300 | revision_a_clean, own layout check | met |
| 50% utilization on the final database | 49.2% (cells 1.708 mm2 and macros 0.938 mm2 over a core of 5.374 mm2), checked as at most 50% | revision_a_clean, own layout check | met |
| Signals on Metal1 to Metal5, no TopMetal2 | no wire above Metal5, 0 TopMetal2 shapes in the GDS | revision_a_clean, sign-off routing, own TopMetal2 check | met |
| Static IR drop within 3% per rail | 0.09% on VDD (1.06 mV) and 0.07% on VSS (0.82 mV) at 90.7 mW (typical corner, workload; sum of sign-off's per-instance power) | revision_a_clean, sign-off ir | met |
| Routing, antennas | 0 opens, 0 shorts, 0 rule violations, antenna clean | revision_a_clean, sign-off routing and antenna | met |
| Slew, capacitance, fanout | no pin over a limit; every port buffered | revision_a_clean, sign-off electrical | met |
| Clock slew 150 ps at the typical corner (sign-off bar) | one of 13,939 register clock pins at 162.7 ps | revision_a_clean, sign-off clocks | open |
| DRC and LVS with the kit's decks | DRC: the kit's main rules and four of its six extra rule sets found no marker; the two other extra sets had not finished when these results were committed; LVS clean (SRAMs as black boxes) | revision_a_clean, sign-off drc and lvs | open (DRC) |
| Bench, coverage, mutants | bench, coverage and mutants passed (the twelve runs; at least 90% of lines and branches; 7 mutants survive across both draws) | revision_a_clean, sign-off bench, coverage and mutants | met |
| Gate-level simulation | the bench passes on the synthesized and the final netlist | revision_a_clean, sign-off gatesim | met |
| Equivalence, structure, crossings | final netlist equal to the synthesized one; structure and crossings clean | revision_a_clean, sign-off equiv, structure, crossings | met |
| Final netlist against the RTL | 8 of 14,286 registers differ (`u_parser.fifo_data[56]` to `[63]`); macro inputs, outputs, clocks and resets proved | revision_a_clean, sign-off rtl | open |
| About 32,000 cells | 58,867 cells synthesized (without ABC buffers), under the locked 64,000 | revision_a_clean, synthesis, sign-off size | see the plan, RTL freeze |
| Revision B: 5% shorter, utilization at most 56%, three edges' pins as in A | 2,688.00 x 1,961.82 um (94.9% of A's height), 51.7%; north, west and east pins at A's distances from the north-west corner, south pins in A's order; netlist logic as A's scan netlist (sign-off frozen) | revision_b_clean, own layout check, sign-off frozen | met |
| Revision B timing and layout | setup +0.011 ns, hold +0.045 ns, clock slew 149.5 ps, no pin over a limit, 0 router violations, LVS clean, 88.3 mW, 0.074% drop | revision_b_clean, sign-off timing and layout groups | met |

## Open items

Every open item stands in `signoff/pending` with its figure.

- Sign-off's `rtl` check fails on 8 of 14,286 registers,
  `u_parser.fifo_data[56]` to `[63]` (the first byte lane of the parser's
  FIFO word), which it finds no partner for in the RTL. The cause was not
  found. Equivalence of the final and the synthesized netlist and the bench
  on the final netlist pass. The 77 registers and 104 macro inputs that
  failed in run `revision_a_signoff` were a naming matter of synthesis,
  which is fixed.
- One register clock pin, `u_jitter_buffer.bank_capture[1][56]`, has
  162.7 ps of slew at the typical corner against sign-off's 150 ps. The
  ECO buffers register clock pins over 0.2 ns at the slow corner, and this
  one was under that.
- DRC has no complete result. In run `revision_a_clean` the kit's main
  rules (front end, back end, wells) and the extra rule sets 1, 2, 3 and 5
  found no marker. The extra sets 0 and 4 run one thread each and had not
  finished after about three hours, when these results were committed
  (sign-off allows nine hours with `patience = 3`). The `record` check
  needs the run to end, so `runs/signoff.csv` has no row yet.
- A stricter copy of the kit's antenna deck, which counts no driver that
  only a higher metal joins, marks 4 gates on 2 nets of revision A
  (`Ant.b`, with Metal4 ratios of 153 and 173 in the markers). Sign-off's antenna
  check, by the technology LEF's rules, passes. The copy is not part of the
  repository and the nets were not traced.
- Scan chain balance: the flop counts of the two domains (9,253 and 4,686)
  allow no split into eight single-domain chains within 10% (1.185).
- The requirements estimate about 32,000 cells and the locked limit allows
  64,000. Synthesis gives 58,867 without ABC buffers (see the plan, RTL
  freeze).
- Revision B has had neither DRC nor the bench, coverage and mutants checks
  (which read only the RTL and are revision A's). Its rtl check fails on
  the same 8 registers as A's; equiv, frozen and gate-level simulation pass.
- Weaknesses of the ECO script: on a tie in setup it keeps the earlier round
  even where a later one has better hold (run `revision_a_clean` kept round
  1 at +0.038 ns of hold over round 2 at +0.050 ns); its clock-slew trigger
  is a fixed 0.2 ns at the slow corner, not sign-off's typical-corner bar;
  and the scan-port buffer code is duplicated between `scan_stitch.tcl` and
  `eco.tcl`.
- Seven mutants survive, each explained in the verification note.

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
| `make ci` | The test command. `signoff` on the lock, design, bench, mutants and coverage, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan check and the placed-timing check |
| `make bench` | The twelve bench runs on the RTL |
| `make final` | Revision A from synthesis to GDS, each stage redone only when the content of its inputs changes |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin list |
| `make signoff` | Everything to the views, then `signoff run` and the project's own checks; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `make REVISION=b ...` | The same for revision B, which first builds revision A through placement for its scan netlist |

`build/` holds every result and is never committed.
