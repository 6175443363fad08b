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

![Routed layout of revision A, run eco_rounds](doc/images/routed.png)

The RTL is frozen (see the plan, RTL freeze). Revision A is routed to GDS
and has had a full sign-off run, but it is **not signed off**: the misses
are listed in `signoff/pending` and below. Revision B is routed to GDS from
revision A's scan netlist, with its pins on three edges where A has them,
and has had part of a sign-off run. It is not signed off either.

## Targets and results

Revision A's figures come from two runs. `revision_a_signoff`
(`runs/revision_a_signoff.rst`) is `make signoff` from an empty work area,
with the whole of `signoff run signoff/margam_a.toml` and the own checks.
`eco_rounds` (`runs/eco_rounds.rst`) is the ECO stage of the current script
run again on a copy of that routed database, with the timing and layout
groups of sign-off on its result. Revision B's figures come from
`revision_b_refit` (`runs/revision_b_refit.rst`). Every figure was made with
the RTL and scripts of commit cc02253, except that `revision_a_signoff` used
the one-round ECO script that its record describes.

| Target (requirements) | Measured | Run | Status |
|---|---|---|---|
| `clk_video` 148.5 MHz and `clk_fabric` 125 MHz, slow corner, 5% OCV, 200 and 240 ps uncertainty | setup -0.027 ns on one endpoint (`u_unpacker.flow_newest[44]` to `u_jitter_buffer.stage2_fresh[0][0]`), functional mode, slow corner; every other endpoint met | eco_rounds, sign-off slack | open |
| Hold 50 ps uncertainty, slow and fast corners | met in both modes at every corner, +0.050 ns in the functional mode at the fast corner by the ECO's extraction (scan inputs through delay cells) | eco_rounds, sign-off slack | met |
| Placed timing within 5% of the period, slow corner, ideal clocks | `clk_video` -0.003 ns (bar -0.337), `clk_fabric` +0.195 ns (bar -0.400) | revision_a_signoff, `make placed-timing` | met |
| Scan shift mode at 50 MHz | shift setup +0.494 ns slow | revision_a_signoff, sign-off slack | met |
| Full scan, eight chains, each in one domain, balanced within 10% | 13,907 of 13,907 flops on chains of 1,844 to 1,845 (video) and 1,562 (fabric), 1.181; all eight chains shift | eco_rounds, own scan shift simulation | open (balance) |
| SRAM clock pins lead the registers by about 1.0 ns at the slow corner (plan) | 0.82 to 1.27 ns on the twelve SRAM clock pins, three packet-FIFO pins over 1.2 ns | eco_rounds, own clock-tree check | open |
| No control output unknown after reset (four-state simulation) | none unknown during or after both resets | eco_rounds, own reset-state check | met |
| Idle link's builder behind clock gates | 366 gates, a link gate per builder | revision_a_signoff, synthesis | met |
| Video in to out constant, at most 6 cycles, equal on all links | 6 cycles on all four links, 3G and 1.5G | eco_rounds, own netlist simulation; bench workload | met |
| Ingress one beat per fabric cycle, a video word per cycle | 1000 per mille accepted, 1000 per mille passed | sign-off bench | met |
| 64 channels, 8 flows | 64 channels, 8 flows | sign-off bench | met |
| Port budgets (west 2.7, east 3.4, north 3.6, south 2.8 ns) | port registers within sign-off's bar of the mean arrival at every corner | eco_rounds, sign-off clocks and slack | met |
| Rectangle 1.3 to 1 | 2,688.00 x 2,067.66 um, 1.300 | eco_rounds, own layout check | met |
| 50% utilization on the final database | 48.4% (cells 1.665 mm2 and macros 0.938 mm2 over a core of 5.374 mm2), checked as at most 50% | eco_rounds, own layout check | met |
| Signals on Metal1 to Metal5, no TopMetal2 | no wire above Metal5, 0 TopMetal2 shapes in the GDS | eco_rounds, sign-off routing, own TopMetal2 check | met |
| Static IR drop within 3% per rail | 0.10% on VDD (1.23 mV) and 0.05% on VSS (0.60 mV) at 88.5 mW (typical corner, workload) | revision_a_signoff, sign-off ir | met |
| Routing, antennas | 0 opens, 0 shorts, 0 rule violations, antenna clean | revision_a_signoff and eco_rounds, sign-off routing and antenna | met |
| Slew, capacitance, fanout | no pin over a limit; every port buffered | eco_rounds, sign-off electrical | met |
| Clock slew 150 ps at the typical corner (sign-off bar) | no clock pin over 150 ps | eco_rounds, sign-off clocks | met |
| DRC and LVS with the kit's decks | DRC: no result, the kit deck had not finished after 180 minutes; LVS clean (SRAMs as black boxes) | revision_a_signoff, sign-off drc and lvs | open (DRC) |
| Bench, coverage, mutants | 12 of 12 runs pass (18.1 s); coverage passed (at least 90% of lines and branches); 27 of 30 and 16 of 20 mutants caught | revision_a_signoff, sign-off bench, coverage and mutants | met |
| Gate-level simulation | the bench passes on the synthesized and the final netlist | revision_a_signoff, sign-off gatesim | met |
| Equivalence, structure, crossings | final netlist equal to the synthesized one; structure and crossings clean | revision_a_signoff, sign-off equiv, structure, crossings | met |
| Final netlist against the RTL | 77 of 14,254 registers and 104 macro inputs differ by name pairing | revision_a_signoff, sign-off rtl | open |
| About 32,000 cells | 56,192 cells synthesized (without ABC buffers), under the locked 64,000 | revision_a_signoff, synthesis, sign-off size | see the plan, RTL freeze |
| Revision B: 5% shorter, utilization at most 56%, three edges' pins as in A | 2,688.00 x 1,961.82 um (94.9% of A's height), 50.9%; north, west and east pins at A's distances from the north-west corner, south pins in A's order; netlist logic as A's scan netlist (sign-off frozen) | revision_b_refit, own layout check, sign-off frozen | met |
| Revision B timing | setup -0.075 ns on two endpoints; hold, clocks and port budgets met; one SRAM output over its capacitance limit | revision_b_refit, sign-off timing groups | open |

## Open items

Every open item stands in `signoff/pending` with its figure.

- Setup misses by 0.027 ns on one endpoint, from `u_unpacker.flow_newest[44]`
  to `u_jitter_buffer.stage2_fresh[0][0]`. Two single-size cells drive 230
  um and 120 um of wire there, and the ECO's timing repair fails to buffer
  them. Three ECO rounds read -0.050, -0.056 and -0.027 ns. A buffer at
  each such driver is the next fix (`runs/eco_rounds.rst`).
- Sign-off's `rtl` check fails on 77 registers and 104 macro inputs of
  the jitter buffer. Synthesis names the 64 bits of `bank_address` (eight
  banks of 8 bits) as two rows of 32, so the check pairs the netlist's
  `bank_address[1][k]` with bank 1 of the RTL. Equivalence of the final and
  the synthesized netlist and the bench on the final netlist both pass.
  Keeping register names through synthesis changes the netlist and needs a
  full run.
- Scan chain balance: the flop counts of the two domains (9,221 and 4,686)
  allow no split into eight single-domain chains within 10% (1.181).
- The three packet-FIFO clock pins lead by 1.216 to 1.272 ns with the final
  parasitics, against the window of 0.8 to 1.2 ns. The tree script sets the
  lead with placement estimates.
- DRC has no result. KLayout had not finished the kit deck on the database
  of `revision_a_signoff` after 180 minutes, while two ECO runs and three
  other sign-off runs shared the machine, and sign-off counts the time-out
  as a failure. The configurations now set `patience = 3`. The `record`
  check also fails until a full run with `--record` writes
  `runs/signoff.csv`.
- The requirements estimate about 32,000 cells and the locked limit allows
  64,000. Synthesis gives 56,192 without ABC buffers (see the plan, RTL
  freeze).
- The database of `eco_rounds` has had only the timing and layout groups of
  sign-off and the own checks. DRC, LVS, gate-level simulation,
  equivalence, power and IR drop were run on the database of
  `revision_a_signoff`, which the ECO rounds changed in 110 cells.
- Revision B misses setup by 0.075 ns on two endpoints inside builder 0,
  and `u_jitter_buffer.u_bank7.u_macro/A_DOUT[26]` drives 76.6 fF against
  the macro's 64 fF. Its ECO kept its last round (-0.075 ns) rather than its
  second (-0.009 ns), and placed the buffer for the SRAM output at the macro's
  corner. Revision B has had sign-off's timing and layout groups, frozen,
  equiv, structure, crossings, grid, macros, LVS, power and IR drop (0.06%
  per rail), which pass but for the two misses above, and the own checks,
  which pass but for the SRAM lead. DRC, gate-level simulation and the rtl
  check were not run on it, and its views were not written.
- Seven mutants survive, each explained in the verification note.
- CI takes about an hour (mutants and coverage beside the flow through
  placement), against the aim of 20 minutes.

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
| `make signoff` | Everything to the views, then `signoff run` and the project's own checks |
| `make REVISION=b ...` | The same for revision B, which first builds revision A through placement for its scan netlist |

`build/` holds every result and is never committed.
