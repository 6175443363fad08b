# Puts the routed patch nets into the patched database, whose other wiring stays release 1.1's.
# Environment: MARGAM_EDIT (prefix of the patched database), MARGAM_WIRES (from eco_splice.py),
# MARGAM_ODB_OUT, MARGAM_ANTENNA_REPORT (see below).
read_db $::env(MARGAM_EDIT).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(MARGAM_WIRES)]
set spliced 0
set unwired {}
while {[gets $file line] >= 0} {
  lassign $line name paths kind
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 999 "Patch net $name is not in the database."
  }
  if {![llength $paths]} {
    if {$kind eq "branch" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired $name
    }
    continue
  }
  # A branch is encoded on a scratch net and appended to the net's own wiring.
  if {$kind eq "branch"} {
    set target $net
    set net [odb::dbNet_create $block "${name}_branch"]
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    set layer [$tech findLayer [lindex $path 0]]
    $encoder newPath $layer ROUTED
    foreach element [lrange $path 1 end] {
      switch [lindex $element 0] {
        point { $encoder addPoint {*}[lrange $element 1 end] }
        via {
          set via [$tech findVia [lindex $element 1]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[$block findVia [lindex $element 1]] ne "NULL"} {
            $encoder addVia [$block findVia [lindex $element 1]]
          } else {
            utl::error FLW 989 "Via [lindex $element 1] of $name is in neither the technology nor the block."
          }
        }
        rect { $encoder addRect {*}[lrange $element 1 4] }
      }
    }
  }
  $encoder end
  if {$kind eq "branch"} {
    [$target getWire] append [$net getWire]
    odb::dbNet_destroy $net
  }
  incr spliced
}
close $file
if {[llength $unwired]} {
  utl::error FLW 997 "Patch nets without wiring after the splice: [lrange $unwired 0 9]"
}
utl::info FLW 998 "Patch nets spliced: $spliced."

# ANTENNAS
# With MARGAM_ANTENNA_REPORT set (by the route, between its passes), every net is checked into
# that report and nothing is written. Otherwise the stage stops on a patch net that breaks an
# antenna rule of the technology LEF with its spliced wiring, held nets included where a branch
# joins them.
if {[info exists ::env(MARGAM_ANTENNA_REPORT)]} {
  check_antennas -report_file $::env(MARGAM_ANTENNA_REPORT)
  exit
}
set file [open $::env(MARGAM_EDIT).nets]
set breaking {}
foreach name [split [string trim [read $file]] "\n"] {
  if {[check_antennas -net $name] > 0} {
    lappend breaking $name
  }
}
close $file
if {[llength $breaking]} {
  utl::error FLW 987 "Patch nets that break an antenna rule: $breaking"
}
utl::info FLW 986 "Patch nets checked for antenna rules: none breaks one."
write_db $::env(MARGAM_ODB_OUT)
