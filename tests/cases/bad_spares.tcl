# Damaged copies of the final database for the spare-cell check. MARGAM_DAMAGE names the damage:
# "removed" deletes the first spare cluster with its tie nets; "connected" joins the output of
# the first cluster's first inverter to the input net of its first nand gate; "unlisted" makes
# the same connection and writes MARGAM_USED_LIST, which names the nand gate as used by an ECO
# but not the inverter.
read_db $::env(MARGAM_ODB)
set block [ord::get_db_block]
set first ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_inv0$} [$inst getName] -> cluster]} {
    set first $cluster
    break
  }
}
if {$first eq ""} {
  error "no spare cluster to damage"
}
foreach inst [$block getInsts] {
  if {[string match ${first}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
switch $::env(MARGAM_DAMAGE) {
  removed {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match ${first}_* [$inst getName]]} {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          set net [[$inst getFirstOutput] getNet]
        } else {
          set net NULL
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
    puts "cluster $first removed: $removed cells"
  }
  connected -
  unlisted {
    set output [[$block findInst ${first}_inv0] findITerm Y]
    set input [[$block findInst ${first}_nand0] findITerm A]
    set net [odb::dbNet_create $block ${first}_damaged]
    $input disconnect
    $input connect $net
    $output connect $net
    puts "${first}_inv0/Y drives ${first}_nand0/A"
    if {$::env(MARGAM_DAMAGE) eq "unlisted"} {
      set file [open $::env(MARGAM_USED_LIST) w]
      puts $file "${first}_nand0"
      close $file
      puts "$::env(MARGAM_USED_LIST) names ${first}_nand0 alone"
    }
  }
  default {
    error "unknown damage $::env(MARGAM_DAMAGE)"
  }
}
write_db $::env(MARGAM_DAMAGED)
