Revision A from synthesis to sign-off
=====================================

This was ``make signoff`` of revision A from an empty work area on the frozen
RTL, with setup repair at placement (``placement_repair``), the stitch script
that keeps registers without reset off the chain tails and buffers the scan
ports, and the ECO script of that day. It ran synthesis to GDS, the hand-off
views and the whole of ``signoff run signoff/margam_a.toml``, followed by
the own checks.

The ECO stage first stopped on its first try::

   [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net net28704
   Error: eco.tcl, 203 RSZ-3003

The script marked the nets that are over the fanout limit by their antenna
diodes alone as do-not-touch before it buffered the nets over a slew or
capacitance limit, and one net was on both lists. The marking now comes
after the buffers, and the stage was run again from the routed database. The
view step then stopped because this release of the flow names each corner's
Liberty view ``margam_aemb_CORNER.lib``, which the Makefile now copies.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Worst hold, fast
     - Other
   * - Placement (ideal clocks)
     - -0.003 / 0 ns
     -
     - 13 endpoints repaired at placement
   * - Clock tree
     - +0.05 / 0 ns
     - +0.05 ns
     - 2,008 delay cells, 48.3%
   * - Global route, before repair
     - -0.243 / -6.45 ns
     - -0.066 ns
     - 
   * - Global route, after repair
     - +0.053 / 0 ns
     - -0.015 ns
     - no overflow (Metal2 41.7%, Metal3 41.1%)
   * - Detailed route
     - -0.357 / -1.59 ns
     - -0.019 ns
     - 0 violations, 0 antenna violations, 13 nets over a slew or capacitance limit
   * - After the ECO
     - -0.080 / -0.08 ns
     - +0.049 ns
     - 96 cells new or resized, 59 hold buffers, 2 nets over a limit

Sign-off
--------

Every check of ``signoff run signoff/margam_a.toml`` ran on this database.
Lock, design, size, structure, crossings, equiv, placement, grid,
parasitics, corners, LVS, bench, coverage, macros, exceptions, sdc,
constrained, gatesim, routing, power, mutants and IR drop passed. The bench
passed its twelve runs in 18.1 s of simulation, mutants caught 27 of 30 and 16
of 20, the workload drew 88.5 mW at the typical corner, and the static drop
was 0.10% on VDD and 0.05% on VSS. These failed:

- slack: setup -0.0796 ns on one endpoint (``u_unpacker.flow_newest[44]`` to
  ``u_jitter_buffer.stage2_fresh[0][0]``), and shift hold -0.0212 ns on two
  endpoints behind ``scan_in[3]`` and ``scan_in[0]``.
- electrical: ``u_jitter_buffer.u_bank6.u_macro/A_DIN[56]`` at 0.605 ns of
  slew against 0.595 ns, and ``place28760/X`` at 301 fF against 300 fF.
- rtl: 77 registers and 104 macro inputs of the jitter buffer, from the name
  pairing of ``bank_address`` that ``signoff/pending`` describes.
- clocks and electrical also failed on two pending rows with no miss left
  under them (the clock slew and scan port buffer rows of the run before).

DRC has no result. Two of its three items passed, and the kit deck did not
end in time::

   ERROR drc          2 of 3 items passed, 11788 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

Two ECO runs, the bench of the reset release check and three other sign-off
runs shared the machine with it. The ``record`` check failed too, because
``runs/signoff.csv`` has no row yet. The run ended in::

   SIGNOFF FAIL margam_a (not signed off): 24 passed; failed: rtl, drc, slack, clocks, electrical, record

Run ``eco_rounds`` took the ECO of this database again with the script that
the misses above led to.

Not checked
-----------

The run was made from an empty work area with the RTL and scripts of commit
cc02253, except ``eco.tcl``, which was then the one-round script with the
diode marking moved (the round loop and the scan-input delay cells came after
it). The views were written for this database. Its own checks passed scan
shift, reset state (the chain tails now have a reset), video latency, layout
and TopMetal2, and the clock-tree check failed on the lead of three
packet-FIFO clock pins (1.216 to 1.272 ns against 0.8 to 1.2 ns).
