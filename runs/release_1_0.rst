Release 1.0
===========

Release 1.0 is commit d40b855. Runs ``release_1_0_a`` and ``release_1_0_b``
built both revisions from a fresh clone of that commit, laid beside the
project checkout so that the lock check had the locked limits to compare,
with an empty work area (``build/`` a link to an empty folder) and 8 threads
(``NUM_CORES = 8`` in ``flow/config.mk``). Each revision ran on seven cores
of its own (``taskset``), revision A on cores 7 to 13 and revision B on cores
0 to 6, at the same time. Revision B builds revision A through placement for
its scan netlist, so it was started once A's placement was in place.

Commands, in the clone::

    make signoff SIGNOFF_ARGS=--record
    make REVISION=b signoff SIGNOFF_ARGS=--record
    signoff run signoff/margam_a.toml --release --out build/signoff/release_a
    signoff run signoff/margam_b.toml --release --out build/signoff/release_b

``make signoff`` runs the flow to the final database, ``make views`` (which
runs ``make check-views``), ``signoff run`` with the given arguments, and the
own checks. Each ``--release`` run followed its revision's ``make signoff``.

An earlier attempt and the fix in it
------------------------------------

A first attempt ran the same commands in a fresh clone of commit f536524
(moved during the runs to commit 6a1ee2e, which changed only documents and
records). It lay apart from the checkout, so its lock check printed N/A. Revision A ended in SIGNOFF PASS
(28 checks, lock N/A). Revision B failed sign-off's electrical check: one pin
over its capacitance limit at the slow corner in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place35220/X 300.6 fF (at most 300)

``place35220`` is an ``sg13g2_buf_1`` driving the data inputs of three flops
over 261.4 fF of nominal wire (292.7 fF at maximum RC). The ECO's own
extraction gave the net the same capacitance as sign-off's, but OpenSTA's
list of violators (``report_check_types -max_capacitance -violators``) did
not list the pin, and its count of capacitance violations read 0, while its
list of worst pins showed it as VIOLATED by 0.6 fF. The ECO therefore took
the net as met. Commit d40b855 reads capacitance from the list of worst
pins and counts a pin within 0.5% of its limit as over it. On that run's
last ECO database the new reading finds the net (and one more within the
margin), where the old one found none. The attempt's remaining own checks
and its ``--release`` runs were stopped before they finished.

Stages
------

Wall-clock times, from the start of each ``make`` and the times at which
each stage's log was last written:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - Synthesis and scan replacement (B: netlist from A's placement)
     - 1 min 17 s
     - 14 s (after A's placement)
   * - Floorplan
     - 18 s
     - 16 s
   * - Placement
     - 6 min 37 s
     - 6 min 15 s
   * - Clock tree
     - 4 min 24 s
     - 4 min 4 s
   * - Global route with repair
     - 5 min 43 s
     - 12 min 38 s
   * - Detailed route and fill
     - 47 min 49 s
     - 47 min 23 s
   * - ECO
     - 57 min 22 s (3 rounds)
     - 51 min 41 s (2 rounds)
   * - Final report and GDS
     - 5 min 6 s
     - 5 min 2 s
   * - Views and their check
     - 3 min 33 s
     - 3 min 59 s
   * - ``signoff run --record``
     - 37 min 25 s
     - 36 min 5 s
   * - Own checks
     - 41 min 24 s
     - 39 min 1 s
   * - ``signoff run --release``
     - 37 min 26 s
     - 36 min 0 s

Flow
----

Revision A repeated the global route of run ``revision_a_diodes`` to the
last digit, and revision B that of the earlier attempt. Revision B's differs
from run ``revision_b_outline``'s (hold before repair -0.361 ns against
-0.297 ns), which was made before commit 0b6f805 gave the scan and
functional inputs their arrivals in the flow constraints; that this is the
cause was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Global route before repair (setup slow, hold fast)
     - -0.268 / -0.126 ns, 4 nets over a limit
     - -0.286 / -0.361 ns, 20 nets over a limit
   * - Global route after repair
     - +0.040 / +0.050 ns, 0 nets over a limit
     - +0.056 / -0.363 ns, 0 nets over a limit after the second pass
   * - Detailed route
     - -0.441 / -0.012 ns, 9 nets over a limit
     - -0.521 / -0.096 ns, 20 nets over a limit
   * - ECO rounds
     - 1: -0.004 / +0.044 ns, 5 nets; 2: +0.045 / +0.002 ns; 3: +0.045 /
       +0.050 ns, kept
     - 1: +0.052 / +0.040 ns, 7 nets; 2: +0.052 / +0.050 ns, kept
   * - Antenna diodes at SRAM inputs
     - 320 of 321 far inputs (one had a buffer of its own by then)
     - 251 of 254

In revision A the ECO's third round came from the hold floor of commit
f536524: round 2 read +0.002 ns of hold, as in run ``revision_a_diodes``,
and is now repaired again. In revision B repair at global route left one
scan path at -0.363 ns (``u_jitter_buffer.bank_capture[7][63]`` to the scan
input of ``bank_data[7][2]``, 790 um apart, the capture clock about 0.8 ns
later on a gated branch). The routed database read -0.096 ns there, and the
ECO's first round repaired it. Why the repairer left that path at global
route was not traced. In B's first ECO round 7 nets counted as over a limit,
against 4 in the earlier attempt: the three more are the nets within 0.5% of
their capacitance limit.

Sign-off
--------

Both ``make signoff`` runs printed SIGNOFF PASS::

    SIGNOFF PASS margam_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS margam_b: 30 passed; not applicable: rebuilt, levels, faults, record

Lock passed in both (2 of 2 locked files unchanged). Record wrote 18
figures for each revision to ``runs/signoff.csv``, which is committed from
these runs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision A
     - Revision B
   * - Setup, functional, slow
     - +0.0451 ns
     - +0.0516 ns
   * - Hold, fast, functional and shift
     - +0.0502 and +0.0501 ns
     - +0.0501 and +0.0501 ns
   * - Shift setup, slow
     - +0.1887 ns
     - +1.2792 ns
   * - Clock slew, typical (at most 150 ps)
     - 134.7 ps
     - 116.5 ps
   * - Port registers from the mean arrival, slow (at most 0.5 ns)
     - 0.333 ns (``clk_video``), 0.244 ns (``clk_fabric``)
     - 0.339 ns, 0.315 ns
   * - Power, workload, typical
     - 90.37 mW
     - 87.82 mW
   * - Static drop VDD / VSS
     - 0.068% / 0.098%
     - 0.053% / 0.062%
   * - Cell area (sign-off)
     - 1.6996 mm2
     - 1.6812 mm2
   * - Die area (goal at most 5.48 and 5.20 mm2)
     - 5.4768 mm2
     - 5.1944 mm2
   * - Wire length
     - 5.813 m
     - 5.753 m

Own checks
----------

Every own check of ``make signoff`` passed on both revisions (``make``
ended with status 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Scan shift (netlist simulation)
     - all 8 chains shift as the netlist connects them
     - the same
   * - Reset state, video latency
     - no control output unknown; 6 video cycles on all 4 links, 3G and
       1.5G
     - the same
   * - Layout: outline, utilization
     - 2,668.32 x 2,052.54 um, 1.300 to 1; 49.82% (held to 49.5 to 50.5%)
     - 2,668.32 x 1,946.70 um, 94.8% of A's height; 52.21% (at most 56%)
   * - Layout: macros, keep-outs, pins, scan chains
     - 10 macros in five rows, 14 keep-outs empty, 452 pins where the
       floorplan put them, chains of 1,850, 1,851 and 1,562 flops (1.185)
     - the same, and north, west and east pins at A's distances from the
       north-west corner, south pins in A's order
   * - TopMetal2, outline
     - no shape on TopVia2 or TopMetal2; every shape inside the die
     - the same
   * - SRAM clock leads, slow corner (0.8 to 1.2 ns)
     - 0.840 to 1.136 ns
     - 0.917 to 1.137 ns
   * - Strict antenna deck (fails over 220)
     - 16 markers on 4 gates at 200.8 and 200.9
     - 26 markers on 6 gates at 200.4 to 200.8

Revision A's strict markers are the ones of run ``revision_a_diodes`` (scan
inputs on nets from bank 6 write registers). Revision B's differ from run
``revision_b_diodes``'s (8 markers on 2 gates at 200.3), since its ECO
repaired more nets; the gates are at (1,108.46, 889) um, (1,701.74, 882) um
and (937.81, 1,154) um in B's coordinates, and their nets were not traced.

Placed timing with ideal clocks (``make placed-timing`` in the clone on
revision A's placement) read +0.011 ns on ``clk_video`` and +0.028 ns on
``clk_fabric`` at the slow corner, against bars of -0.337 and -0.400 ns.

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
     - +0.0451, +0.2086 ns
     - +2.3973, +0.0502 ns
   * - A, shift
     - +0.1887, +0.2087 ns
     - +4.5297, +0.0501 ns
   * - B, func
     - +0.0516, +0.1836 ns
     - +2.2359, +0.0501 ns
   * - B, shift
     - +1.2792, +0.1837 ns
     - +4.7763, +0.0501 ns

The manifests (``build/views/REVISION/manifest.txt``: SHA-256, size in
bytes, file):

Revision A::

    daff3b973319a23202610c6479137c5c9f596c1a43d0d76947ede86c4bac324a 143984428 margam_aemb.gds
    3d2653c26c9ef1e6ecba5fdbed5f6296da9930c4587e280486002d2937d9eff4 77701 margam_aemb.lef
    ff2c9ff79ca645f0ef3263b6bace8f3728c6ff4477e1abbba1d99bfc3f3f90c5 18836 margam_aemb.pins
    639f128065d4c22842b5ecb3ccededb316eb1dcf872a7b440d76cf73b94429b3 11383069 margam_aemb.v
    d8ac5db9191401ec3e0275bb06f16876d7dc43722847489c01286338da0f16e0 320548 margam_aemb_fast.lib
    ad4dbacf6e8a59b9c7d7c606a024a3606cf9c96f463950a8e54742f2ee15dcc3 105249465 margam_aemb_fast.spef
    853332f1fb6bfb5e593dad730f34c840b1545562f40d92558a6b631db54ade74 408087 margam_aemb_func.sdc
    bd26f32ba82d8be3cc45ab5b26e0d3d34fa492a351901aa7ec5c7922d679f1ce 349518 margam_aemb_shift.sdc
    3bb99618c07558182a85bed69d730b467a1131831ecda9861f14b27a0fd277e8 320548 margam_aemb_slow.lib
    446e14a81b0a3c372352df0315b08ef7d21eb2ed6d6cfba804b4e3c8977a7c8c 105249465 margam_aemb_slow.spef

Revision B::

    96c73e483dae892b98bc9935b0183300cd18d27f13a3c671c34c34ac3d338fae 138085742 margam_aemb.gds
    95323659e034ac6165ab260d6a348d86d127632cecb2292a2854a899631747f7 77464 margam_aemb.lef
    5e85b50d40fa08f2375b9c9b5bee93939577025bf21288072d21c961da401e06 18836 margam_aemb.pins
    f451951edc77142a05513f189ea92cc9aee76dbfd7bca020cea979368bb81503 11306987 margam_aemb.v
    31dc997cf6c0892576e358201724daf0e380902862e0ffb3d98802077a10351f 320544 margam_aemb_fast.lib
    54df4cc9515c0abd58beaffa0db21e1d2af0c37eda9538dc9f489cfdf2e9ed2d 101809559 margam_aemb_fast.spef
    cec2b66bc81de5ebd4ed342e95e240a55a63952a7a1c2b92f26d83781cf362a8 408335 margam_aemb_func.sdc
    920a794c1c63b841c204446da1956dcc6f0c3288c288b28725a468b93e5f594f 349945 margam_aemb_shift.sdc
    6be43f0107442cdd73c13e37e6f0bc3fa632563a9130bf7c65b3e25919cfae70 320540 margam_aemb_slow.lib
    9b05ae0608dc80d25ac79fa6da4c1a3b7794d48d2ea3aff35203e3955642013b 101809559 margam_aemb_slow.spef

The views are built files and are not committed; ``make views`` and
``make REVISION=b views`` rebuild them from the final databases. Clock pin
slews, read in OpenSTA on the views (functional SDC, slow Liberty and SPEF):
A 0.32 ns rise at ``clk_video`` (0.19 pF on the pin's net) and 0.30 ns at
``clk_fabric`` (0.18 pF); B 0.18 ns (0.10 pF) and 0.25 ns (0.15 pF), as in
the runs before.

Release verdicts
----------------

Each revision's ``signoff run ... --release`` ran on the same work area
after its ``make signoff`` and printed::

    SIGNOFF PASS margam_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_b: 31 passed; not applicable: rebuilt, levels, faults

The release bars ran every check of the ``--record`` runs, and record
compared the run's figures with ``runs/signoff.csv`` (20 of 20 items
passed in each). DRC printed that the kit's extra rules were not run, since
this is a release of over 10,000 cells.

What failed, and what was not run
---------------------------------

- The first attempt's revision B failed the electrical check (above); the
  release commit carries the fix.
- The kit's extra DRC rule sets were not run, and nor were its density
  rules. Both sign-off configurations set ``[decks] extra_rules = false``,
  which the command allows above 10,000 cells and which its ``--release``
  leaves out too; every run prints it as a note. The reason is time: the
  command runs the extra sets as one flat KLayout job, and on an earlier GDS
  of revision A one of them (latch-up) had not ended after about six hours
  on its own. ``make drc-extra`` runs them; it was not run on the release
  GDS.
- LVS treats the SRAMs as black boxes (the kit's layouts), as sign-off
  notes.
