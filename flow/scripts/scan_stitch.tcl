# Scan chains stitched by location
# Each clock gets a share of the chains in proportion to its flops, and
# its flops are cut into chains of equal length by x, then snake through
# rows of 5.4 um inside each chain's strip. A chain never mixes clocks,
# so no lock-up latch is needed, and never starts or ends on the first
# stage of a synchronizer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP_CELL)} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_first_stage {inst} {
  return [string match $::sync_first_stage [string map {\\ {}} [$inst getName]]]
}

# Snake order inside one strip of flops
proc snake {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (5.4 * $::dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  # Keep synchronizer first stages away from the chain ends
  foreach end [list 0 [expr {[llength $ordered] - 1}]] {
    if {![is_first_stage [lindex $ordered $end]]} continue
    set step [expr {$end == 0 ? 1 : -1}]
    for {set i [expr {$end + $step}]} {$i >= 0 && $i < [llength $ordered]} {incr i $step} {
      if {![is_first_stage [lindex $ordered $i]]} {
        set swap [lindex $ordered $i]
        lset ordered $i [lindex $ordered $end]
        lset ordered $end $swap
        break
      }
    }
  }
  return $ordered
}

# Cut flops into equal chains by x
proc cut_chains {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set chains {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [snake [lrange $sorted $first $last]]
  }
  return $chains
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads any more, with its drivers and, in
# turn, their input nets
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Free a scan output from the RTL's tie-off
proc free_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set driving 0
    foreach other [$driver getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {$driving} continue
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Chain shares
set core_flops [scan_flops_of core_clk]
set apb_flops [scan_flops_of apb_clk]
set flop_count [expr {[llength $core_flops] + [llength $apb_flops]}]
set apb_chains [expr {max(1, round($scan_chains * [llength $apb_flops] / double($flop_count)))}]
if {$apb_chains != [llength $scan_ports_apb]} {
  error "apb_clk needs $apb_chains chains, the constraints time [llength $scan_ports_apb] on apb_clk"
}
set chains [concat [cut_chains $core_flops [expr {$scan_chains - $apb_chains}]] [cut_chains $apb_flops $apb_chains]]
set clocks {}
for {set i 0} {$i < $scan_chains} {incr i} {
  lappend clocks [expr {$i in $scan_ports_apb ? "apb_clk" : "core_clk"}]
}

# Stitch
set buffer_master [[ord::get_db] findMaster $::env(BUFFER_CELL)]
set listing [open [file join $build scan_chains.txt] w]
puts $listing "# Scan chains of [$block getName]: one header line a chain, then its flops from scan_in to scan_out."
puts $listing "# Every flop is $::env(SCAN_FLOP_CELL), which has only QN, so each stage inverts the shifted bit."
puts $listing "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT"
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  free_port $scan_out
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [$scan_out getNet]
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $listing "chain $i [lindex $clocks $i] [llength $chain] scan_in\[$i\] scan_out\[$i\]"
  foreach inst $chain {
    puts $listing "  [string map {\\ {}} [$inst getName]]"
  }
}
close $listing
puts "scan: [llength $core_flops] core_clk flops in [expr {$scan_chains - $apb_chains}] chains, [llength $apb_flops] apb_clk flops in $apb_chains"
