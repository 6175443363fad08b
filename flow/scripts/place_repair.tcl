# SETUP REPAIR
# The flow repairs setup only after the clock tree. The placed design is repaired here too, with
# ideal clocks, because long placed wires through the bank address logic otherwise leave it
# beyond 5% of the video period before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 940 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 3

# SUPPLIES
# Buffers and tie cells added since the grid was built get their supply pins here, because the
# flow itself connects them only at the final report.
global_connect
