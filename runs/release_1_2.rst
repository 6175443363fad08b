Release 1.2
===========

Release 1.2 sends RATE 0x211 in word 7 of every audio control packet and
moves the checksum word by +0x110 (interface note, audio control packet),
made in metal alone on release 1.1's databases of both revisions (plan,
After release 1.1: a metal-only functional change). Revision A's runs were made
at commit ce396c6 and revision B's at commit bdd40e1, which fixes one own
check's path and changes no stage input (below). Runs ``release_1_2_a`` and ``release_1_2_b`` were made in a fresh
clone of that commit beside the project checkout, with 8 threads, revision
A on cores 7 to 14 and revision B on cores 0 to 6. The clone's work area
held release 1.1's flow work area (built from commit 8ae89ff) and nothing
of the ECO, the views or sign-off; ``make check-stages`` printed every
stage input of both revisions equal to it before anything ran.

Commands, in the clone (the release script)::

    make check-stages REVISION=a
    make check-stages REVISION=b
    make eco-views REVISION=b ECO_THREADS=8                            # cores 0-6, at once
    make signoff REVISION=a ECO_THREADS=8 SIGNOFF_ARGS=--record        # cores 7-14
    signoff run signoff/margam_a_eco.toml --release --out build/signoff/release_a_eco   # cores 0-6
    make signoff REVISION=b ECO_THREADS=8 SIGNOFF_ARGS=--record        # cores 7-14
    signoff run signoff/margam_b_eco.toml --release --out build/signoff/release_b_eco   # cores 0-6

A's ``make signoff`` started once the stopped eighth attempt's ``signoff
run`` on the same cores had printed its verdict (5 minutes after B's
``eco-views``). Each ``--release`` run starts once its revision's
``signoff run`` inside ``make signoff`` has printed its verdict, beside that
revision's own checks. Revision B's ``make signoff`` starts once A's
``make signoff`` and A's ``--release`` run have ended, so that the two
revisions' sign-off runs and strict antenna decks never run together. After
each revision's views, a second view build into another folder, the
comparison of the two manifests and ``make eco-paths``'s four sessions ran
on the free cores.

The working session that ran these ended while B's own checks and B's
``--release`` run were running, and stopped them. On the next day, in the
same clone and work area (``make check-stages`` again printed every stage
of both revisions equal), B's ``make signoff`` and ``--release`` run were
made again, then A's ``make signoff`` at bdd40e1 for a record that ends
with status 0 (the second script of the release)::

    make check-stages REVISION=a
    make check-stages REVISION=b
    make signoff REVISION=b ECO_THREADS=8 SIGNOFF_ARGS=--record        # cores 7-14
    signoff run signoff/margam_b_eco.toml --release --out build/signoff/release_b_eco   # cores 0-6
    make signoff REVISION=a ECO_THREADS=8 SIGNOFF_ARGS=--record        # cores 0-14

The first ``--release`` run of B on that day was started together with
B's ``make signoff``, not after its ``signoff run`` had printed a verdict,
so the two sign-off runs ran side by side; 24 minutes in, after its DRC
had passed and while the other run's DRC decks ran, the kernel's
out-of-memory killer ended the ``--release`` run's process (12.8 GB
resident, exit status 137), with ir, mutants, rtl, goals and record not
yet reported. B's
``make signoff`` went on. The ``--release`` run was started again once
B's ``signoff run`` had printed its verdict (09:31), beside B's own
checks, as in the release script.

Verdicts:

========== ============================================= ==========================================
Revision   ``make signoff SIGNOFF_ARGS=--record``        ``signoff run ... --release``
========== ============================================= ==========================================
A          SIGNOFF PASS margam_a_eco: 30 passed; own     SIGNOFF PASS margam_a_eco: 31 passed
           checks all passed but ``check-layout``,
           whose path fault is fixed in bdd40e1 (status
           2); ``check-layout`` then passed. Again at
           bdd40e1: SIGNOFF PASS, 30 passed; every own
           check passed; status 0 (1 h 10 min)
B          SIGNOFF PASS margam_b_eco: 30 passed; every   SIGNOFF PASS margam_b_eco: 31 passed
           own check passed; status 0 (rerun at
           bdd40e1, 1 h 6 min)
========== ============================================= ==========================================

How the runs reached the release commit
---------------------------------------

The release runs were started nine times. The first seven stopped in the
ECO layout stage, each on a fault that the next commit fixed; the table in
``runs/rate_eco_trial.rst`` (Release run attempts) and its section Branch
pins and later passes give them. The seventh, at commit efef0e0, routed A
clean in three passes, while B's branch of builder 1's ``word[8]`` kept one
Metal2 spacing violation; it was stopped, and commit dce44f4 holds a
register stack's top via again when its branch is routed again.

The eighth, at dce44f4, routed both revisions clean (A in three passes, B
in two) and wrote their views; the second view build of each gave equal
sums. A's ``signoff run`` then failed electrical: builder 0's
``word_step`` tap had its branch pin 603 um from the spares, on the only
kind of segment then ranked first (one joined to the flop's Q through its
own layer), and the flop's Q pin drove 311.8 fF at the slow corner against
its limit of 300 fF (0.2955 pF of it wire, by OpenSTA on the ECO views;
B's, with a branch of 509 um on a shorter net, 0.107 pF). Commit ce396c6
ranks the places within 200 um of the nearest first; A's pin is then 100.5
um from the spares, B's pins are unchanged. The ninth run, at ce396c6, is
the release run, in another fresh clone beside the project checkout, with
a fresh copy of release 1.1's flow work area. Every attempt
printed every stage input equal with ``make check-stages`` and passed
``check-base``.

Base equality
-------------

``make check-stages`` (content hashes of each stage's inputs, chained from
synthesis; the work area's hash files were written by the release 1.1
build)::

    A: synth 062f8bc9 floorplan 2db64034 place ce600445 cts dc1b6e2d
       grt 2995179b route f8483bb6 eco 190bc11a final d2d12793   all equal
    B: synth b57fa990 floorplan 0dc9d170 place 7eb62b35 cts c5a2aefe
       grt 819c3f1c route 9aae9689 eco a187991e final 4f8f507e   all equal

``check-base`` after each base's views were written (netlist, LEF,
Liberty, SDCs and pins equal to the byte, GDS and SPEF with their dates
masked)::

    PASS base: 10 views of build/views/a equal eco/release_1_1_a.manifest
    PASS base: 10 views of build/views/b equal eco/release_1_1_b.manifest

The base views' own check gave release 1.1's slacks to the picosecond (A:
func slow setup +0.0787 ns, fast hold +0.0499 ns; B: +0.0146 and +0.0500
ns).

ECO layout
----------

Both revisions take the same patch (``eco/rate_word.tcl``): 102 patch nets,
of which 42 lost a pin and their wiring, 20 keep theirs and get a branch,
and 16 register D pins move to the patch gates' outputs with their
release 1.1 via stacks. From the route logs (``build/eco_work/REV/route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Revision A
     - Revision B
   * - 1 (all patch nets; guides on Metal2 to Metal4)
     - 1 router violation (``_040072_``'s branch reached its pin from
       beside it); 6 nets over an antenna ratio once spliced: 4 on Metal3
       (guides lifted), ``_054711_`` (Metal3 and Metal4) and ``_090991_``
       (Metal4) routed again with Metal5 taken
     - 1 router violation (builder 1's ``word[8]`` branch beside
       ``word[9]``'s via); 2 nets over a ratio: ``rate_patch_3_word7``
       on Metal3 (lifted), ``rate_patch_2_word4`` on Metal4 (Metal5 taken)
   * - 2
     - ``_040072_``'s pin moved to its next place (196.1 um from the
       spares); ``_054711_`` over the ratio on Metal3 (lifted); 1 router
       violation: Metal2 spacing between ``rate_patch_3_step_n`` and
       ``rate_patch_3_index_7_n`` at two inputs of ``spare_7_3_nor1``
     - the stack's top via held again; 0 router violations, 0 nets over a
       ratio: clean
   * - 3
     - both nets routed again with wider guides: 0 router violations, 0
       nets over a ratio: clean
     -

Taps: 20 branch pins of 1.6 um in A; in B 19 of 1.6 um and one of 0.8 um
(``_090991_``, whose held wiring has no longer segment), every one on a
segment joined to its net's driver at or below the pin's layer. The stage
then spliced the 102 nets into the patched database and its antenna check
printed ``Patch nets checked for antenna rules: none breaks one`` (FLW-0986)
in both revisions.

Stage times from the files' write times (A on 8 cores beside B on 7):

====================================================== ============ ============
Step                                                   Revision A   Revision B
====================================================== ============ ============
Base views, ``check-base`` and the patch                3 min 24 s   3 min 21 s
Route, all passes, and the antenna checks between them 15 min 17 s  21 min 57 s
Splice, its antenna check, final report and GDS        4 min 24 s   4 min 17 s
Then up to the ECO views' manifest                     7 min 37 s   3 min 10 s
====================================================== ============ ============

A's last step also holds the resynthesis of the patched copy and a second
build of the base views, which ``eco-views`` makes again on its way. B's
route shared its 7 cores for 17 minutes with a ``--release`` run of the
stopped eighth attempt, which that attempt's script had started and which
was then stopped; its time is longer for that. B started 5 minutes before
A, whose cores were still held by the eighth attempt's ``signoff run``.

Sign-off
--------

Revision A's ``signoff run`` inside ``make signoff`` printed::

    SIGNOFF PASS margam_a_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Lock passed (the locked limits unchanged). The checks that passed: lock,
design, size, structure, equiv, crossings, bench, antenna, coverage,
gatesim, frozen, grid, placement, power, electrical, parasitics, slack,
corners, macros, exceptions, clocks, constrained, sdc, lvs, ir, drc,
routing, mutants, rtl and goals. The goals of the change: 16 control
packets compared (at least one per group, link and field:
``bench_control_checked_least`` = 1), cells added, removed, resized and
moved all 0, 102 nets routed again, which is the patch's own count
(``nets_rerouted_beyond_patch`` = 0). Frozen kept base layers, clock tree,
pins, outline and ports against the rebuilt release 1.1 database. Mutants
caught 27 of 30 (90%) and 16 of 20 in control logic (80%), with the seven
survivors that the verification note works through; coverage 98.6% of
lines and 97.2% of branches. Record wrote 21 figures to
``runs/signoff.csv`` (rows ``margam_a_eco``), which is committed from this
run.

Then A's own checks on the ECO database (``make signoff`` runs them after
the sign-off run) passed but one: scan shift (all 8 chains), reset state,
video latency (6 cycles on all links), TopMetal2, clock tree (SRAM clock
pins lead by 0.906 to 1.139 ns on ``clk_video`` and 0.908 to 1.041 ns on
``clk_fabric``), the strict antenna deck (no marker over 220 in 32 rules;
the 8 markers at 200.1 on the two gates at (1,590.7, 65 to 66) um that
release 1.1 had), outline, spares (79 clusters, 42 cells used by the ECO,
the rest held), clock pins (0.0101 and 0.0104 pF, 0.043 ns), and the mask
comparison (``PASS masks: 10 layers below Metal1 and markers equal by XOR,
793866 cell placements equal``; ``PASS wires: 85815 nets outside the patch,
clock nets included, keep their wiring``). ``check-layout`` failed: it held
the final pins to ``a_eco/2_floorplan.odb``, which the ECO variant does not
have (``FAIL pin_list: ... a_eco/2_floorplan.odb not read``), so ``make
signoff`` ended with status 2 after 1 hour 28 minutes. Commit bdd40e1 gives
the ECO's own checks the base's floorplan; with it, ``make check-layout`` on
A's ECO database in the release clone passed every item (pins where the
floorplan put them, 452 of them; south pin order; utilization 50.27%;
chains; supply pins). Commit bdd40e1 changes no stage input: in the release
clone at bdd40e1, ``make check-stages`` printed every stage equal and the
ECO layout stage's input hash equalled the one its results were built
with, in both revisions.

``signoff run signoff/margam_a_eco.toml --release --out
build/signoff/release_a_eco`` (28 minutes, beside the own checks)
printed::

    SIGNOFF PASS margam_a_eco: 31 passed; not applicable: rebuilt, levels, faults


Before and after, revision A (sign-off figures of runs ``release_1_1_a``
and ``release_1_2_a``):

============================================ ================= =================
Figure                                       Release 1.1       Release 1.2
============================================ ================= =================
Setup, functional, slow                      +0.0787 ns        +0.0786 ns
Hold, fast, functional and shift             +0.0499 ns        +0.0493 ns
Shift setup, slow                            +0.1564 ns        +0.1525 ns
Clock slew, typical (at most 150 ps)         117.3 ps          118.2 ps
Power, workload, typical                     94.41 mW          94.42 mW
Static drop                                  0.075% / 0.084%   0.084% (1.007 mV)
Wire length                                  5.877 m           5.895 m
Cells added, removed, moved                  (base)            0, 0, 0
Spare cells used                             0 of 1,580        42 of 1,580
============================================ ================= =================

The SRAM clock leads, from the own clock-tree check, are in the own-check
lines above. Release 1.2's static drop is sign-off's worst rail; release
1.1's record gave VDD and VSS apart. The wire added is 18.5 mm in all (the
patch's 102 nets against the wiring that 42 of them lost): Metal2 1.206 m,
Metal3 2.145 m, Metal4 1.223 m and Metal5 1.321 m in release 1.2.

Revision B's ``signoff run`` inside ``make signoff`` (commit bdd40e1; it
kept the ECO layout, whose input hash was unchanged, and built the base
and ECO views again) printed::

    SIGNOFF PASS margam_b_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The same 30 checks passed as in A, frozen among them (base layers, clock
tree, pins, outline and ports against the rebuilt release 1.1 database).
Goals: 16 control packets compared, at least one per group, link and
field; cells added, removed, resized and moved 0; 102 nets routed again,
none beyond the patch. Mutants 90% and 80%, coverage 98.6% and 97.2%.
Record wrote 21 figures to ``runs/signoff.csv`` (rows ``margam_b_eco``),
committed from this run. B's own checks and its ``--release`` run were
stopped with the working session (scan shift, reset state, video latency,
``check-layout`` with the fixed floorplan path and TopMetal2 had passed).

The rerun of B's ``make signoff`` on the next day (same clone and work
area, bdd40e1; the ECO layout kept again by its equal input hash, the base
and ECO views built again, ``check-base`` passed) printed the same
verdict, 30 passed, and record wrote the same 21 figures (the committed
``runs/signoff.csv`` was left unchanged by it). Its own checks all passed:
scan shift (all 8 chains), reset state, video latency (6 cycles on all
links), ``check-layout`` (452 pins where the floorplan put them, south pin
order as in A, north, west and east pins as in A, utilization 52.90%,
chains 1,562 to 1,851 flops, 13,939 functional scan flops stitched),
TopMetal2, clock tree (SRAM clock pins lead by 0.944 to 1.074 ns on
``clk_video`` and 0.860 to 0.969 ns on ``clk_fabric`` at the slow corner,
0.366 to 0.484 and 0.401 to 0.443 ns at the fast), the strict antenna deck
(``PASS antenna_strict: no marker over 220 in 31 rules, 0 markers at 220 or
below``, 20 minutes), outline, spares (79 clusters, 42 cells used by the
ECO, the rest held; farthest functional cell 246.5 um from a spare flop),
clock pins (0.0100 and 0.0103 pF, 0.042 and 0.043 ns), the mask comparison
(``PASS masks: 10 layers below Metal1 and markers equal by XOR, 718945 cell
placements equal``; ``PASS wires: 85434 nets outside the patch, clock nets
included, keep their wiring``; Metal1 to Metal5 and Via1 to Via4 differ)
and the patch check (``PASS patch: 40 spare cells named by
eco/rate_word.tcl, 120 pins, on the same functional nets in A and B``).
``make signoff`` ended with status 0 after 1 hour 6 minutes.

``signoff run signoff/margam_b_eco.toml --release --out
build/signoff/release_b_eco`` (29 minutes, beside the own checks)
printed::

    SIGNOFF PASS margam_b_eco: 31 passed; not applicable: rebuilt, levels, faults

Its record check compared 23 of 23 items with ``runs/signoff.csv``; DRC
noted that the kit's extra rules are left out of a release of over 10,000
cells.

Before and after, revision B (runs ``release_1_1_b`` and
``release_1_2_b``):

============================================ ================= =================
Figure                                       Release 1.1       Release 1.2
============================================ ================= =================
Setup, functional, slow                      +0.0146 ns        +0.0146 ns
Hold, fast, functional and shift             +0.0500 ns        +0.0501 ns
Shift setup, slow                            +1.6908 ns        +1.6884 ns
Clock slew, typical (at most 150 ps)         120.8 ps          120.8 ps
Power, workload, typical                     92.78 mW          92.79 mW
Static drop                                  0.083% / 0.077%   0.083% (0.995 mV)
Wire length                                  5.851 m           5.869 m
Utilization                                  52.90%            52.90%
============================================ ================= =================

Revision B's worst setup path (+0.0146 ns) is release 1.1's and lies
outside the patch; the patch's least setup slack in B is +0.4646 ns
(below).

New paths
---------

``make eco-paths``'s commands (run by the release script after each
revision's views, without make's rebuild of the base views) read the ECO
database with the ECO views' SDC and SPEF, one mode and corner a session,
and list the slack at every patch gate output (40) and moved register D pin
(16):

============ ========== ============ ========== ===========================
Revision     Mode       Corner       Whole      Patch (56 endpoints): least
                                     design     setup, least hold, ns
============ ========== ============ ========== ===========================
A            func       slow         +0.0786 /  +0.3841 (``spare_3_4_nor0``)
                                     +0.0826    / +1.1331
A            func       fast         +2.3813 /  +4.4899 / +0.3366
                                     +0.0493    (``spare_5_4_mux0``)
A            shift      slow         +0.1525 /  +13.6500 / +1.1331
                                     +0.0826
A            shift      fast         +4.5200 /  +17.7559 / +0.3366
                                     +0.0493
B            func       slow         +0.0146 /  +0.4646 (``spare_7_3_nand0``)
                                     +0.1394    / +1.1177
B            func       fast         +2.4396 /  +4.4838 / +0.3372
                                     +0.0501    (``spare_5_4_a21oi0``)
B            shift      slow         +1.6884 /  +13.7304 / +1.1177
                                     +0.1394
B            shift      fast         +4.7807 /  +17.7498 / +0.3372
                                     +0.0502
============ ========== ============ ========== ===========================

Every patch path meets setup by at least 0.38 ns and hold by at least 0.33
ns. Revision B's worst setup path (+0.0146 ns) is release 1.1's and does
not run through the patch. A's worst fast-corner hold fell from +0.0499 to
+0.0493 ns and B's rose from +0.0500 to +0.0501 ns: endpoints outside the
patch, moved by the new wires' coupling; which endpoint was not traced. The
farthest logic pin that a used spare serves is 611.9 um away in A (the
``word_step`` flop that ``spare_3_4_nand1`` decodes) and 514.0 um in B. Every path, per endpoint: the least setup slack at the slow corner and the
least hold slack at the fast corner over both modes, in ns (table written
by ``scripts/records/eco_paths_table.py`` from the release clone's
``build/eco_paths/`` logs, which fails if a log lists other than 56
paths, as it did on a log with one line taken out):

========================================== ======= ======= ======= =======
Endpoint (patch gate output or register D) A setup A hold  B setup B hold
========================================== ======= ======= ======= =======
spare_3_4_a21oi0/Y                         +0.9290 +0.7636 +0.6848 +0.6718
spare_3_4_inv0/Y                           +2.5940 +0.7636 +2.5702 +0.7822
spare_3_4_inv1/Y                           +1.4815 +0.6015 +1.9520 +0.5629
spare_3_4_nand1/Y                          +0.8293 +0.7108 +1.3456 +0.4527
spare_3_4_nor0/Y                           +0.3841 +0.9079 +0.4695 +0.6886
spare_3_4_xor0/X                           +0.9290 +0.5412 +0.7255 +0.5313
spare_4_2_a21oi0/Y                         +2.1610 +0.5507 +1.6620 +0.5896
spare_4_2_inv0/Y                           +2.8176 +0.7241 +2.1465 +0.7825
spare_4_2_inv1/Y                           +3.2937 +0.3997 +2.7198 +0.4235
spare_4_2_nand0/Y                          +1.6548 +0.4629 +1.6455 +0.4249
spare_4_2_nand1/Y                          +2.5749 +0.6203 +2.6188 +0.6389
spare_4_2_nor0/Y                           +2.2576 +0.3997 +1.9544 +0.4235
spare_4_2_nor1/Y                           +1.6548 +0.6203 +1.6455 +0.6384
spare_4_2_xor0/X                           +2.2504 +0.4517 +1.6620 +0.4810
spare_4_3_mux0/X                           +2.1610 +0.4629 +1.9569 +0.4249
spare_4_3_xor0/X                           +1.6548 +0.4958 +1.6455 +0.3975
spare_4_4_mux0/X                           +0.9417 +0.7042 +0.6848 +0.4527
spare_4_4_nand1/Y                          +0.3841 +0.9259 +0.4695 +0.9254
spare_4_4_nor0/Y                           +0.7540 +0.6015 +0.6893 +0.5629
spare_4_4_xor0/X                           +0.3841 +0.5404 +0.4695 +0.4598
spare_5_3_inv0/Y                           +1.7663 +0.7079 +1.7733 +0.6966
spare_5_3_inv1/Y                           +2.2690 +0.4183 +2.5186 +0.4006
spare_5_3_nand1/Y                          +1.7517 +0.6928 +1.7331 +0.7266
spare_5_3_nor0/Y                           +2.0134 +0.4037 +1.8560 +0.4006
spare_5_3_xor0/X                           +1.7517 +0.3603 +1.7331 +0.3643
spare_5_4_a21oi0/Y                         +1.7663 +0.3399 +1.7733 +0.3372
spare_5_4_mux0/X                           +1.5815 +0.3366 +1.7455 +0.3475
spare_5_4_nand0/Y                          +2.4641 +0.3366 +2.4070 +0.3372
spare_5_4_nor1/Y                           +1.7517 +0.3603 +1.7331 +0.3643
spare_5_4_xor0/X                           +0.8221 +0.3399 +1.2899 +0.3372
spare_6_3_a21oi0/Y                         +0.6400 +0.6759 +0.6046 +0.4434
spare_6_3_inv1/Y                           +2.4267 +0.6759 +2.3961 +0.6195
spare_6_3_mux0/X                           +1.0283 +0.6452 +1.0258 +0.4193
spare_6_3_xor0/X                           +0.6400 +0.6759 +0.6046 +0.4434
spare_7_3_inv0/Y                           +1.6223 +0.5075 +0.9894 +0.5723
spare_7_3_nand0/Y                          +0.6400 +0.8075 +0.4646 +0.7848
spare_7_3_nand1/Y                          +2.0189 +0.6450 +1.9764 +0.4193
spare_7_3_nor0/Y                           +1.1123 +0.5075 +0.9894 +0.5510
spare_7_3_nor1/Y                           +0.7612 +0.6450 +0.4646 +0.4505
spare_7_3_xor0/X                           +0.7612 +0.4749 +0.4646 +0.4505
u_builder0.u_control.word[4]$_DFFE_PN0P_/D +0.9290 +0.5412 +0.7255 +0.5313
u_builder0.u_control.word[7]$_DFFE_PN0P_/D +0.9417 +0.7042 +0.6848 +0.4527
u_builder0.u_control.word[8]$_DFFE_PN0P_/D +0.7540 +0.6015 +0.6893 +0.5629
u_builder0.u_control.word[9]$_DFFE_PN0P_/D +0.3841 +0.5404 +0.4695 +0.4598
u_builder1.u_control.word[4]$_DFFE_PN0P_/D +2.2504 +0.4517 +1.6620 +0.4810
u_builder1.u_control.word[7]$_DFFE_PN0P_/D +2.1610 +0.4629 +1.9569 +0.4249
u_builder1.u_control.word[8]$_DFFE_PN0P_/D +2.2576 +0.3997 +1.9544 +0.4235
u_builder1.u_control.word[9]$_DFFE_PN0P_/D +1.6548 +0.4958 +1.6455 +0.3975
u_builder2.u_control.word[4]$_DFFE_PN0P_/D +0.8221 +0.3399 +1.2899 +0.3372
u_builder2.u_control.word[7]$_DFFE_PN0P_/D +1.5815 +0.3366 +1.7455 +0.3475
u_builder2.u_control.word[8]$_DFFE_PN0P_/D +2.0134 +0.4037 +1.8560 +0.4006
u_builder2.u_control.word[9]$_DFFE_PN0P_/D +1.7517 +0.3603 +1.7331 +0.3643
u_builder3.u_control.word[4]$_DFFE_PN0P_/D +0.6400 +0.6759 +0.6046 +0.4434
u_builder3.u_control.word[7]$_DFFE_PN0P_/D +1.0283 +0.6452 +1.0258 +0.4193
u_builder3.u_control.word[8]$_DFFE_PN0P_/D +1.1123 +0.5075 +0.9894 +0.5510
u_builder3.u_control.word[9]$_DFFE_PN0P_/D +0.7612 +0.4749 +0.4646 +0.4505
========================================== ======= ======= ======= =======

Views
-----

Both revisions' ECO views were built a second time from the same database
(``make write-views`` into another folder); each second manifest equalled
the first to the byte. The manifests (SHA-256, size, file):

Revision A::

    742f7e86c391fad8b039f7db8db1d61716f7d79f7fcacebf3c4ef77629dd7ca3 144391572 margam_aemb.gds
    3d2653c26c9ef1e6ecba5fdbed5f6296da9930c4587e280486002d2937d9eff4     77701 margam_aemb.lef
    ff2c9ff79ca645f0ef3263b6bace8f3728c6ff4477e1abbba1d99bfc3f3f90c5     18836 margam_aemb.pins
    1123d245b2bc7482ceb06505b3ec69a949f951a43a63208c41efdfbcf297d025  11538407 margam_aemb.v
    f9cc1979865ff6ebddd270a2abdff27a22b428b1df7e3bc71076e0481d3275b2    320548 margam_aemb_fast.lib
    0c024dfbdaa6c702629caada776d180c43ea2d258907a178470942f0ec87bf8c 105926960 margam_aemb_fast.spef
    d191719dd8c28e4b245b6b0de6fedcd25ac54ffbf4e0be1b951ee7f6ddc82879    411838 margam_aemb_func.sdc
    8596739681fecb34c3d1eda451ee07401576a3c5b4a7c347a4e9ccc833821c2c    351435 margam_aemb_shift.sdc
    3a6dc9416923db7f12802a941a45a2e5b6b573741e732bfc8cfb0a535a543156    320548 margam_aemb_slow.lib
    99558d74bf9f502a8c54b19b3a8e34f1dac14deaa4d9aa04e322b2f592d4ef7f 105926960 margam_aemb_slow.spef

Revision B::

    6fbb16f8c9b58353f5e4176e2600ee9a5572950623965ec88748690a898cee0b 138719174 margam_aemb.gds
    95323659e034ac6165ab260d6a348d86d127632cecb2292a2854a899631747f7     77464 margam_aemb.lef
    5e85b50d40fa08f2375b9c9b5bee93939577025bf21288072d21c961da401e06     18836 margam_aemb.pins
    bb86d5b67603cec526c3a960cd4eb906b70c956f667777d79ef7e298a51a8266  11507995 margam_aemb.v
    e025121b710c64a86054b31000bd76d7c0b03f5bda1e82c0476581c1ad1d0aa3    320548 margam_aemb_fast.lib
    cbec3372a95dd7accfa8b7000137575d5211db0a3f05e5faeb6f7bbaa020b80b 103011640 margam_aemb_fast.spef
    3429b1df2bff4b8390543211b56c4c213bd6d13181bf45830e7365e372cc3e9f    405359 margam_aemb_func.sdc
    fdf279e7aee676988a6f9a315e99531082dc8c83adba81688f502f1879ec512d    348686 margam_aemb_shift.sdc
    cf7ebd83d3191194897e49da7fce1d735755d8de776ae0df40461b0387eb57be    320546 margam_aemb_slow.lib
    8094d98e87e68758506cc687a2bbc1633425afbbc4bedca9ee3a64669c185389 103011640 margam_aemb_slow.spef

Against release 1.1's views of the same revision, the LEF and the pin list
are equal to the byte in both revisions. The netlist, GDS, both SPEF files
and both Liberty files differ (timing values move by picoseconds, for
example 1.38342 to 1.38384 ns in one table of A's slow view). The SDCs
differ only in the ``-reference_pin`` of some port delays (341 lines of the
functional SDC and 104 of the shift SDC in each revision): the writer names
the register nearest the mean clock arrival, and another register is now
nearest.

Revision A's ``make signoff`` at bdd40e1
----------------------------------------

The first run of it on the second day (10:02) lost its ``signoff run`` to
the kernel's out-of-memory killer after 557 s (13.8 GB resident), once
``make drc-extra`` of B had been started beside it: the script that was to
start the extra sets after A's run had matched the previous day's line
``make signoff a rc=2`` in its progress file. Its own checks then all
passed (``check-layout`` with the fixed path among them) and make ended
with status 2. A third script ran it again from 12:26, beside B's extra
sets 0 and 4, with its out-of-memory score raised so that the kernel would
end it rather than a DRC set. It printed::

    SIGNOFF PASS margam_a_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and every own check passed (scan shift, reset state, video latency,
``check-layout`` with 452 pins where the floorplan put them, TopMetal2,
clock tree, strict antenna with the 8 markers at 200.1 as before, outline,
spares, clock pins, masks, wires); ``make signoff`` ended with status 0
after 1 hour 10 minutes. Record wrote the figures already committed.

Extra DRC rule sets
-------------------

``make drc-extra REVISION=REV SIGNOFF_CONFIG=signoff/margam_REV_eco.toml
RESULTS=build/flow/results/ihp-sg13g2/margam_aemb/REV_eco
DRC_EXTRA_CORES=6``, on the release 1.2 GDS of each revision, in the
release clone. B's started at 10:16 on cores 0 to 6 (see above for its
fault of timing); A's at 13:04 on cores 7 to 14, once A's ``signoff run``
had printed its verdict, beside A's own checks. Memory was logged every 20
s (KLayout's resident size by deck): set 0 about 5 GB, sets 4 and 5 3 to 4
GB, sets 1 to 3 under 3 GB, the tiled main deck up to 5 GB; no DRC set was
killed. Times from each job's command and report files; marker counts
from its report:

======== ====================================== ================== ==================
Set      Rules                                  Revision B         Revision A
======== ====================================== ================== ==================
0        181 rule outputs                       0 markers, 159 min not ended: running
                                                                   81 min when this
                                                                   was written
1        latch-up LU.a                          0 markers, 15 min  0 markers, 16 min
2        latch-up LU.d                          0 markers, 17 min  0 markers, 17 min
3        latch-up LU.d1                         0 markers, 17 min  0 markers, 17 min
4        latch-up                               0 markers, 228 min not ended: running
                                                                   81 min when this
                                                                   was written
5        metal, fill and slot rules             0 markers, 9 min   0 markers, 9 min
front,   the main rules again                   0 markers, 7 to    0 markers, 7 to
back,                                           12 min             11 min
wells
======== ====================================== ================== ==================

B's run printed ``PASS  drc  3 of 3 items passed, 14007 s`` and ``SIGNOFF
PARTIAL margam_b (not signed off): 1 passed`` (only drc was asked for) in
3 h 54 min. A's run had not ended when this was written; its sets 0 and 4
stay not run on A's release 1.2 GDS. The density rules were not run.

What failed, and what was not run
---------------------------------

- The eighth attempt's ``signoff run`` of A failed electrical (above); its
  database is not the release's.
- A ``--release`` run of that attempt was started by its script after the
  verdict, on cores 0 to 6 beside B's release route, and stopped after 17
  minutes (the script's instances had not been stopped when the attempt
  was); it gave no verdict.
- The release runs' own ``check-masks`` of revision A and ``check-masks``
  and ``check-patch`` of revision B were run also on their own before
  those revisions' ``make signoff`` reached them, for this record: A's and
  B's passed (lines above).
- Revision B's first own checks and ``--release`` run were stopped with
  their working session; both ran again in full (above).
- B's first ``--release`` run of the second day and A's first ``make
  signoff`` of that day were ended by the out-of-memory killer, each
  started beside another large run by a fault of its script (above); both
  ran again and passed.
- ``make drc-extra`` on A's release 1.2 GDS: sets 0 and 4 had not ended
  when this was written (81 minutes in); they are not run. The kit's
  density rules were not run on either revision.
- Which endpoint outside the patch moved A's worst fast-corner hold from
  +0.0499 to +0.0493 ns was not traced.
- The route's retries were judged only on these runs: the code that moves a
  tap's pin on an antenna break (``move_pin`` from the antenna passes) did
  not run in either release route.
