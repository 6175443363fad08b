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
# Where each spare of the patch lies, and how far the logic that it serves is (centre to centre,
# Manhattan): the driver of each input's net and each load of its output's net. Only in the slow
# session.
if {$::env(MARGAM_CORNER) eq "slow"} {
  foreach name $used {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set far 0
    set across ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set here [$iterm getBBox]
      foreach other [$net getITerms] {
        # an input looks at its driver, an output at its loads
        if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
        set there [$other getBBox]
        set d [expr {abs(([$here xMin] + [$here xMax] - [$there xMin] - [$there xMax]) / 2)
                     + abs(([$here yMin] + [$here yMax] - [$there yMin] - [$there yMax]) / 2)}]
        if {$d > $far} {
          set far $d
          set across "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
    }
    puts [format "spare %-18s %-18s at (%.2f, %.2f) um, farthest pin served %.1f um (%s)" $name \
      [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {$far / 1000.0}] $across]
  }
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
