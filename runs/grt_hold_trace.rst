Global route hold trace on revision B
=====================================

In run ``release_1_0_b`` the repair at global route left one scan path at
-0.363 ns of hold (fast corner), ``u_jitter_buffer.bank_capture[7][63]`` to
the scan input of ``bank_data[7][2]``, and only the ECO mended it. Run
``grt_hold_trace`` rebuilt that global route stage from the release run's
``4_cts.odb`` in a scratch folder, with our hook as committed, at 4 threads.
It gave the run's figures again (99 setup and 220 hold endpoints before
repair, hold after repair -0.363 ns fast).

Cause
-----

The path misses hold at the slow corner too, by more than at the fast one
(-0.605 ns). Our summary lines (FLW-0952, FLW-0953) print hold at the fast
corner only, which hid this. The capture clock runs through the clock gate
``_213023_``, whose output net crosses bank 7 from (2077, 395) to (2095, 667)
um with 0.145 pF of wire and 1.02 ns of slew at global route, so it arrives
at 4.13 ns against 2.36 ns at the launch register (slow). With placement
parasitics the path passes (+0.253 ns fast).

The repair does not skip the endpoint. With ``set_debug_level RSZ
repair_hold 3`` it puts a delay cell on it first in each pass, as its worst
endpoint, and then takes the cell out again::

    pass 1 hold slack -0.605 setup slack 0.056
     u_jitter_buffer.bank_capture[7][63]$_DFF_P_/Q hold_slack=-0.523/-0.605 ... fanouts=1
     insert hold44106

Each take-back also resets the repair's count of inserted cells, so
RSZ-0032 reported one hold buffer where about 215 stayed. These were ruled
out: a dont_touch net, the buffer limit (20% of about 84,000 cells), our
setup margin (the cell goes again with a margin of 0), unlegalized setup
buffers, and the slew limit (0.485 to 0.539 ns at Q). With
``-allow_setup_violations`` the cell stays and the worst setup stays at
0.0559 ns, so the repair most likely saw a short drop of the worst setup
while each insertion legalized the design again. That value was not read.
The take-back is inside OpenROAD, not in our scripts.

Fallback tried
--------------

On the rebuilt stage, a few lines after the repair in
``global_route_repair.tcl`` gave every register data pin still under the
hold margin, with more than 2 ns of setup slack and not on a macro, up to
three ``sg13g2_dlygate4sd3_1`` beside its load. One endpoint qualified and
took two cells. The path then passed at +0.595 ns slow and +0.157 ns fast,
with setup at 0.056 ns and no TNS. One cell left -0.083 ns at the fast
corner.

The fallback is not in the flow, because the release 1.1 runs were past
global route when the trace ended, and their global route stage stays as
it was. Revision B's global route in run ``release_1_1_b`` left -0.070 ns of
hold on ``u_config_bridge.link_channel_status[132]``'s scan input, with the
same warning (RSZ-0064) after the repair took its cells back.

Not run: the rest of the hook after the fallback (second pass, antennas),
detailed route, the ECO, revision A and sign-off on the rebuilt stage. The
worst fast hold after the fallback read -0.076 ns on another endpoint,
likely the packet FIFO's ``A_DIN[6]`` that the release log shows at that
figure; which endpoint it was was not checked.
