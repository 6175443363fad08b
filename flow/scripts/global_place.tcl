# AFTER GLOBAL PLACEMENT
# The spare clusters are created (revision A) or taken over from the netlist (revision B) and
# placed first, so that the scan stitch sees them and leaves them out. Only revision A stitches
# the chains: revision B keeps those of revision A's scan netlist.
source $::env(MARGAM_SCRIPTS)/spares.tcl
if {$::env(REVISION) eq "a"} {
  source $::env(MARGAM_SCRIPTS)/scan_stitch.tcl
}
