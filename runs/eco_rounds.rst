ECO in rounds, scan input hold
==============================

Run ``revision_a_signoff`` ended its ECO at -0.080 ns of setup, with two nets
over a limit, and sign-off then read a shift-mode hold miss at the scan
inputs. This run took a copy of that routed database (``build/flow_a2``) and
ran the ECO stage again with the changed script, then the final stage and
the timing and layout groups of sign-off on the result.

Causes
------

- Setup. The ECO repaired the routed database to +0.030 ns by its own
  estimate, but routing the repaired nets moved their parasitics and the
  extraction after the ECO read -0.080 ns. The script now extracts after
  each routed round and repairs again, up to three rounds.
- Shift hold. The flow constraints leave the scan inputs without a hold
  check, while shift mode times them from the mean clock arrival. The first
  register of chain 3 sits on a gated builder branch 0.24 ns after the
  reference register::

     Startpoint: scan_in[3] (input port clocked by clk_video)
     Endpoint: u_builder1.staged[0][380]$_DFFE_PP_
                                            -0.0212   slack (VIOLATED)

  The ECO now puts a ``sg13g2_dlygate4sd3_1`` between each scan input and
  its chain. Shift setup on these paths has several nanoseconds to spare.

Rounds
------

============ =============== =========== ============== ==========================
Round        Setup, slow     Hold, fast  Nets over a    Changes
                                         limit
============ =============== =========== ============== ==========================
Routed       -0.357 ns       -0.019 ns   13
1            -0.050 ns       +0.049 ns   2              104 cells, 59 hold buffers,
                                                        8 scan delay cells
2            -0.056 ns       +0.050 ns   0              6 cells, 2 hold buffers
3            -0.027 ns       +0.050 ns   0              none
============ =============== =========== ============== ==========================

The third round made no change, and its slack moved only because the router
redid its passes. The remaining path runs from ``u_unpacker.flow_newest[44]``
to ``u_jitter_buffer.stage2_fresh[0][0]``, where two single-size cells
(``sg13g2_o21ai_1`` and ``sg13g2_xnor2_1``, which the kit has in no larger
size) drive 230 um and 120 um of wire in 0.70 and 0.76 ns. The repair could
not buffer either net::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _186045_/Y

A buffer at each such driver, placed by the ECO as it already does for nets
over a slew limit, is the next fix. It was not run.

Sign-off of the timing and layout groups
----------------------------------------

``signoff run signoff/margam_a.toml --only placement,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the final database (``--out build/signoff_a2``, 13.5 minutes) passed
placement, routing, antenna, parasitics, corners, sdc, constrained and
exceptions, and electrical and clocks apart from three pending rows that no
longer had a miss under them (removed since). Slack failed only in setup::

   fail setup/func/slow_1p08V_125C: -0.027003 ns (at least 0), u_unpacker.flow_newest[44]$_DFFE_PN0P_/Q
   to u_jitter_buffer.stage2_fresh[0][0]$_DFF_P_/D; 1 of 29394 endpoints miss, by 0.027 ns in all

============================= ===================== ==================
Item                          revision_a_signoff    eco_rounds
============================= ===================== ==================
Setup, func, slow             -0.0796 ns (1)        -0.0270 ns (1)
Hold, shift, fast             -0.0212 ns (2)        met
Pins over a slew limit        1 (bank 6 data in)    0
Pins over a capacitance limit 1 (301 fF of 300)     0
Clock pins over 150 ps, typ   0                     0
============================= ===================== ==================

The own checks on the same database (``make own-checks
FLOW_WORK=build/flow_a2``) passed scan shift, reset state, video latency,
layout and TopMetal2. The clock-tree check failed on the lead of three
packet-FIFO clock pins (1.216 to 1.272 ns against 0.8 to 1.2 ns).

DRC, LVS, gate-level simulation, equivalence, rtl, power and IR drop were not
run on this database. The script of this run looked behind one buffer at
each scan input, and the committed one follows every buffer (see
``revision_b_refit``). Revision A has one buffer there, so both place the
same delay cells.
