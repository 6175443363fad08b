Revision B from revision A's scan netlist
=========================================

This was the first build of revision B. Its flow wrote the netlist of
revision A's global placement, after the chains were stitched, as B's
synthesized netlist, and ran floorplan, placement with setup repair, the
clock tree, global and detailed routing and the ECO in the outline of 2,688.00
x 1,961.82 um (core 5.094 mm2). No synthesis, scan replacement or stitching
ran. Both revisions use the same scripts. The run used 8 threads beside
revision A's detailed routing and sign-off.

The first ECO used the one-round script of run ``revision_a_signoff`` and
ended at -0.076 ns of setup and -0.051 ns of hold. It was run again with the
script of ``eco_rounds``, whose scan-input step first found no chain behind
B's scan inputs: B's inputs pass through two buffers in a row (the port
buffer of A's stitch and the one that B's own placement adds), and the step
looked behind one. It now follows every buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Worst hold, fast
     - Other
   * - Placement (ideal clocks)
     - +0.035 ns
     -
     - 41 endpoints repaired at placement, 46.2%
   * - Clock tree
     - +0.03 ns
     - 0.00 ns
     - 1,775 delay cells, 50.7%
   * - Global route, before repair
     - -0.514 ns
     - -0.050 ns
     - 14 nets over a slew or capacitance limit
   * - Global route, after repair
     - +0.072 ns
     - +0.008 ns
     - no overflow (Metal2 41.9%, Metal3 43.6%)
   * - Detailed route
     - -0.195 ns
     - -0.028 ns
     - 0 violations, 0 antenna violations, 18 nets over a limit
   * - ECO, one round
     - -0.076 ns
     - -0.051 ns
     - the script of ``revision_a_signoff``
   * - ECO round 1
     - -0.078 ns
     - -0.045 ns
     - 123 cells, 91 hold buffers, 8 scan delay cells
   * - ECO round 2
     - -0.009 ns
     - +0.050 ns
     - 5 cells
   * - ECO round 3
     - -0.075 ns
     - +0.050 ns
     - 1 cell; the router's rerun moved the worst path

The ECO writes its last round, not its best, so B kept -0.075 ns where the
second round had -0.009 ns. The path runs inside builder 0
(``u_builder0.u_data.select_index[3]`` to ``select_word[9]``). One net stayed
over its limit in every round: ``u_jitter_buffer.u_bank7.u_macro/A_DOUT[26]``
at 0.08 pF against 0.06 pF. The ECO puts the buffer for such a net at the
driver's origin, which for a macro is its corner and not its pin, so the
buffer did not shorten the wire. Both are fixes for the ECO script.

Sign-off and own checks
-----------------------

``signoff run signoff/margam_b.toml --only frozen,placement,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(``--out build/signoff_b``, 9.5 minutes) passed frozen (the final netlist's
logic equals revision A's scan netlist), placement, routing, antenna,
parasitics, corners, clocks, sdc, constrained and exceptions, and failed::

   fail setup/func/slow_1p08V_125C: -0.075096 ns (at least 0), u_builder0.u_data.select_index[3]$_DFFE_PN0P_/Q
   to u_builder0.u_data.select_word[9]$_DFFE_PN1P_/D; 2 of 29393 endpoints miss, by 0.09711 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_jitter_buffer.u_bank7.u_macro/A_DOUT[26] 76.56 fF (at most 64)

``make own-checks REVISION=b`` passed scan shift (chains of 1,844, 1,845 and
1,562 flops, as in A), reset state, video latency (6 cycles on all links),
TopMetal2 and layout, whose items include::

   PASS outline: die 2688.00 x 1961.82 um, 94.9% of the height of A
   PASS utilization: 50.9% (cells 1654947 um2, macros 937978 um2, core 5094189 um2, limit 56%)
   PASS south_pin_order: 206 south pins in the order of the revision A
   PASS pins_match_a: north, west and east pins at the same distance from the north-west corner as in A

The clock-tree check failed on the lead of two packet-FIFO clock pins (1.240
and 1.225 ns against 0.8 to 1.2 ns).

A second run, ``--only lock,size,equiv,structure,crossings,macros,grid,lvs,power,ir``
(``--out build/signoff_b2``, 23 minutes), passed every one of those checks:
the final netlist is equal to revision A's synthesized netlist, and LVS is
clean with the SRAMs as black boxes. The workload drew 86.4 mW at the typical
corner, and the static drop was 0.06% on each rail.

DRC, gate-level simulation and the rtl check were not run on revision B,
and neither were the bench, coverage and mutants, which read only the RTL
that both revisions share. Views were not written.

