Diodes at SRAM inputs on long wires
===================================

Runs ``revision_a_diodes`` and ``revision_b_diodes`` redid the ECO of runs
``revision_a_outline`` and ``revision_b_outline`` on commit 5c5d773, which
gives each SRAM input at the end of a long wire an antenna diode of its own.
Both were made in the checkout's work area at 8 threads, each on seven
cores, beside a one-core DRC run. Revision B started from its routed
database. Revision A's global-route stage had been built on an older commit
(9bffccf), so make ran A's global and detailed routes again before the ECO.
They gave the same figures as before, which settles what the earlier record
left to reasoning::

    [INFO FLW-0952] Global route before repair: setup -0.268 ns slow, hold -0.126 ns fast, TNS -2.610 ns.
    [INFO FLW-0950] Nets over a slew or capacitance limit at global route: 4.
    [INFO FLW-0954] Drive buffers at global route: 4, of which 3 at their loads.
    [INFO FLW-0953] Global route after repair: setup 0.040 ns slow, hold 0.050 ns fast, TNS 0.000 ns.
    [INFO FLW-0960] Routed: setup -0.441 ns, hold -0.012 ns, 9 nets over a slew or capacitance limit.

Cause
-----

The stricter antenna deck (the kit's deck with a diode counted only where
the metal being etched reaches it) marked one SRAM input in each revision:
247.7 on an input of the packet FIFO's high macro in A, and 261.0 on
``B_ADDR[2]`` of the same macro in B, 411 um from the ``sg13g2_buf_2`` that
drives it, against a limit of 200. OpenROAD's antenna check passed both,
since it credits the driver's diffusion, and the driver joins such a wire
only on a higher metal. While the lower metal is etched the SRAM gate sees
the long wire alone. Many SRAM inputs are in the same position: 321 in A
and 256 in B lie more than 200 um from every other pin of their net.

Fix
---

The ECO places an ``sg13g2_antennanp`` just off the macro's pin edge for
each such input (``flow/scripts/antenna_diodes.tcl``) and legalizes it with
the other new cells, and every touched net is routed again. A trial on both
final databases placed the diodes within 13 um of their pins. Revision A's
ECO, round 1::

    [INFO FLW-0959] SRAM inputs more than 200.0 um from every other pin of their net: 321.
    [INFO FLW-0955] SRAM input pins over their slew limit given a buffer on 3 nets.
    [INFO FLW-0958] SRAM inputs more than 200.0 um from every other pin of their net given a diode: 320.
    [INFO FLW-0962] ECO cells new or resized 441, nets rerouted 562.
    [INFO ANT-0002] Found 12 net violations.
    [INFO FLW-0968] ECO round 1: setup -0.004 ns, hold 0.044 ns, 5 nets over a slew or capacitance limit, 0 far clock pins.
    [INFO FLW-0968] ECO round 2: setup 0.045 ns, hold 0.002 ns, 0 nets over a slew or capacitance limit, 0 far clock pins.
    [INFO FLW-0963] After the ECO, round 2 kept: setup 0.045 ns, hold 0.002 ns, 0 nets over a slew or capacitance limit.

One input in A and five in B had a buffer of their own beside them by then,
so 320 and 251 diodes went in. The router's 12 antenna nets in A (9 in B)
were mended by OpenROAD's repair in the same round. Revision B kept round 2
at +0.037 ns of setup and +0.050 ns of hold.

The strict check now fails only above a ratio of 220, which the sign-off
command's notes on closing (ihp-sg13g2) allow to stand against the deck's
200 in this stricter reading. Markers at 220 or below are still listed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A outline
     - A diodes
     - B outline
     - B diodes
   * - ECO, round kept
     - 2: +0.025 / +0.048 ns
     - 2: +0.045 / +0.002 ns
     - 3: +0.045 / +0.050 ns
     - 2: +0.037 / +0.050 ns
   * - ECO time
     - about 50 min
     - 42 min
     - about 50 min
     - 47 min
   * - Setup, functional, slow (sign-off)
     - +0.0253 ns
     - +0.0451 ns
     - +0.0454 ns
     - +0.0369 ns
   * - Hold, fast (sign-off)
     - +0.0483 ns
     - +0.0023 ns
     - +0.0501 ns
     - +0.0502 ns
   * - Shift setup, slow
     - +0.206 ns
     - +0.189 ns
     - +1.294 ns
     - +1.294 ns
   * - Clock slew, typical
     - 134.3 ps
     - 134.7 ps
     - 118.6 ps
     - 117.4 ps
   * - Power, workload
     - 90.3 mW
     - 90.4 mW
     - 87.7 mW
     - 87.8 mW
   * - Static drop VDD / VSS
     - 0.068% / 0.104%
     - 0.068% / 0.098%
     - 0.055% / 0.062%
     - 0.055% / 0.062%
   * - Utilization (own check)
     - 49.78%
     - 49.81%
     - 52.19%
     - 52.21%
   * - Wire length
     - 5.813 m
     - 5.813 m
     - 5.763 m
     - 5.764 m
   * - Strict antenna markers over 200
     - 26 on 6 gates, up to 247.7
     - 16 on 4 gates, up to 200.9
     - 18 on 4 gates, up to 261.0
     - 8 on 2 gates, 200.3
   * - Verdict
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (30)

Both SRAM markers are gone. What the strict deck still marks is under 220:
in A, the scan inputs of ``u_jitter_buffer.bank_data[4][5]`` and ``[4][17]``
(200.9 and 200.8) on nets that start at bank 6 write registers in the
central band, and in B an ``sg13g2_buf_2`` input about 950 um from its
driver (200.3). All own checks of ``make signoff`` passed on both
(strict antenna 1,702 s in A and 1,670 s in B). Router violations, DRC
markers and LVS differences were 0 in both.

Revision A's hold fell to +0.0023 ns on a scan path (``bank_write[6]`` to
the scan input of ``u_unpacker.decided_global[3]``). The ECO stopped at
round 2 because it took any hold of 0 or more as met, and it read +0.002
ns, as sign-off did. Commit f536524 counts a round as met only from 0.02 ns
of hold, so such a round is repaired again. That commit was not used here.

Unrun and open
--------------

- ``make drc-extra`` ran beside these runs on one core, on the GDS of run
  ``revision_a_outline`` (its SHA-256 begins 3a77aa4f), from 14:42. The
  sign-off command runs the kit's extra rule sets as one flat KLayout job
  (``sg13g2_maximal.drc``), so no set ends on its own. A memory guard ended
  it at 15:56, when free memory fell to 2 GB while revision B's sign-off,
  revision A's ECO and a views trial ran. It was started again at 17:57 on
  the GDS of run ``revision_a_diodes`` (SHA-256 beginning 52202bc5) and had
  not ended when this record was written.
- The kit's density rules were not run.
- The views of both runs were written again with the hand-off views of
  commit 2a08366 (``make -o final views``), whose constraints differ from
  the ones the flow used here only by the arrivals that commit 0b6f805 gives
  the scan and functional inputs. Their checks are in the integration notes.
