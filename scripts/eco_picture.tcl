# Picture of the release 1.2 patch: the ECO database with the wiring of every net outside the patch
# dropped in this session (nothing is written back), so that only the patch nets' wiring is drawn,
# the taps' whole nets among them. Supply straps are hidden. Environment: MARGAM_ODB, MARGAM_NETS
# (the patch net list of the layout stage), MARGAM_PNG.
read_db $::env(MARGAM_ODB)
set keep [dict create]
foreach name [split [string trim [read [open $::env(MARGAM_NETS)]]]] {
  dict set keep $name 1
}
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(MARGAM_PNG)
