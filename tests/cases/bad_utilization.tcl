# A damaged copy of the final database for the utilization bounds. Revision A's core is drawn
# out to the die edge, which lowers its utilization under 49.5%. Revision B's core loses a tenth
# of its height at the south, which raises its utilization over 56%.
read_db $::env(MARGAM_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

if {$::env(REVISION) eq "a"} {
  set box [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
} else {
  set bottom [expr {[$core yMin] + [$core dy] / 10}]
  set box [odb::new_Rect [$core xMin] $bottom [$core xMax] [$core yMax]]
}
$block setCoreArea $box

write_db $::env(MARGAM_DAMAGED)
