# PATCH PATHS
# Prints the slack of every path through the release 1.2 patch: at each spare gate's output that
# the patch uses, and at the D pin of each word register that it moved, for one corner
# (MARGAM_CORNER, slow or fast) and one mode (MARGAM_SDC), with the corner's extracted parasitics
# (MARGAM_SPEF) on the ECO database (MARGAM_ODB); setup and hold both, with the worst of the
# whole design beside them. Spares are the cells that the patch names (MARGAM_PATCH).
read_db $::env(MARGAM_ODB)
source [file dirname [info script]]/views/libraries.tcl
read_sdc $::env(MARGAM_SDC)
read_spef $::env(MARGAM_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set file [open $::env(MARGAM_PATCH)]
set used [lsort -unique [regexp -all -inline {spare_\d+_\d+_[a-z0-9]+} [read $file]]]
close $file
set pins {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of the patch is not in the database"
  }
  set out [$inst getFirstOutput]
  # a diode has no output
  if {$out ne "NULL"} {
    lappend pins "$name/[[$out getMTerm] getName]"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {u_control\.word\\\[[4789]\\\]} [$inst getName]]} {
    lappend pins "[$inst getName]/D"
  }
}
if {[llength $pins] != 40 + 16} {
  error "[llength $pins] patch pins found, expected 40 gate outputs and 16 register D pins"
}
puts [format "design worst setup %.4f ns, hold %.4f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach pin $pins {
  set found [sta::find_pin $pin]
  if {$found eq "NULL"} {
    error "pin $pin is not in the timing graph"
  }
  puts [format "path %-48s setup %9.4f hold %9.4f" $pin \
    [get_property $found slack_max] [get_property $found slack_min]]
}
