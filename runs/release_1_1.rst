Release 1.1
===========

Release 1.1 adds spare cells and a clock entry buffer at each clock pin to
both revisions, with the RTL unchanged. It is commit 8ae89ff. Runs
``release_1_1_a`` and ``release_1_1_b`` built both revisions in a fresh
clone beside the project checkout, with an empty work area (``build/`` a
link to an empty folder) and 8 threads, revision A on cores 7 to 14 and
revision B on cores 0 to 6. Revision B started once A's placement was in
place.

Commands, in the clone::

    make signoff SIGNOFF_ARGS=--record
    make REVISION=b signoff SIGNOFF_ARGS=--record
    signoff run signoff/margam_a.toml --release --out build/signoff/release_a
    signoff run signoff/margam_b.toml --release --out build/signoff/release_b

Each ``--release`` run started once its revision's ``signoff run --record``
had ended, beside that revision's own checks.

How the runs reached the release commit
---------------------------------------

The clone started at commit 384130d. Three faults showed in the ECO stage
and were fixed there; each fix changed ``flow/scripts/eco.tcl`` only, so
the stages up to detailed routing kept their databases (their inputs, by
content, did not change) and only the ECO ran again:

- Commit 7b763d8: bank 5's clock pin in revision A led the register mean by
  0.758 ns once routed, under the own check's 0.8 ns. The tree script's tap
  had missed the wanted arrival by 0.227 ns already after the tree. The ECO
  now moves the first buffer of such a pin's chain one level up the tree.
- Commit c626ef3: the ECO stopped (RSZ-3006) when it gave the far clock pin
  of a spare flop a buffer, because the spare flops are dont_touch.
- Commit 8ae89ff: global_connect leaves dont_touch cells alone, so the 1,580
  spare cells and the 2 entry buffers had their 3,164 supply pins on no
  net. The ECO connects them. The same commit made the floorplan check
  count spare flops apart from the functional scan flops.

Revision A's ECO ran from its routed database under each of these commits,
the first time to its crash and the second time stopped for the third fix.
Revision B reached its ECO after commit 8ae89ff and ran it once. Placing the
supply connection in the spare script itself came after the release (commit
d57eda4), since it changes the placement stage.

Stages
------

Wall-clock times of each stage from the logs (revision A's ECO is its last
run; the machine was shared with the trials of run ``clock_entry_trial``
during placement):

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - Synthesis and scan replacement (B: netlist from A's placement)
     - 2 min 2 s
     - 23 s
   * - Floorplan
     - 29 s
     - 25 s
   * - Placement
     - 11 min 59 s
     - 11 min 5 s
   * - Clock tree
     - 6 min 57 s
     - 6 min 55 s
   * - Global route with repair
     - 10 min 3 s
     - 10 min 38 s
   * - Detailed route and fill
     - 66 min 14 s
     - 81 min 23 s
   * - ECO (the run that was kept)
     - 58 min 4 s (2 rounds)
     - 92 min 16 s (2 rounds)
   * - Final report and GDS
     - 7 min 34 s
     - 7 min 34 s
   * - Views and their check
     - 5 min 27 s
     - 5 min 25 s
   * - ``signoff run --record``
     - 44 min 20 s
     - killed after 23 min; run again alone, 46 min 13 s
   * - Own checks (the strict antenna deck most of it)
     - 51 min 23 s
     - about 52 min
   * - ``signoff run --release`` (beside the own checks)
     - 44 min 39 s
     - see Release verdicts

Flow
----

Both revisions were judged at global route against release 1.0 before
detailed routing went on: no overflow, no net over a limit after repair,
and setup within 0.05 ns of release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Utilization after the tree (all cells and macros)
     - 50.1% (1,750 hold cells and 79 spare delay cells)
     - 52.7%
   * - Global route before repair (setup slow, hold fast)
     - -0.233 / -0.063 ns, 6 nets over a limit
     - -0.391 / -0.244 ns, 15 nets over a limit
   * - Global route after repair
     - +0.043 / +0.032 ns, 0 nets over a limit
     - +0.026 / -0.070 ns, 0 nets over a limit after the second pass
   * - Release 1.0 after repair
     - +0.040 / +0.050 ns
     - +0.056 / -0.363 ns
   * - Global route overflow
     - 0
     - 0
   * - Detailed route (ECO's extraction)
     - -0.484 / -0.022 ns, 11 nets over a limit
     - -0.071 / +0.009 ns, 27 nets over a limit
   * - ECO rounds
     - 1: +0.079 / +0.014 ns, 2 nets; 2: +0.079 / +0.050 ns, kept
     - 1: -0.036 / +0.032 ns, 3 nets, 2 far clock pins; 2: +0.015 /
       +0.050 ns, kept
   * - SRAM clock pins moved up the tree by the ECO
     - bank 5 (0.758 to 0.916 ns of lead) and bank 6 (0.822 to 0.966 ns)
     - none

Revision B's global route left -0.070 ns of hold on the scan input of
``u_config_bridge.link_channel_status[132]``, with RSZ-0064 after the hold
repair had put in and taken back its delay cells, which is the behaviour
traced in run ``grt_hold_trace``. The ECO's first round repaired it.

Sign-off
--------

Revision A's ``make signoff`` printed::

    SIGNOFF PASS margam_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B's ``signoff run`` inside ``make signoff`` was killed by the
kernel's out-of-memory killer after 1,381 s (its last result was corners),
while revision A's ``--release`` run and both revisions' strict antenna
decks held most of the machine's 47 GB. ``make signoff`` went on with the
own checks and ended with a failing status. The same ``signoff run`` was
then started again on its own, on the same database and views::

    signoff run signoff/margam_b.toml -D results=build/flow/results/ihp-sg13g2/margam_aemb/b --record

It printed::

    SIGNOFF PASS margam_b: 30 passed; not applicable: rebuilt, levels, faults, record

Lock passed in every run (2 of 2 locked files unchanged). Record wrote 18
figures for each revision to ``runs/signoff.csv``, which is committed from
these runs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision A
     - Revision B
   * - Setup, functional, slow
     - +0.0787 ns
     - +0.0146 ns
   * - Hold, fast, functional and shift
     - +0.0499 and +0.0499 ns
     - +0.0500 and +0.0501 ns
   * - Shift setup, slow
     - +0.1564 ns
     - +1.6908 ns
   * - Clock slew, typical (at most 150 ps)
     - 117.3 ps, at ``spare_3_4_flop_fabric/CLK``
     - 120.8 ps, at ``spare_3_5_flop_fabric/CLK``
   * - Port registers from the mean arrival, slow, functional (at most
       0.5 ns)
     - 0.278 ns (``clk_video``), 0.240 ns (``clk_fabric``)
     - 0.264 ns, 0.262 ns
   * - Power, workload, typical
     - 94.41 mW (clock 56.40 mW)
     - 92.78 mW (clock 54.90 mW)
   * - Static drop VDD / VSS
     - 0.075% / 0.084%
     - 0.083% / 0.077%
   * - Cell area (sign-off), utilization
     - 1.7237 mm2, 50.27%
     - 1.7158 mm2, 52.90%
   * - Wire length
     - 5.877 m
     - 5.851 m

Against release 1.0, revision A's power rose by 4.04 mW, of which 3.10 mW is
clock power: the 158 spare flops are leaves of the trees, and each entry
buffer drives the wire that the pin drove before. The worst clock slew fell
from 134.7 to 117.3 ps.

Revision B's setup slack of +0.0146 ns is the smallest margin of the
release (release 1.0: +0.0516 ns). Its ECO kept round 2 at +0.015 ns by its
own extraction; the worst path was not traced.

Own checks
----------

Every own check passed on both revisions. In revision A ``make signoff``
ended with status 0. In revision B it ended with a failing status only
because its ``signoff run`` had been killed; every own check in it passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Scan shift (netlist simulation)
     - all 8 chains shift as the netlist connects them; 13,939 functional
       scan flops on chains, 158 spare flops off them
     - the same
   * - Reset state, video latency
     - no control output unknown; 6 video cycles on all 4 links, 3G and
       1.5G
     - the same
   * - Layout: outline, utilization
     - 2,668.32 x 2,052.54 um, 1.300 to 1; 50.27% (held to 49.5 to 50.5%)
     - 2,668.32 x 1,946.70 um, 94.8% of A's height; 52.90% (at most 56%)
   * - Layout: macros, keep-outs, pins, supplies, scan chains
     - 10 macros in five rows, 14 keep-outs empty, 452 pins where the
       floorplan put them, 0 supply pins without a net, chains of 1,850,
       1,851 and 1,562 flops (1.185)
     - the same, and north, west and east pins at A's distances from the
       north-west corner, south pins in A's order
   * - TopMetal2, outline
     - no shape on TopVia2 or TopMetal2; every shape inside the die
     - the same
   * - SRAM clock leads, slow corner (0.8 to 1.2 ns)
     - 0.906 to 1.138 ns
     - 0.860 to 1.071 ns
   * - Strict antenna deck (fails over 220)
     - 8 markers on 2 gates at 200.1, at (1,590.7, 65 to 66) um
     - no marker
   * - Spare cells
     - 79 clusters, 1,580 cells, 158 spare flops, 22,934 um2 (0.43% of the
       core); farthest of 85,485 logic cells 239.3 um from a spare flop
     - the same clusters (0.46% of B's core); farthest of 85,065 logic cells
       246.5 um (``hold43749``, a hold cell at (2,576, 947) um)
   * - Clock pins (views, maximum RC, slow)
     - ``clk_video`` 0.0101 pF, 0.043 ns; ``clk_fabric`` 0.0104 pF,
       0.043 ns; each pin drives one ``sg13g2_buf_8``
     - 0.0100 pF, 0.042 ns; 0.0103 pF, 0.043 ns

Revision B's farthest cell lies 3.5 um inside the 250 um reach. Placed
timing with ideal clocks (``make placed-timing`` in the clone on revision
A's placement) read +0.020 ns on ``clk_video`` and +0.006 ns on
``clk_fabric`` at the slow corner, against bars of -0.337 and -0.400 ns.

The damaged inputs of the two new checks were run on revision A's final
database and views from the project checkout (``make check-spares-bad
check-clock-pins-bad`` with ``CHECK_ODB``, ``CHECK_VIEW_NETLIST`` and
``CHECK_VIEW_SPEF`` pointing into the clone), and each failed as it must::

    FAIL spares: 2 faults; 78 clusters, 1560 cells, 156 spare flops, ...   (cluster spare_0_0 removed)
    FAIL spares: 2 faults; 79 clusters, 1580 cells, 158 spare flops, ...   (spare_0_0_inv0/Y drives spare_0_0_nand0/A)
    FAIL clock_pins: clk_video net 0.2341 pF, over 0.025 pF; clk_video slew 0.378 ns, over 0.100 ns

The other own checks' damaged inputs were not run again on these databases.

Views
-----

``make views`` wrote each revision's views from its final database, and
``make check-views`` read each mode's SDC into a fresh OpenSTA session with
the view netlist, one Liberty corner and the SPEF of that corner. Every
object matched and no endpoint was unconstrained:

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Slow: setup, hold
     - Fast: setup, hold
   * - A, func
     - +0.0787, +0.0826 ns
     - +2.3832, +0.0499 ns
   * - A, shift
     - +0.1564, +0.0826 ns
     - +4.5211, +0.0499 ns
   * - B, func
     - +0.0146, +0.1394 ns
     - +2.4439, +0.0500 ns
   * - B, shift
     - +1.6908, +0.1394 ns
     - +4.7808, +0.0501 ns

The manifests (``build/views/REVISION/manifest.txt``: SHA-256, size in
bytes, file). The GDS and SPEF of this commit carry their write times (the
GDS header dates, the SPEF ``*DATE``), so a rebuild cannot give their sums
again. They are compared with the dates masked, against the masked sums in
``eco/release_1_1_a.manifest`` and ``eco/release_1_1_b.manifest``, which were
written from these views; the other files compare to the byte:

Revision A::

    e0478502a76e256b231b5f248800637197956769a96449257efd29b25349b02b 144322258 margam_aemb.gds
    3d2653c26c9ef1e6ecba5fdbed5f6296da9930c4587e280486002d2937d9eff4 77701 margam_aemb.lef
    ff2c9ff79ca645f0ef3263b6bace8f3728c6ff4477e1abbba1d99bfc3f3f90c5 18836 margam_aemb.pins
    3f1f31f2c4a1e84c88f9110fda5573e1c4cba473704d110bbe74f47892bc4e77 11536349 margam_aemb.v
    1054ba0c7140966c8b3abac20fa96e11122a385a87f6b252cbf27b28e3f79758 320548 margam_aemb_fast.lib
    f0003acf55d4ac83bf045ee91bdb6dad42524d552967795b18c700245335b378 105841275 margam_aemb_fast.spef
    3679911f5b16ffb905dcdc60b50610d3f270aba8d1532f224982f6ded27d09e4 412520 margam_aemb_func.sdc
    27722dd90b0451fa439bbda0a2e0ed98a68ce69c3a013ad4d056e3d62d041edb 351643 margam_aemb_shift.sdc
    b2fab93d31954b1e7f762360a543366c5b1626d13469fd99f4c7588c61616da7 320548 margam_aemb_slow.lib
    fa61ddf067c5e2e32171e6ceb779bb031dc1ae61fadad493f30c31bef03da393 105841275 margam_aemb_slow.spef

Revision B::

    436ef50abc3053e56c1faf0399103a7c002457828905d5cee9efaf8937ffebcc 138651496 margam_aemb.gds
    95323659e034ac6165ab260d6a348d86d127632cecb2292a2854a899631747f7 77464 margam_aemb.lef
    5e85b50d40fa08f2375b9c9b5bee93939577025bf21288072d21c961da401e06 18836 margam_aemb.pins
    249f32b204868289b3018fbbf65b435c1c2b9e655175f479f6d5539f5d8a79df 11505937 margam_aemb.v
    9a7120a9fd0e0cbe5dfeb8fa5d0bbc270f49a4752ca7708d19ac2918a1b61de4 320548 margam_aemb_fast.lib
    5bd78abd8600a77efdac8cde7dc07cb7629d65d5372c5d4c6f2c8d47dc56c633 102916773 margam_aemb_fast.spef
    e52e3079903864a9f26b4d1a9d19e5a8271f6d888210d207489b2a14d32880b0 406041 margam_aemb_func.sdc
    5f5e98af8da8020a7be0513e0433e4caa2a6608e61cbcdafe1b3b5e67e2bd93d 348894 margam_aemb_shift.sdc
    bcfdce5cb23d79cc3f4d810f61fbaa8f865746ae26e4c10b7fe3369075262a36 320546 margam_aemb_slow.lib
    76af302ca55daa5b570f72d03e3390d89640d8000c8dedb0cbb85dfade6380f0 102916773 margam_aemb_slow.spef

Release verdicts
----------------

Revision A's ``signoff run ... --release`` printed::

    SIGNOFF PASS margam_a: 30 passed; not applicable: frozen, rebuilt, levels, faults

Record compared the run's figures with ``runs/signoff.csv`` (20 of 20
passed). DRC printed that the kit's extra rules were not run, since this is
a release of over 10,000 cells. Revision B's ``--release`` run started at
14:09, after its ``--record`` run had written the figures it compares, and
printed::

    SIGNOFF PASS margam_b: 31 passed; not applicable: rebuilt, levels, faults

Its record check compared 20 of 20 figures with ``runs/signoff.csv``.

Extra DRC rule sets
-------------------

``make drc-extra DRC_EXTRA_CORES=4`` started on revision A's release GDS at
13:35, once revision A's runs had ended and while revision B's sign-off
still ran. The command runs each of the six extra sets as its own flat
KLayout job on one thread, four at a time:

======== ============================================== ========================
Set      Result                                         Time
======== ============================================== ========================
1        ended, 0 errors (rule LU.a)                    1,499 s (25 min)
2        ended, 0 errors (rule LU.d)                    1,598 s (27 min)
3        ended, 0 errors (rule LU.d1)                   1,602 s (27 min)
5        ended, 0 errors (metal, fill and slot rules)   918 s (15 min)
0        killed by the kernel's out-of-memory killer    about 4 min
         at 13:47, with revision B's sign-off running
4        had not ended when this record was written     over 69 min
======== ============================================== ========================

The out-of-memory score of the extra sets had been raised so that the
kernel would end one of them, not revision B's sign-off. Set 0 took 3 h 24
min alone on an earlier GDS, so it was not started again. Sets 0 and 4 stay not run on the release GDS.

What failed, and what was not run
---------------------------------

- Revision A's ECO stopped once (RSZ-3006) and was stopped once for a fix,
  and revision B's first ``signoff run`` was killed for lack of memory
  (above).
- The kit's extra DRC rule sets and its density rules are not part of
  either sign-off (``[decks] extra_rules = false``), as before; see Extra
  DRC rule sets for what ran.
- LVS treats the SRAMs as black boxes (the kit's layouts), as sign-off
  notes.
- The damaged inputs of the older own checks were not run again.
