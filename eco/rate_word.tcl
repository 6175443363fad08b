# RATE WORD PATCH
# Release 1.2 sends RATE 0x211 in word 7 of every audio control packet and moves the checksum in
# word 17 by +0x110. In margam_builder_control the word register loads packet_word(group,
# next_index) when step is high and next_index is not 18, and step is never high together with
# prime. Against release 1.1 the loaded value changes only at two indices, the same for every
# group:
#   index 7:  b4 0 -> 1, b8 1 -> 0, b9 0 -> 1
#   index 17: b4 1 -> 0, b5 to b7 1 -> 0
# Synthesis merged b5, b6 and b7 into the register named word[7]. Each changed register gets a
# gate at its D input, so that its next state equals the patched RTL's from every start state:
# the old next state is passed on, except when step is high at index 7 or 17.
#
# The decode takes nets that release 1.1 already has in each builder, found by their function
# and named by the cell that drives them (the same cells in both revisions):
#   prime_n    !prime = !(y_cut | !y_streaming & !y_open), so step = word_step & prime_n
#   index_a    next_index is 5 or 7 (builder 0: next_index is 4 to 7)
#   index_b    next_index[2:0] is 7, so next_index is 7 where index_a and index_b are high
#   index_17   next_index is 17
# The spare gates were chosen once for both revisions, by the worse of the two revisions' wire
# lengths along each new path, among the gates whose pins the release 1.1 wiring leaves
# reachable.

set ::margam_patch_nets {}
set ::margam_patch_cut {}
set ::margam_patch_moved {}

proc margam_patch_pin_net {instance pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "Patch source $instance is not in the database."
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 991 "Patch source $instance/$pin has no net."
  }
  return $net
}

proc margam_patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc margam_patch_note {net} {
  if {[lsearch -exact $::margam_patch_nets [$net getName]] < 0} {
    lappend ::margam_patch_nets [$net getName]
  }
}

# Connects the pins of one spare gate. Each pin value is a net; an input leaves its tie net,
# which is then rewired as well.
proc margam_patch_gate {instance connections} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 992 "Spare $instance is not in the database."
  }
  $inst setDoNotTouch 0
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 993 "Spare $instance has no pin $pin."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal]} {
        utl::error FLW 994 "Spare $instance output $pin is already on [$old getName]."
      }
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
      margam_patch_note $old
      lappend ::margam_patch_cut [$old getName]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    margam_patch_note $net
  }
  $inst setDoNotTouch 1
}

# Moves a register's D pin from its old next-state net onto the patch gate's output.
proc margam_patch_register {instance net} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  margam_patch_note $old
  margam_patch_note $net
  lappend ::margam_patch_cut [$old getName]
  lappend ::margam_patch_moved [list $instance D [$old getName] [$net getName]]
}

proc margam_rate_patch {builder sources gates} {
  set control u_builder$builder.u_control
  set word_step [margam_patch_pin_net "u_inserter$builder.word_step\$_DFF_PN0_" Q]
  foreach {name pin} $sources {
    set $name [margam_patch_pin_net {*}[split $pin /]]
  }
  foreach bit {4 7 8 9} {
    set register($bit) "$control.word\\\[$bit\\\]\$_DFFE_PN0P_"
    set old($bit) [margam_patch_pin_net $register($bit) D]
  }
  foreach name {step_n index_7_n index_17_n change rate word8_n word4 word7 word8 word9} {
    set net($name) [margam_patch_net "rate_patch_$builder\_$name"]
  }

  # DECODE
  margam_patch_gate [dict get $gates step_n] [list A $word_step B $prime_n Y $net(step_n)]
  margam_patch_gate [dict get $gates index_7_n] [list A $index_a B $index_b Y $net(index_7_n)]
  margam_patch_gate [dict get $gates index_17_n] [list A $index_17 Y $net(index_17_n)]
  # step at index 7 or 17
  margam_patch_gate [dict get $gates change] [list A1 $net(index_7_n) A2 $net(index_17_n) B1 $net(step_n) Y $net(change)]
  # step at index 7
  margam_patch_gate [dict get $gates rate] [list A $net(index_7_n) B $net(step_n) Y $net(rate)]

  # WORD REGISTERS
  # word 4 flips at both indices
  margam_patch_gate [dict get $gates word4] [list A $old(4) B $net(change) X $net(word4)]
  # words 5 to 7 clear at both indices, where step_n is 0
  margam_patch_gate [dict get $gates word7] [list A0 $old(7) A1 $net(step_n) S $net(change) X $net(word7)]
  # word 8 clears at index 7
  margam_patch_gate [dict get $gates word8_n] [list A $old(8) Y $net(word8_n)]
  margam_patch_gate [dict get $gates word8] [list A $net(word8_n) B $net(rate) Y $net(word8)]
  # word 9 flips at index 7
  margam_patch_gate [dict get $gates word9] [list A $old(9) B $net(rate) X $net(word9)]
  foreach bit {4 7 8 9} {
    margam_patch_register $register($bit) $net(word$bit)
  }

  # DIODES
  # A long new net into a small gate takes its cluster's diode (diode_NET, NET a patch net or
  # oldBIT, the old next state of word BIT).
  dict for {key diode} $gates {
    if {[regexp {^diode_old(\d)$} $key -> bit]} {
      margam_patch_gate $diode [list A $old($bit)]
    } elseif {[regexp {^diode_(\w+)$} $key -> name]} {
      margam_patch_gate $diode [list A $net($name)]
    }
  }

  foreach source [list $word_step $prime_n $index_a $index_b $index_17] {
    margam_patch_note $source
  }
}

# BUILDERS
margam_rate_patch 0 {
  prime_n _116622_/Y  index_a _132740_/Y  index_b _131368_/Y  index_17 _132727_/Y
} {
  step_n spare_3_4_nand1  index_7_n spare_4_4_nand1  index_17_n spare_3_4_inv0
  change spare_3_4_a21oi0  rate spare_3_4_nor0  word4 spare_3_4_xor0
  word7 spare_4_4_mux0  word8_n spare_3_4_inv1  word8 spare_4_4_nor0
  word9 spare_4_4_xor0
}
margam_rate_patch 1 {
  prime_n _114084_/Y  index_a _129673_/X  index_b _128234_/X  index_17 _129659_/Y
} {
  step_n spare_4_2_nand0  index_7_n spare_4_2_nand1  index_17_n spare_4_2_inv0
  change spare_4_2_a21oi0  rate spare_4_2_nor1  word4 spare_4_2_xor0
  word7 spare_4_3_mux0  word8_n spare_4_2_inv1  word8 spare_4_2_nor0
  word9 spare_4_3_xor0
}
margam_rate_patch 2 {
  prime_n _109025_/Y  index_a _126541_/Y  index_b _125190_/Y  index_17 _126530_/Y
} {
  step_n spare_5_4_nand0  index_7_n spare_5_3_nand1  index_17_n spare_5_3_inv0
  change spare_5_4_a21oi0  rate spare_5_4_nor1  word4 spare_5_4_xor0
  word7 spare_5_4_mux0  word8_n spare_5_3_inv1  word8 spare_5_3_nor0
  word9 spare_5_3_xor0
}
margam_rate_patch 3 {
  prime_n _111562_/Y  index_a _171285_/Y  index_b _169840_/Y  index_17 _171273_/Y
} {
  step_n spare_7_3_nand1  index_7_n spare_7_3_nand0  index_17_n spare_6_3_inv1
  change spare_6_3_a21oi0  rate spare_7_3_nor1  word4 spare_6_3_xor0
  word7 spare_6_3_mux0  word8_n spare_7_3_inv0  word8 spare_7_3_nor0
  word9 spare_7_3_xor0
  diode_old7 spare_6_3_diode0  diode_word9 spare_7_3_diode0
}
