# SCAN PORT BUFFERS
# The scan ports had no logic when the flow buffered the ports. A scan input that meets logic
# directly, or a scan output driven by anything but a buffer of its own, gets a buffer at its pin.
proc margam_buffer_scan_ports {tag} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffered 1
      foreach iterm $iterms {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set buffered 0
        }
      }
    } else {
      set driver [$net getFirstOutput]
      set buffered [expr {[llength $iterms] == 1 && $driver ne "NULL" && \
        [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]}]
    }
    if {$buffered} {
      continue
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_port_${tag}$count]
    set inner [odb::dbNet_create $block scan_port_net_${tag}$count]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
    } else {
      $bterm disconnect
      $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 934 "Scan ports given a buffer: $count."
  return $count
}
