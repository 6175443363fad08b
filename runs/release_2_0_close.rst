Release 2.0 layout runs that close the ECO
==========================================

Runs ``release_2_0_close_a`` and ``release_2_0_close_b`` lay out both
revisions from the stage inputs of commit bd03790 (the RTL at the head and
the spare grid of design review row 46) in a new work area on a new
machine, at 8 threads. Revision A ran on cores 0 to 7 with ``make
REVISION=a place`` and then one ``make`` per stage, and revision B on cores
7 to 14 once A's placement was in place. Every stage to detailed routing
gave the figures of runs ``release_2_0_regrid_a`` and ``_b`` again (2,223
delay cells and 49.8% after A's clock tree, global route after repair
+0.035 ns and +0.012 ns), so the flow repeats at a fixed thread count on
this machine too. The ECO ran from ``eco.tcl`` of commit 6eca51b, and the
views, sign-off and own checks ran in a clone of commit a96f487 beside the
project checkout, whose work area it shared (``make check-stages``: every
stage equal for both revisions).

.. list-table::
   :header-rows: 1

   * - Stage (wall clock)
     - Revision A
     - Revision B
   * - Synthesis (B: A's scan netlist) to placement
     - 9 min 38 s
     - 9 min 45 s
   * - Clock tree
     - 5 min 22 s
     - 5 min 34 s
   * - Global route with repair
     - 8 min 38 s
     - 9 min 19 s
   * - Detailed route and fill
     - 53 min 47 s
     - 50 min 59 s
   * - ECO (second start)
     - 67 min 45 s, three rounds
     - 64 min 38 s, two rounds
   * - Final and views
     - 11 min 8 s
     - 11 min 20 s
   * - ``signoff run ... --record`` (``-j 5``, beside the other revision)
     - about 67 min
     - about 58 min

The stages took about half their time on the previous machine.

Why the ECO missed setup
------------------------

The ECO first ran as in the earlier runs, with path reports added. Revision
A read -0.554 ns routed and -0.045 ns after round 1, as in run
``release_2_0_regrid_a``. The worst path after round 1 runs from
``u_tick_crossing.media_valid`` to ``u_builder1.issue_pair[2]``. It read
+0.025 ns on the routed database and the repair's estimate gave the design
+0.033 ns; its data delay did not change, but its launch clock came 0.078
ns later::

    routed   clkbuf_2_0_2_clk_video/X  fanout 2  0.126 pF   clkbuf_3_1_0 0.195 ns
    round 1  clkbuf_2_0_2_clk_video/X  fanout 3  0.187 pF   clkbuf_3_1_0 0.268 ns

Round 1 had moved bank 6's early clock buffer (lead 0.655 ns) up onto
``clknet_2_0_2_clk_video``, and its new wire loaded that trunk. The repair
of the same round timed the trunk with its old parasitics, so it could not
see its subtree arrive later. In run ``release_2_0_regrid_a``, round 2 then
moved banks 4 and 6 up again at leads of 0.828 and 0.807 ns, inside the
plan's window of 0.8 to 1.2 ns, onto ``clknet_2_0_2`` and the higher
``clknet_2_0_1``, and setup fell to -0.140 ns.

Commit 6eca51b moves pins up at a lead under 0.85 ns on the routed database
only, and in later rounds only under 0.80 ns, so that rounds 2 and 3
repair data paths against a measured clock. Both ECO stages were stopped in
their first round and started again with it.

.. list-table::
   :header-rows: 1

   * - ECO reading (setup slow, hold fast)
     - Revision A
     - Revision B
   * - Routed
     - -0.554 ns, -0.016 ns; 31 nets over a limit, 19 far clock nets
     - -0.439 ns, -0.060 ns; 26 nets, 24 far clock nets
   * - Round 1 (516 and 407 cells new or resized)
     - -0.045 ns, +0.020 ns; 4 nets, 3 far clock pins
     - -0.023 ns, -0.124 ns; 3 nets, 3 far clock pins
   * - Round 2 (22 and 42 cells)
     - +0.045 ns, +0.051 ns; no net, no far pin; bank 0 leads 1.152 ns
     - +0.022 ns, +0.049 ns; no net, no far pin; kept
   * - Round 3 (one delay cell at bank 0's clock pin)
     - +0.045 ns, +0.051 ns; kept
     -

Sign-off
--------

``signoff run signoff/margam_x.toml -D results=... --record -j 5`` in the
clone, both revisions side by side, with each revision's ``make
REVISION=x own-checks`` beside it (A's was held for 4 minutes while B's
antenna deck ran, to keep memory free):

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off
     - Own checks
   * - A
     - SIGNOFF OPEN: 28 passed, ``rtl`` open on its ``tool:`` row; setup
       +0.0449 ns, hold +0.0506 ns, shift setup +0.5338 ns, clock slew
       128.6 ps, port registers within 0.495 ns of the mean (bar 0.5),
       power 98.05 mW, static drop 0.136%, wire length 6.173 m
     - every one passed: utilization 50.13%, spares 223.6 um at the
       farthest cell, strict antenna deck 8 markers at 220 or below,
       lockstep 18 outputs equal over 20,568 ``clk_video`` cycles
   * - B
     - SIGNOFF PASS: 30 passed (``frozen`` and ``rtl`` among them); setup
       +0.0216 ns, hold +0.0437 ns, shift setup +0.7153 ns, clock slew
       134.8 ps, port registers within 0.395 ns, power 95.64 mW, static
       drop 0.085%, wire length 6.073 m
     - every one passed: utilization 52.59%, spares 222.6 um, strict
       antenna deck no marker, lockstep equal

The ``rtl`` check on A's final netlist reported::

    fail outputs: 1 of 127 outputs differ from the RTL: s_axil_wready
    fail registers: 2152 of 14523 registers' next states differ from the RTL
    fail macros: 256 of 2872 macro inputs differ from the RTL
    note: 292 registers of the RTL have no partner

B's final netlist is laid out from A's scan netlist and carries the same
logic, and the same command passed it in the same session (7 of 7 items,
32 of 47,387 compare points on random cycles). ``equiv`` proves A's final
netlist equal to the synthesized one. Earlier in the session the command
failed A's synthesized database (``--only rtl -D stage=1_synth``) in the
same way, with 12,330 of 14,100 registers. We keep A's ``tool:`` row, with
``make check-rtl-lockstep`` passing in its place, and removed B's row and
both spare-reach rows.

Global route against extraction
-------------------------------

The routed databases read far worse than global route (A: -0.554 against
+0.035 ns), from nets such as ``u_jitter_buffer.read_data[252]``, which
read 0.145 pF at global route and 0.290 pF extracted at maximum RC. A
correlation of all 84,588 signal nets of A's routed database (global-route
estimate against the ECO's nominal extraction) gives:

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - Extracted over estimated wire capacitance
   * - under 50 um
     - 62,883
     - 0.58
   * - 50 to 200 um
     - 15,952
     - 0.81
   * - 200 to 500 um
     - 3,726
     - 1.05
   * - 500 to 1,000 um
     - 1,235
     - 1.27
   * - over 1,000 um
     - 792
     - 1.30

A least-squares fit of the extracted capacitance on the routed length per
layer gives 0.144, 0.153, 0.163 and 0.174 fF/um on Metal2 to Metal5, where
the platform's layer values are 0.169, 0.183, 0.166 and 0.086 fF/um. The
long nets run mostly on Metal5, whose estimate is half the extracted
value, and the slow corner adds 12% at sign-off, so every stage before the
ECO times long nets optimistically. The flow was not changed for it in
these runs, since it would change every stage from placement.

``signoff run signoff/margam_b.toml ... --release -j 5`` in the same clone
at commit 78763ec, which removes B's rows from ``signoff/pending``, printed
SIGNOFF PASS with 31 checks passed, ``record`` among them.

Not done
--------

- No ``--release`` run of revision A, whose ``rtl`` row stays listed.
- The extra DRC rule sets and the density rules were not run on these GDS
  files.
