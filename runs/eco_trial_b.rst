ECO trial on revision B: best round, buffers at the driver's pin
================================================================

Run ``revision_b_refit`` ended with two misses that the ECO script of that
time could not repair: -0.075 ns of setup in builder 0, kept from its third
round although the second had read -0.009 ns, and
``u_jitter_buffer.u_bank7.u_macro/A_DOUT[26]`` at 76.56 fF against the
macro's 64 fF. Run ``eco_rounds`` on revision A had left -0.027 ns on a path
through two single-size cells on long wires. The ECO script was changed in
three ways:

- The buffer for a net over a slew or capacitance limit goes to the
  driver's pin, not to the driving cell's origin, which for an SRAM output
  is the far corner of the macro.
- On the 50 worst failing setup paths, a driver of the smallest size (no
  larger cell of its function in the kit) or an SRAM output whose net spans
  more than 100 um half-perimeter gets an ``sg13g2_buf_4`` at its pin.
- The best round is kept: hold, slew, capacitance and far clock pins met
  first, then the better setup slack.

This trial ran the ECO stage of commit fecd90e alone on a copy of
``revision_b_refit``'s routed database (``5_3_fillcell.odb``), at 4 threads
(``build/eco_test_b``). It ran neither the final stage nor sign-off. The
SRAM clock lead repair that commit 75f4e87 added later was not part of it.

Rounds
------

By the ECO's own extraction, slow corner for setup and fast for hold:

============ =========== =========== ============== ==============================
Round        Setup       Hold        Nets over a    Changes
                                     limit
============ =========== =========== ============== ==============================
Routed       -0.195 ns   -0.028 ns   18             (as routed)
1            +0.036 ns   -0.049 ns   0              136 new or resized cells, among
                                                    them 6 long-wire buffers, 8
                                                    scan delay cells, 91 hold
                                                    buffers
2            +0.036 ns   +0.050 ns   0              3 hold buffers
============ =========== =========== ============== ==============================

The log's last line::

   [INFO FLW-0963] After the ECO, round 2 kept: setup 0.036 ns, hold 0.050 ns, 0 nets over a slew or capacitance limit.

The ECO stopped after round 2 because nothing was left to repair. On the
same database the ECO of ``revision_b_refit`` had read -0.078, -0.009 and
-0.075 ns over three rounds. The timing repair of round 1 still printed the
warning on two drivers::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _128198_/Y

Whether those two nets were among the six that the new step buffered was
not looked up; the setup figure after the round is met either way.
``u_bank7.u_macro/A_DOUT[26]`` was among the 18 nets over a limit and was
not over one after round 1.

Decision
--------

The changed ECO went into the flow unchanged. Revision B is built again
from the start with it, together with revision A.
