Run rate_eco_trial: the RATE word patch on copies of release 1.1
=================================================================

The release 1.2 patch (plan, Metal-only change) was tried on copies of run
``release_1_1_a``'s and ``release_1_1_b``'s final databases before any
release run: patch, scratch route of the patch nets, splice, the flow's
final report (extraction) and, for B, the GDS. Timing was read with the
flow's SDC and the extracted SPEF in OpenSTA, one corner a session, which
is not sign-off's setup (no OCV derate), so the figures compare patch paths
against the same design's other paths. Routes ran at 5 to 8 threads, two at
a time.

First decode: 15 gates a builder
--------------------------------

The first patch decoded ``step`` from the four control registers and the
index from ``next_index``, 15 gates a builder over up to five clusters.
Three faults showed in turn.

- Release 1.1's router ran Metal2 over the pins of unused spares, where no
  via can land now. The scratch route left 37 violations in A, 26 of them
  shorts on Metal2 at spare pins, for example::

      violation type: Short
          srcs: net:clknet_leaf_306_clk_video net:rate_patch_0_word7_next
          bbox = (1452.3800, 1251.5000) - (1452.5800, 1251.9550) on Layer Metal2

  A count of the pins with room for a Via1 landing clear of other nets'
  Metal2 found 28 of 2,765 spare pins blocked in A and 25 in B. Spares are
  now chosen among the others, and six more that the router could not reach
  were struck off by hand.
- The global router does not count special wiring as used, so it led patch
  nets through full channels (0.18% usage on Metal2). Routing every net
  globally while all are still ordinary, and only then holding the others,
  took A from 37 to 14 violations and B to 17.
- The decode crossed clusters three or four times, and each crossing is a
  drive-1 gate on up to 0.2 pF. The worst path missed setup by 1.9 ns::

      0.175  1.092  3.663 ^ u_builder1.u_control.next_index[1]$_DFFE_PN0P_/Q
      0.076  1.107  4.771 v spare_4_3_nand0/Y (sg13g2_nand2_1)
      0.068  1.113  5.883 ^ spare_3_3_nor1/Y (sg13g2_nor2_1)
      0.082  0.864  6.747 v spare_4_2_inv1/Y (sg13g2_inv_1)
      0.198  2.203  8.950 ^ spare_3_2_nor0/Y (sg13g2_nor2_1)
      0.053  1.458 10.407 v spare_4_3_xor0/X (sg13g2_xor2_1)
                          -1.916   slack (VIOLATED)

Ten-gate patch
--------------

A simulation of release 1.1's synthesized netlist (every index value, 160
random runs each, all other inputs random) found in every builder a net
equal to ``!prime`` and nets for index 5 or 7 (builder 0: 4 to 7), index
bits 2 to 0 all set, and index 17. With them the patch is ten gates over
two clusters a builder. With every net outside the patch held:

================================== =========== ===========
Figure                             Slow, max   Fast, min
================================== =========== ===========
Worst patch path, A                +0.930 ns   +0.389 ns
Worst patch path, B (Metal2-5)     +1.041 ns   +0.401 ns
Whole design, A release 1.1        +0.3241 ns  +0.0476 ns
Whole design, A patched            +0.3240 ns  +0.0482 ns
Whole design, B release 1.1        +0.3271 ns  +0.0462 ns
Whole design, B patched (Metal2-5) +0.3271 ns  +0.0462 ns
================================== =========== ===========

The whole-design figures are those of the release databases in the same
sessions, so the patch moved no other path by more than 0.1 ps. No delay
cell was needed.

Wiring
------

Rerouting every patch net still left violations where a net that keeps
pins had to reach them again among held neighbours (a flop's D pin, a
decode input's driver). Keeping such a net's wiring as a regular net made it
worse (98 and 113 violations), because the router moved it. The wiring now
works in three ways (plan, Metal-only change): new nets in full, nets that
only gain inputs keep their wiring and get a branch to a pin drawn on it,
and each moved register pin keeps its via stack for the new net. Branch pins
on short jogs beside other nets' vias left one or two shorts in builder 0,
so branch pins are now taken along long segments on the upper layers, 3 um
or more from cell pins where the net allows.

================== ========= ================================================
Route              Layers    Router's violations on patch nets
================== ========= ================================================
B, branches        Metal2-5  0
A, branches        Metal2-4  0 (last anchor rule)
B, branches        Metal2-4  1 (same-net spacing of a branch at builder 2's
                             ``word[9]`` pin stack)
================== ========= ================================================

Sign-off's own checks on the patched databases (``signoff run
signoff/margam_REV_eco.toml --only ...`` on the trial results) read:

======== ================================ ================================
Check    A (Metal2-4, router clean)       B (Metal2-5, router clean)
======== ================================ ================================
equiv    pass, 6 of 6 (against the        not run
         patched RTL resynthesized)
frozen   pass: base layers, clock tree,   pass
         pins, outline, ports
routing  fail: 5 Metal2 and 1 Metal4      fail: 1 Metal2 spacing, 5 Metal2
         spacing, 3 Metal2 minimum area   minimum area
antenna  fail: 5 nets, 204.8 to 312.1     fail: 1 net, 421.7 on Metal4
         on Metal3
======== ================================ ================================

The frozen check's figures were the same in both revisions: cells added,
removed, resized and moved 0, nets rerouted 102, which is the patch's own
net count (the ECO configurations' goal).

Our mask comparison passed on both: every layer below Metal1 equal by XOR
with all 793,866 (A) and 718,945 (B) cell placements, and every net outside
the patch, clock nets included, with its release 1.1 wiring (85,815 nets in
A, 85,434 in B).

What the failures show:

- Minimum area: every marker sits on a moved register pin's via stack
  (for example ``rate_patch_3_word4`` at 1,058.880, 738.780 um, the stack
  of builder 3's ``word[4]``). Release 1.1's route has a Metal2 patch there
  (``NEW Metal2 ( 1058880 738780 ) RECT ( -100 -570 100 0 )`` in its DEF),
  and the wire path iterator that collected the stack leaves RECT patches
  out.
- Spacing: each marker pairs a patch net with a held one that the router
  reported clean. The same iterator built the held nets' special wiring, so
  the router never saw their patches.

The patches are now read from the DEF, for the held wiring and for the
stacks. Routed again (Metal2 to Metal4, 30 iterations, 7 threads each) and
checked by sign-off's routing and antenna checks alone:

======== ================================ ================================
Check    A                                B
======== ================================ ================================
router   0 violations on patch nets       1: same-net spacing of the branch
                                          at builder 2's ``word[9]`` stack
routing  pass, 6 of 6                     fail: that one Metal2 spacing
                                          marker (1,104.963, 833.888 um)
antenna  fail: 6 nets, 201.0 to 405.2     fail: 2 nets, 207.1 and 295.5
         on Metal3                        on Metal3
======== ================================ ================================

Antenna: on Metal2 to Metal5, A had 2 nets over 200 and B 1 (421.7 on
Metal4 at a flop's D pin); a diode in the driving cluster did not lower the
ratio, because the gate's wiring joins the diode only above the failing
layer. Keeping the patch on Metal2 to Metal4 gave 5 and then 6 nets on
Metal3 in A (up to 405.2, ``rate_patch_2_word4`` at a flop's D pin) and 2
in B. The failing gates are flop D pins and spare inputs at the far end of
long Metal3 runs. A diode must join near the gate, or the wiring must change
layer near it; neither is done.

Not run in this trial: a whole sign-off run of either ECO configuration,
DRC and LVS, the own checks other than the mask comparison, the views, and
equivalence, frozen and the mask comparison on the last routes (they ran on
the routes before the patch fix, whose cells and connections are the same).

Antenna repair attempts
-----------------------

Three ways to keep a sink's piece of a patch net short were started on
copies of release 1.1's databases, each with the first pass as above:

- Route ``a24``: OpenROAD's global-route antenna repair with jumpers only
  (``repair_antennas -jumper_only``) between the global route and the
  holding of the other nets. It reported 8 antenna violations on guides;
  the first detailed-routing iteration then found 7,828 violations
  (off-grid wires and shorts on Metal1 to Metal4, against 213 in the route
  above) and the router stopped with DRT-0206 (checkConnectivity). The
  cause was not traced; the command was dropped.
- Routes with the whole patch on Metal2 to Metal3 and on Metal2 to Metal5:
  the first stopped at once because ``detailed_route`` no longer takes a
  top layer of its own (DRT-0510; ``set_routing_layers`` sets it), and its
  global route on two layers had ended congested; both were started again
  and then stopped to free cores for the release runs, without a result.
- Route ``a27``: the first pass as above, then the antenna passes that the
  layout stage now has (the plan, Metal-only change, Antennas). It was
  stopped in its first pass (60th iteration), slowed by sharing cores with
  the release runs, without a result.

Release run attempts
--------------------

The release runs were started seven times from a clone of main beside the
project checkout, with release 1.1's work area copied in, 8 threads, A on
cores 7 to 14 and B on cores 0 to 6. In every attempt ``make
check-stages`` printed every stage input of both revisions equal to the
work area's (synthesis to final; that work area was built from commit
8ae89ff, release 1.1), and ``check-base`` passed in both revisions: the
netlist, LEF, Liberty, SDCs and pins equal to the byte to release 1.1's
manifest, GDS and SPEF equal with their dates masked (``PASS base: 10 views
of build/views/a equal eco/release_1_1_a.manifest``, the same for B). Each
attempt then stopped in the ECO layout stage, on a fault of the new
antenna passes, which the next commit fixed:

================ =========================================================
Commit           Where the layout stage stopped
================ =========================================================
3501077          stopped by hand after 31 iterations, to add the retry of
                 router violations (B's trial had kept one)
6a49f74          stopped by hand after the 52nd iteration of A's first
                 pass (3 minutes an iteration from the 45th, on the branch
                 pins' shorts alone); 30 iterations a pass since
484cb94          first antenna pass: ``dbBox.getBox`` stopped the script
                 on a branch pin
b4616a7          the lifted pass stopped with DRT-0155 (Metal5 guides
                 outside the router's range, which it keeps from its first
                 run); the script read the stopped pass as clean
464c535          A: the passes ended clean on the nets' own wiring (pass 2
                 lifted ``rate_patch_3_index_7_n`` and a branch, router
                 violations 0), but the stage's check on the spliced
                 database stopped on ``_090991_`` and
                 ``rate_patch_3_word7``: a register's gate sits on the
                 held via stack and a tap's gates on the held net, which
                 the check on the nets' own wiring does not see. B was
                 stopped in its second pass.
13be14f          every antenna break cleared by the second pass in both
                 revisions (A: 7 nets after the first pass, 2 of them on
                 Metal4; B: 2), but one router violation stayed through
                 the fourth pass in each, with the same wiring every time:
                 A, Metal2 spacing between ``rate_patch_3_step_n`` (held
                 since the first pass) and ``rate_patch_3_index_7_n`` at
                 two adjacent inputs of ``spare_7_3_nor1``; B, Metal2
                 spacing between builder 1's ``word[8]`` branch, which
                 came onto its bare stack pin from below, and
                 ``word[9]``'s wiring beside it
efef0e0          A's route ended clean in its third pass (both nets
                 routed again with wider guides; 0 antenna breaks, 0
                 router violations); B's branch took the same wiring
                 again with wider guides; both stopped by hand for the
                 next commit, which holds the stack's top via again when
                 a register's branch is routed again
================ =========================================================

In the first passes, B's router left the same one violation as in the
trial above (same-net Metal2 spacing at builder 2's ``word[9]`` branch),
which the retry routed again. Since commit bac59e7 the check between passes
splices the wiring of every pass so far into the patched database and
checks it there, as the stage's last check does (39 s on the trial
database, which it found failing on the six nets that sign-off listed).

Branch pins and later passes
----------------------------

Routes ``a28`` and ``b28`` (commit bac59e7, 7 threads each, the trial
script's own limit of 64 iterations) were still in their first pass when
the machine stopped: in every iteration from the 34th on, the router's
count stood at 36, one short for each branch pin (20 taps and 16 register
stacks) against the held wiring under it, and the late iterations took 2
to 7 minutes each. With those shorts no pass could end before its last
iteration.

Routes ``a29`` to ``a31`` and ``b30``, ``b31`` (7 threads each, 30
iterations a pass) tried the changes that the layout stage now has, one
after another; each figure below is from the route's log and reports:

- ``a29``: the held segment under each tap's pin cut for 0.23 um beyond
  each end of a 0.8 um pin, and each stack held without its top via. The
  first pass took about 12 minutes and ended with 4 router violations:
  two shorts of ``_035051_``'s branch with the held neighbours on the
  tracks beside its pin (reached from beside the pin) and two of
  ``_089726_``'s branch with its own held end. The spliced check found six
  patch nets over a ratio; ``_090991_`` (A's ``index_a`` in builder 3)
  reached 213.10 on Metal4 against 200 at ``spare_7_3_nand0/A``: its branch
  ran 239 um up Metal4 from the spare and joined its Metal4 pin over a
  Metal5 jog, so the run hung on the spare's gate alone while Metal4 was
  made. The lift passes then had no remedy for Metal4.
- ``a30``/``b30``: pins of 1.6 um (0.8 um where no held segment is long
  enough: B's ``_090991_`` has no other), pins only on segments that reach
  the driver through their own layer and below, branches longer than
  100 um ending as low as they can, and the Metal4 remedy (Metal5 blocked
  over the net's guides). A's first pass left 1 router violation
  (``_040072_``'s branch beside its pin) and 7 nets over a ratio, 2 of them
  on Metal4 (``_053503_`` 244.37, ``_090991_``); after the second pass,
  ``_053503_`` still broke the ratio on Metal4 with the same wiring, and
  ``_040072_`` kept the same violation.
- ``a31``/``b31``: the Metal5 taken by a special net for the pass instead
  of a blockage, and a tap's pin moved to its next place when its branch
  is in a router violation. A's second pass again gave ``_053503_`` and
  ``_040072_`` the same wiring and violations as its first, at the pin's
  old place, although the pin had moved and Metal5 was taken. The
  router's log shows why: it read the design once, at the first pass
  (``Reading design`` appears once), and kept it for the later passes of
  the session, so those passes never saw the nets held, the pins moved or
  the Metal5 taken since. The nets whose guides were lifted did clear in
  the second pass of ``a30`` and ``a31``; the two whose guides did not
  change kept their wiring.

Since then each later pass runs in a session of its own
(``flow/scripts/eco_route_pass.tcl``), and the next pass starts from that
session's routed database. Routes ``a32`` and ``b32`` ran every step with
one router iteration a pass, to reach the later passes quickly. A pass that
read the database written by the route's session first stopped with
DRT-0218 (guides not joined to their pins) on nets held since the first
pass, and, with the held nets' guides cleared, crashed with signal 11 in
the router's write-back of pin access points (``updateDbAccessPoints``).
The same pass read from a DEF, with the guides of the nets to route in a
file, ran to its end (status 0) on the same state, as the stage now does.
