# Applies the metal-only patch to a copy of the released database and takes the wiring off every
# net whose pins changed. A net that only gained a pin is routed again as well: the router did
# not add a branch to the old wiring but moved it, against neighbours that it may not move. Environment: MARGAM_BASE_ODB, MARGAM_PATCH, MARGAM_EDIT (output prefix).
read_db $::env(MARGAM_BASE_ODB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

source $::env(MARGAM_PATCH)

# PATCH NETS
set unwired 0
# A net that only gained spare inputs keeps its wiring, and the route adds a branch to it.
set cut [lsort -unique $::margam_patch_cut]
set taps {}
foreach name $::margam_patch_nets {
  set net [$block findNet $name]
  if {[lsearch -exact $cut $name] < 0 && [$net getWire] ne "NULL"} {
    lappend taps $name
  }
}
foreach name $cut {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 995 "The patch changed the number of cells."
}
utl::info FLW 996 "Patch nets [llength $::margam_patch_nets]: $unwired lost a pin and their wiring, [llength $taps] keep theirs and get a branch."

set file [open $::env(MARGAM_EDIT).nets w]
puts $file [join $::margam_patch_nets "\n"]
close $file
set file [open $::env(MARGAM_EDIT).taps w]
puts $file [join $taps "\n"]
close $file
set file [open $::env(MARGAM_EDIT).moved w]
foreach moved $::margam_patch_moved {
  puts $file [join $moved "\t"]
}
close $file
write_db $::env(MARGAM_EDIT).odb
write_def $::env(MARGAM_EDIT).def
