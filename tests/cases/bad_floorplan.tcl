# A damaged copy of the placed database for the floorplan check: bank 2 turned to R180 so that
# its pins face the wrong way, vin0_valid moved into the south strip and the supply pins of one
# logic cell taken off their nets.
read_db $::env(MARGAM_ODB)
set block [ord::get_db_block]

set bank [$block findInst u_jitter_buffer.u_bank2.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm vin0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 20000 $width [expr {20000 + $height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
    break
  }
}

write_db $::env(MARGAM_DAMAGED)
