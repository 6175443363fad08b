Clock entry trial: where the entry buffer goes
=============================================

Run ``clock_entry_trial`` took revision A from synthesis to global route
with the first version of the spare cells and clock entry buffers, at 8
threads in the project checkout. At that point the spare script placed 99
clusters on a square grid of 11 x 9 points, and ``cts_prepare.tcl`` put a
``sg13g2_buf_8`` beside each clock pin before the tree was built. The tool
skipped the pin's net, which then had one sink (CTS-0041), and built each
tree from the buffer's output as intended.

Global route read worse than release 1.0's, which the spares alone do not
explain:

.. code-block:: text

   release_1_0_a  Global route before repair: setup -0.268 ns slow, hold -0.126 ns fast, TNS -2.610 ns.
                  Global route after repair: setup 0.040 ns slow, hold 0.050 ns fast, TNS 0.000 ns.
   trial          Global route before repair: setup -0.501 ns slow, hold -0.161 ns fast, TNS -12.703 ns.
                  Global route after repair: setup -0.143 ns slow, hold 0.050 ns fast, TNS -0.289 ns.

Cause and fix
-------------

We found two causes, and the later variants ran the clock tree and global
route stages again on the trial's own placement.

- The worst path at global route (``u_tick_crossing.media_valid`` to
  ``u_builder3.issue_pair[0]``, -0.202 ns slow) was captured through
  ``u_link3_gate``. The nested-gate move of ``cts_repair.tcl`` had hung that
  gate's clock pin from the entry buffer's net, so its buffer started at the
  west pin, about 1 mm away. The entry net is now no tap (variant
  ``no_entry_tap``).
- Hold repair after the tree needed far more delay cells than in release
  1.0. Two variants in a scratch work area split the change: with the spare
  flops off the clocks but the entry buffers in place, 2,429 delay cells;
  with the spare flops on the clocks but no entry buffers, 1,705. With the
  entry buffer in place, the tool put the first buffer of each gated branch
  beside the branch's registers instead of beside its gate. The entry buffers
  now go in right after the tree is built (variant ``entry_after_tree``).

Measured on the databases after the tree:

=================== ================ ================= ================== ===========
Variant             Entry buffer     Gate to farthest  Endpoints under    Delay cells
                                     load (mean)       0.05 ns hold, fast
=================== ================ ================= ================== ===========
release_1_0_a       none             13.5 um           not measured       1,895
spare flops off     before the tree  132.0 um          not measured       2,429
no entry buffer     none             13.0 um           1,862              1,705
no_entry_tap        before the tree  132.2 um          3,625              2,561
entry_after_tree    after the tree   not measured      not measured       1,703
=================== ================ ================= ================== ===========

The hold column counts register data pins with less than 0.05 ns of hold
slack at the fast corner after the repair's delay cells were removed again
(one corner, placement parasitics).

Results
-------

============= ========================== ========================== ============
Variant       Global route before repair Global route after repair  Utilization
                                                                    after tree
============= ========================== ========================== ============
trial         -0.501 / -0.161 / -12.703  -0.143 / 0.050 / -0.289    50.4%
no_entry_tap  -0.470 / -0.197 / -16.741  +0.040 / 0.050 / 0.000     50.5%
entry_after   -0.288 / -0.069 / -4.120   +0.042 / 0.050 / 0.000     50.2%
_tree
============= ========================== ========================== ============

Setup (slow), hold (fast) and TNS in ns. The last variant meets the release
1.0 figures at global route to 2 ps. The release 1.1 runs use it, with 79
clusters on the staggered grid of the plan in place of the 99 here, so
their utilization comes out about 0.1% lower.

Not run: detailed route, ECO and sign-off of any variant. Sign-off's
structure, equiv and rtl checks passed on the first variant's database after
the tree, with the spare flops in place (rtl matched 45,681 of 45,713
points by proof and the other 32 by 20,000 random cycles, as in release
1.0).
