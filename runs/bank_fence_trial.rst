Fence for the registers of banks 6 and 7
========================================

Run ``bank_fence_trial`` tried to keep the write and capture registers of
banks 6 and 7 beside their south-facing pins, which the plan asks for and
which would remove the detours behind the strict antenna markers and the SRAM
pin slews of runs ``revision_a_outline`` and ``revision_b_outline``. It ran
revision A from synthesis in a clone of commit 5364607 whose floorplan
script had one change, which was not kept.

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

Neither a smaller density penalty, an inclusive region nor moving the
registers after global placement was tried. The cause of the divergence was
not traced.
