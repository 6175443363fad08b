Setup repair on the placed design
=================================

The placement made after the scan-tail and scan-port changes of
``scan_stitch.tcl`` read -0.421 ns on ``clk_video`` at the slow corner with
ideal clocks, against the bar of -0.337 ns (5% of 6.734 ns). Run
``frozen_rtl_run``, on the same RTL, had placed at +0.015 ns. The worst path
ran from ``u_builder3.head[0]`` to ``u_jitter_buffer.bank_address[0][8]``
through 28 cells. Most of its delay sat in small drivers on long placed
wires, for example a ``sg13g2_nand3_1`` that took 0.738 ns to drive a
``sg13g2_buf_8``::

   0.738    6.242 v _141333_/Y (sg13g2_nand3_1)
   0.351    6.593 v place25375/X (sg13g2_buf_8)
           -0.421   slack (VIOLATED)

The flow sizes cells for slew and capacitance at placement but repairs setup
only after the clock tree, so a placement that lands the bank address logic a
little further apart shows the raw cell sizes. The logic depth itself is the
same as in the run that met the bar, so we added setup repair to the placement
stage (``place_repair.tcl`` in ``POST_DETAIL_PLACE_TCL``) rather than
changing the frozen RTL. It runs ``repair_timing -setup`` with the flow's
margin of 0.05 ns on placement parasitics and then legalizes again.

On the run of ``make signoff`` that followed, the repair took 10 seconds::

   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT

============ ============ ============== ==================
Clock        Before       After          Bar
============ ============ ============== ==================
clk_video    -0.421 ns    -0.003 ns      -0.337 ns
clk_fabric   +0.222 ns    +0.195 ns      -0.400 ns
TNS          -3.18 ns     0.00 ns
============ ============ ============== ==================

The clock tree stage of the same run then started from +0.05 ns after its own
repair. The placed-timing check (``make placed-timing``) runs in CI again.
