Release 1.2
===========

Release 1.2 sends RATE 0x211 in word 7 of every audio control packet and
moves the checksum word by +0x110 (interface note, audio control packet),
made in metal alone on release 1.1's databases of both revisions (plan,
After release 1.1: a metal-only functional change). The release commit is
dce44f4. Runs ``release_1_2_a`` and ``release_1_2_b`` were made in a fresh
clone of that commit beside the project checkout, with 8 threads, revision
A on cores 7 to 14 and revision B on cores 0 to 6. The clone's work area
held release 1.1's flow work area (built from commit 8ae89ff) and nothing
of the ECO, the views or sign-off; ``make check-stages`` printed every
stage input of both revisions equal to it before anything ran.

Commands, in the clone (``run.sh`` of the release runs)::

    make check-stages REVISION=a
    make check-stages REVISION=b
    make signoff REVISION=a ECO_THREADS=8 SIGNOFF_ARGS=--record
    make eco-views REVISION=b ECO_THREADS=8          # beside A's make signoff
    signoff run signoff/margam_a_eco.toml --release --out build/signoff/release_a_eco
    make signoff REVISION=b ECO_THREADS=8 SIGNOFF_ARGS=--record
    signoff run signoff/margam_b_eco.toml --release --out build/signoff/release_b_eco

Each ``--release`` run started once its revision's ``signoff run`` inside
``make signoff`` had printed its verdict, beside that revision's own
checks. Revision B's ``make signoff`` started once A's ``make signoff`` and
A's ``--release`` run had ended, so that the two revisions' sign-off runs
and strict antenna decks never ran together.

@@STATUS

How the runs reached the release commit
---------------------------------------

The release runs were started eight times. The first seven stopped in the
ECO layout stage, each on a fault that the next commit fixed; the table in
``runs/rate_eco_trial.rst`` (Release run attempts) and its section Branch
pins and later passes give them. The seventh, at commit efef0e0, routed A
clean in three passes, while B's branch of builder 1's ``word[8]`` kept one
Metal2 spacing violation; it was stopped, and commit dce44f4 holds a
register stack's top via again when its branch is routed again. The eighth
run, at dce44f4, is the release run. Every attempt printed every stage
input equal with ``make check-stages`` and passed ``check-base``.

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
       beside it); 7 nets over an antenna ratio once spliced: 5 on Metal3
       (lifted), ``_053503_`` and ``_090991_`` on Metal4 (Metal5 taken)
     - 1 router violation (builder 1's ``word[8]`` branch beside
       ``word[9]``'s via); 2 nets over a ratio: ``rate_patch_3_word7``
       on Metal3 (lifted), ``rate_patch_2_word4`` on Metal4 (Metal5 taken)
   * - 2
     - ``_040072_``'s pin moved to its next place; 0 nets over a ratio; 1
       router violation: Metal2 spacing between ``rate_patch_3_step_n``
       and ``rate_patch_3_index_7_n`` at two inputs of
       ``spare_7_3_nor1``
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
Base views, ``check-base`` and the patch                3 min 26 s   3 min 20 s
Route, all passes, and the antenna checks between them 16 min 38 s  14 min 27 s
Splice, its antenna check, final report and GDS        4 min 7 s    3 min 56 s
Then up to the ECO views' manifest                     7 min 31 s   3 min 10 s
====================================================== ============ ============

A's last step also holds the resynthesis of the patched copy and a second
build of the base views, which ``eco-views`` makes again on its way (B's
started 60 s after A's, by the script).

Sign-off
--------

@@SIGNOFF

New paths
---------

``make eco-paths``'s commands (run by the release script after each
revision's views, without make's rebuild of the base views) read the ECO
database with the ECO views' SDC and SPEF, one mode and corner a session,
and list the slack at every patch gate output (40) and moved register D pin
(16):

@@PATHS

Views
-----

@@VIEWS

What failed, and what was not run
---------------------------------

@@MISSED
