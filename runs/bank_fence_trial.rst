Fence for the registers of banks 6 and 7
========================================

Run ``bank_fence_trial`` tried to keep the write and capture registers of
banks 6 and 7 beside their south-facing pins, which the plan asks for and
which would remove the detours behind the strict antenna markers and the SRAM
pin slews of runs ``revision_a_outline`` and ``revision_b_outline``. It ran
revision A from synthesis in a clone of commit 5364607 with one change to
the scripts, twice.

In that change the floorplan script made an exclusive region for each of the
two banks, 12 rows (45.36 um) deep, along the pin edge just outside its
keep-out and as wide as the macro, with a group of the registers named
``u_jitter_buffer.bank_*[6]`` or ``[7]`` (108 each). The placement read
those registers in the central band before (``bank_data[6]`` at 779 to 817
um, with banks 4 and 5, against bank 6's pins at 510 um).

Global placement stopped at once::

   [INFO FLW-0905] Bank 6 registers fenced along its pin edge: 108.
   [INFO FLW-0905] Bank 7 registers fenced along its pin edge: 108.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

A second try moved the same registers (213 a bank after global placement,
since the scan swap names them there) into those strips after global
placement and before the chains were stitched, twelve rows deep in order of
their x, and left the rest to placement repair and legalization (largest
move 131.7 um). Placed timing then failed its bar::

   FAIL clk_video  worst slack  -1.226 ns, bar -0.337 ns (5% of 6.734 ns)
   PASS clk_fabric worst slack   0.000 ns, bar -0.400 ns (5% of 8.000 ns)

The worst path was inside builder 3 (``head[0]`` to ``offer_entry[0]``),
through a chain of fifteen ``rebuffer*`` cells that placement repair had
strung, not through a bank 6 or 7 register; TNS was -15.91 ns. The run was
stopped at the clock tree. Neither change was kept, and the cause of the
divergence in the first try was not traced.
