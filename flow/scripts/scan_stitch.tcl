# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_edge [[$block getCoreArea] xMax]
set slice_um 40.0
set window_um 2.0
set group_um 8.0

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

# Lateral position in 0 to 1, the y rank inside the flop's x slice
proc lateral_positions {flops} {
  set slices [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend slices [expr {int($x / ($::slice_um * $::dbu))}] [list $y $inst]
  }
  set ranked {}
  dict for {slice members} $slices {
    set count [llength $members]
    set i 0
    foreach member [lsort -integer -index 0 $members] {
      lappend ranked [list [expr {($i + 0.5) / $count}] [lindex $member 1]]
      incr i
    }
  }
  return $ranked
}

# Order along x away from the east edge, sweeping up and down in windows
# of 2 um. Inside each 8 um of x, flops behind one clock gate follow each
# other: a short hop from one gate's branch to another's needs hold
# buffers after the tree, while a hop inside one branch almost never does.
# The sorts run from the least significant key to the most, since lsort is
# stable.
proc run_west {flops ranks} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set depth [expr {$::east_edge - $x}]
    set section [expr {int($depth / ($::group_um * $::dbu))}]
    set rank [dict get $ranks [[[$inst findITerm CLK] getNet] getName]]
    set window [expr {int($depth / ($::window_um * $::dbu))}]
    lappend keyed [list $section [expr {$section % 2 ? -$rank : $rank}] $window [expr {$window % 2 ? -$y : $y}] $inst]
  }
  foreach index {3 2 1 0} {
    set keyed [lsort -integer -index $index $keyed]
  }
  return [lmap item $keyed {lindex $item 4}]
}

# Keep synchronizer first stages away from the chain ends
proc clear_ends {ordered} {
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

# Cut flops into equal lanes, each run west and back east
# Every scan pin is on the east edge. A chain that takes a lane along the
# whole strip, west through its lower half and back through its upper
# half, starts and ends next to its pins.
proc cut_chains {flops count} {
  set names [lmap inst $flops {[[$inst findITerm CLK] getNet] getName}]
  set ranks [dict create]
  foreach name [lsort -unique $names] {
    dict set ranks $name [dict size $ranks]
  }
  set sorted {}
  foreach item [lsort -real -index 0 [lateral_positions $flops]] {
    lappend sorted [lindex $item 1]
  }
  set chains {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set lane [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $lane] / 2}]
    set outward [run_west [lrange $lane 0 [expr {$half - 1}]] $ranks]
    set inward [lreverse [run_west [lrange $lane $half end] $ranks]]
    lappend chains [clear_ends [concat $outward $inward]]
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
# A chain never mixes clocks, so no lock-up latch is needed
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
