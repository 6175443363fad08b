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

![Routed layout of revision A, run revision_a_full](doc/images/routed.png)

The RTL is frozen (see the plan, RTL freeze), with one change after the
freeze that sign-off's rtl check called for. Revision A has been built by
`make signoff` from a fresh clone to GDS, views and the whole of its sign-off
run, which ended in **SIGNOFF PASS** (run `revision_a_full`). That pass ran
the kit's main DRC rule sets and not its six extra ones, which the sign-off
configuration leaves out as the release bars do above 10,000 cells (see
Open items). Two targets of the requirements that the sign-off command
does not judge stay open in `signoff/pending`: scan chain balance and the
cell estimate. Revision B, built from the same run's scan netlist in the
shorter outline, also ended in SIGNOFF PASS (run `revision_b_full`), with the
same DRC rule sets.

## Targets and results

Revision A's figures come from run `revision_a_full`
(`runs/revision_a_full.rst`): `make signoff SIGNOFF_ARGS=--record` in a
fresh clone with an empty work area, on commit a551719, with the whole of
`signoff run signoff/margam_a.toml` and the own checks. Its sign-off figures
are in `runs/signoff.csv`, which that command writes. Revision B's come from
run `revision_b_full` (`runs/revision_b_full.rst`), made in the same clone
after revision A's sign-off.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| `clk_video` 148.5 MHz and `clk_fabric` 125 MHz, slow corner, 5% OCV, 200 and 240 ps uncertainty | setup +0.063 ns, functional mode, slow corner | revision_a_full, sign-off slack | met |
| Hold 50 ps uncertainty, slow and fast corners | +0.051 ns in both modes at the fast corner | revision_a_full, sign-off slack | met |
| Placed timing within 5% of the period, slow corner, ideal clocks | `clk_video` +0.030 ns (bar -0.337), `clk_fabric` +0.060 ns (bar -0.400) | revision_a_full, `make placed-timing` | met |
| Scan shift mode at 50 MHz | shift setup +0.806 ns slow, hold +0.051 ns fast | revision_a_full, sign-off slack | met |
| Full scan, eight chains, each in one domain, balanced within 10% | 13,939 of 13,939 flops on chains of 1,850 to 1,851 (video) and 1,562 (fabric), 1.185; all eight chains shift | revision_a_full, own scan shift simulation | open (balance) |
| SRAM clock pins lead the registers by about 1.0 ns at the slow corner (plan) | 0.879 to 1.131 ns on the twelve SRAM clock pins, checked against 0.8 to 1.2 ns | revision_a_full, own clock-tree check | met |
| No control output unknown after reset (four-state simulation) | none unknown during or after both resets | revision_a_full, own reset-state check | met |
| Idle link's builder behind clock gates | 366 gates, a link gate per builder | revision_a_full, synthesis | met |
| Video in to out constant, at most 6 cycles, equal on all links | 6 cycles on all four links, 3G and 1.5G | revision_a_full, own netlist simulation; bench workload | met |
| Ingress one beat per fabric cycle, a video word per cycle | 1000 per mille accepted, 1000 per mille passed | revision_a_full, sign-off bench | met |
| 64 channels, 8 flows | 64 channels, 8 flows | revision_a_full, sign-off bench | met |
| Port budgets (west 2.7, east 3.4, north 3.6, south 2.8 ns) | port registers within 0.273 ns of the mean arrival at the slow corner (bar 0.5), at every corner within sign-off's bar | revision_a_full, sign-off clocks and slack | met |
| Rectangle 1.3 to 1 | 2,688.00 x 2,067.66 um, 1.300 | revision_a_full, own layout check | met |
| 50% utilization on the final database | 49.1% (cells 1.701 mm2 and macros 0.938 mm2 over a core of 5.374 mm2), checked as at most 50% | revision_a_full, own layout check | met |
| Signals on Metal1 to Metal5, no TopMetal2 | no wire above Metal5, 0 TopMetal2 shapes in the GDS | revision_a_full, sign-off routing, own TopMetal2 check | met |
| Static IR drop within 3% per rail | 0.064% on VDD (0.773 mV) and 0.061% on VSS (0.736 mV) at 91.1 mW (typical corner, workload) | revision_a_full, sign-off ir and power | met |
| Routing, antennas | 0 opens, 0 shorts, 0 rule violations, antenna clean | revision_a_full, sign-off routing and antenna | met |
| Slew, capacitance, fanout | no pin over a limit; every port buffered | revision_a_full, sign-off electrical | met |
| Clock slew 150 ps at the typical corner (sign-off bar) | at most 89.9 ps on 13,939 register clock pins | revision_a_full, sign-off clocks | met |
| DRC and LVS with the kit's decks | DRC: the kit's main rule sets (590 rules) found no marker; extra rule sets and density rules not run; LVS clean (SRAMs as black boxes) | revision_a_full, sign-off drc and lvs | met for the main rules; extra sets open |
| Bench, coverage, mutants | the twelve runs pass; 98.6% of lines and 97.2% of branches; mutants 90% of the main draw and 80% in control logic (7 survivors, each explained in the verification note) | revision_a_full, sign-off bench, coverage and mutants | met |
| Gate-level simulation | the bench passes on the synthesized and the final netlist | revision_a_full, sign-off gatesim | met |
| Equivalence, structure, crossings | final netlist equal to the synthesized one; structure and crossings clean | revision_a_full, sign-off equiv, structure, crossings | met |
| Final netlist against the RTL | 14,286 registers and all macro pins matched; 32 of 45,713 compare points rest on 20,000 random cycles, the rest proved | revision_a_full, sign-off rtl | met |
| About 32,000 cells | 58,190 cells synthesized (without ABC buffers), under the locked 64,000 | revision_a_full, synthesis, sign-off size | open (see the plan, RTL freeze) |
| Revision B: 5% shorter, utilization at most 56%, three edges' pins as in A | 2,688.00 x 1,961.82 um (94.9% of A's height), 51.6% (cells 1.688 mm2 and macros 0.938 mm2 over 5.094 mm2); north, west and east pins at A's distances from the north-west corner, south pins in A's order; netlist logic as A's scan netlist (sign-off frozen) | revision_b_full, sign-off placement and frozen, own layout check | met |
| Revision B timing and layout | setup +0.029 ns, hold +0.050 ns, shift setup +1.013 ns, clock slew at most 117.3 ps, no pin over a limit, 0 router violations, DRC main rule sets clean, LVS clean, 88.1 mW, drop 0.210% on VDD and 0.073% on VSS; SIGNOFF PASS | revision_b_full, sign-off | met |

## Open items

Every open target of the requirements stands in `signoff/pending` with its
figure.

- DRC's extra rule sets. `signoff/margam_a.toml` and `margam_b.toml` set
  `[decks] extra_rules = false`, which the sign-off command allows above
  10,000 cells and which its release bars apply too; every run prints it as
  a note. The reason is time: on run `revision_a_clean`'s GDS, extra sets
  1, 2, 3 and 5 ended clean in under 45 minutes each, while sets 0 (front-end
  extras) and 4 (latch-up) ran with one thread each for over three hours
  without finishing in the full run. In a DRC-only run of sign-off on the
  same GDS, set 0 then ended without a marker after 3 hours 24 minutes,
  and set 4 had not ended after about 6 hours, when these results were
  committed. `make drc-extra` runs the extra sets on their own; it was
  started once on run `revision_a_full`'s GDS to see it launch them, and
  stopped. No complete result of set 4 exists for any GDS of this design,
  none of the extra sets has run on the GDS of either revision's current
  run, and the kit's density rules were not run either.
- Scan chain balance: the flop counts of the two domains (9,253 and 4,686)
  allow no split into eight single-domain chains within 10% (1.185).
- The requirements estimate about 32,000 cells and the locked limit allows
  64,000. Synthesis gives 58,190 without ABC buffers (see the plan, RTL
  freeze).
- A stricter copy of the kit's antenna deck, which counts no driver that
  only a higher metal joins, marked nothing on the GDS of run
  `revision_a_full` (27 minutes). On that of run `revision_a_clean` it had
  marked 2 nets under `Ant.b`, with cumulative ratios of 250.8 and 200.9
  against 200, which were neither traced nor repaired. Sign-off's antenna
  check, by the technology LEF's rules, passed on both. The copy is not part
  of the repository and `make signoff` does not run it, so a later layout
  can break it unseen.
- The scan-port buffer code is duplicated between `scan_stitch.tcl` and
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
| `make drc-extra` | DRC with the kit's extra rule sets, which sign-off leaves out, on the current GDS; several hours |
| `make REVISION=b ...` | The same for revision B, which first builds revision A through placement for its scan netlist |

`build/` holds every result and is never committed.
