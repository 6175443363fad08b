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
equal to ``!prime`` and nets for index 5 or 7, index bits 2 to 0 all set,
and index 17. With them the patch is ten gates over two clusters a builder.
With every net outside the patch held, A's patch paths read:

================================== ========== ==========
Figure                             Slow, max  Fast, min
================================== ========== ==========
Worst patch path (A)               +0.855 ns  +0.401 ns
Worst patch path (B)               +1.041 ns  +0.401 ns
Whole design, A (flow SDC)         +0.3225 ns +0.0477 ns
Whole design, B (flow SDC)         +0.3271 ns +0.0462 ns
================================== ========== ==========

B's whole-design setup equals the release database's in the same session
(+0.3271 ns), so the patch moved no other path. No delay cell was needed.

Wiring
------

Rerouting every patch net still left violations where a net that keeps
pins had to reach them again among held neighbours (a flop's D pin, a
decode input's driver). Keeping such a net's wiring as a regular net made it
worse (98 and 113 violations), because the router moved it. The wiring now
works in three ways (plan, Metal-only change): new nets in full, nets that
only gain inputs keep their wiring and get a branch to a pin drawn on it,
and each moved register pin keeps its via stack for the new net. B then
routed with no violation. A kept one or two short violations where a branch
pin lay on a short jog beside another net's via; branch pins now prefer long
segments on the upper layers.

On B's patched database (route with no violation, 102 patch nets):

- ``check-masks``: 10 layers below Metal1 equal by XOR and 718,945 cell
  placements equal; 85,434 nets outside the patch, clock nets included,
  with their release 1.1 wiring. Metal1 to Metal5 and Via1 to Via4 differ.
- ``signoff run signoff/margam_b_eco.toml --only frozen,routing,antenna``:
  frozen passed (base layers, clock tree, pins, outline, ports); antenna
  failed on one net, ``rate_patch_3_word9`` on Metal4 at the D pin of
  builder 3's ``word[9]`` (ratio 421.65 against 200). A's database failed
  antenna on two nets at 209.72 and 205.97. A diode in the cluster does not
  help while the net climbs to Metal5 between the cluster and the gate, so
  the patch now routes on Metal2 to Metal4 and builder 3 takes two diodes.

Not run in this trial: the sign-off run of either ECO configuration as a
whole, the own checks other than the mask comparison, and the views.
