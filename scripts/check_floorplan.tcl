# Floorplan and scan targets on a placed database
# START_ODB is the floorplan before scan swap, PLACED_ODB the placed design.

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir scripts load.tcl]

set start_odb $::env(START_ODB)
set placed_odb $::env(PLACED_ODB)
set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Settings
check settings.utilization [expr {$start_utilization == 0.52}] "start_utilization $start_utilization"
check settings.aspect [expr {$aspect_ratio == 4.0}] "aspect_ratio $aspect_ratio"
check settings.edge [expr {$macro_edge_min_um >= 14.0}] "macro_edge_min_um $macro_edge_min_um"
check settings.orientations [expr {[lsort $macro_orientations] eq {MY R0}}] "macro_orientations $macro_orientations"
check settings.scan_chains [expr {$scan_chains == 16}] "scan_chains $scan_chains"
check settings.signal_layers [expr {$signal_layers eq {M2 M7}}] "signal_layers $signal_layers"
check settings.power_layers [expr {$power_layers eq {M8 M9}}] "power_layers $power_layers"

# Utilization at the start, before scan swap and repair
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% at the start (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

# The placed design from here on
read_technology
read_corners
read_db $placed_odb
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
set ratio [expr {double([$core dx]) / [$core dy]}]
check outline [expr {abs($ratio - $aspect_ratio) / $aspect_ratio <= 0.02}] \
  [format "core %.2f x %.2f um, %.3f to 1" [um [$core dx]] [um [$core dy]] $ratio]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 15}] "[llength $macros] macros"
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check "orientation $name" [expr {$orient in $macro_orientations}] $orient
  check "status $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                 [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  set edge_ok 1
  foreach gap $gaps {
    if {$gap < 0 || ($gap > 0 && [um $gap] < $macro_edge_min_um)} {
      set edge_ok 0
    }
  }
  check "edge $name" $edge_ok "gaps to west, east, south, north edges [lmap gap $gaps {format %.2f [um $gap]}] um"
}

# Macros overlap nothing, and no cell lies inside a macro's halo
set halo [expr {round($macro_halo_um * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {$macro eq $inst} continue
    set keep [$macro getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? 0 : $halo}]
    if {[$box xMin] < [$keep xMax] + $margin && [$box xMax] > [$keep xMin] - $margin &&
        [$box yMin] < [$keep yMax] + $margin && [$box yMax] > [$keep yMin] - $margin} {
      lappend intruders "[$inst getName] in [$macro getName]"
    }
  }
}
check halos [expr {[llength $intruders] == 0}] "[llength $intruders] cells or macros inside a macro's keep-out [lrange $intruders 0 4]"

# A soft blockage in each pin channel between facing macros
set channels 0
set open {}
foreach left $macros {
  if {[$left getOrient] ne "MY"} continue
  foreach right $macros {
    if {[$right getOrient] ne "R0"} continue
    set a [$left getBBox]
    set b [$right getBBox]
    if {[$b xMin] <= [$a xMax] || [um [expr {[$b xMin] - [$a xMax]}]] > 2 * $macro_channel_um} continue
    if {[$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax]} continue
    incr channels
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] <= [$a xMax] && [$area xMax] >= [$b xMin]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open "[$left getName] | [$right getName]"
    }
  }
}
check channels [expr {$channels == 6 && [llength $open] == 0}] "$channels pin channels, without soft blockage: $open"

# Pin sides and lane order
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set reach [expr {$::dbu / 2}]
  if {[$die yMax] - [$box yMax] < $reach} { return north }
  if {[$box yMin] - [$die yMin] < $reach} { return south }
  if {[$box xMin] - [$die xMin] < $reach} { return west }
  if {[$die xMax] - [$box xMax] < $reach} { return east }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    in_* - clk - rst_n { set want north }
    eg_* { set want south }
    punt_* - apb_* { set want west }
    scan_* { set want east }
    default { set want none }
  }
  set side [side_of $bterm]
  if {$side ne $want} {
    lappend wrong "$name $side"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 5]"

proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [$box xMin]
}
foreach bus {in_tdata eg_tdata} {
  set ordered 1
  for {set i 1} {$i < 512} {incr i} {
    if {[pin_x "$bus\[$i\]"] <= [pin_x "$bus\[[expr {$i - 1}]\]"]} {
      set ordered 0
    }
  }
  check "lane_order $bus" $ordered "bit 0 west, bit 511 east"
}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach name {clk rst_n} {
  check "centre $name" [expr {abs([pin_x $name] - $centre) <= 0.05 * [$die dx]}] [format "%.1f um from the centre" [um [expr {[pin_x $name] - $centre}]]]
}

# Routing layers: signal pins within the signal layers, supply pins on the top power layer
set signal_range {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend signal_range [$layer getName]
  }
}
set signal_range [lrange $signal_range [lsearch $signal_range [lindex $signal_layers 0]] [lsearch $signal_range [lindex $signal_layers 1]]]
set bad_layers {}
foreach bterm [$block getBTerms] {
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne [lindex $power_layers end]} {
      lappend bad_layers "[$bterm getName] [$layer getName]"
    }
  } elseif {[$layer getName] ni $signal_range} {
    lappend bad_layers "[$bterm getName] [$layer getName]"
  }
}
check pin_layers [expr {[llength $bad_layers] == 0}] "signal pins on $signal_range, supply pins on [lindex $power_layers end]: [lrange $bad_layers 0 5]"
set power_wires {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr power_wires [[$wire getTechLayer] getName]
      }
    }
  }
}
check power_layers [expr {[dict exists $power_wires M8] && [dict exists $power_wires M9]}] "supply straps on [lsort [dict keys $power_wires]]"
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    incr high_signal
  }
}
check signal_special_wires [expr {$high_signal == 0}] "$high_signal signal nets with special wiring"

# Scan chains
# Each chain is traced from scan_in to scan_out through SI pins and any
# buffers that repair inserted. A buffer is the only cell allowed on the
# way, so every stage still inverts once.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::env(SCAN_FLOP_CELL) $master] || [string match SDFH* $master]} {
      if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
        lappend found [list flop $inst]
      }
    } elseif {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads_of $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

array set clock_of {}
foreach clock {core_clk apb_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set clock_of([string map {\\ {}} [get_full_name $cell]]) $clock
  }
}
# Spare flops (spare_*_flop_*) stay out of the chains, with SI and SE
# tied low, until a metal fix takes them into use. They are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_*_flop_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "scan flops: $scan_flops in the design, $spare_flops spare flops left out of the chains"

set lengths [dict create core_clk {} apb_clk {}]
set chained 0
set chain_errors {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set first ""
  set last ""
  set ended ""
  while {$net ne "NULL"} {
    set next [loads_of $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_errors "chain $i forks or stops after $length flops"
      break
    }
    if {[llength $ports]} {
      set ended [[lindex $ports 0 1] getName]
      break
    }
    set inst [lindex $flops 0 1]
    set name [string map {\\ {}} [$inst getName]]
    if {$first eq ""} { set first $name }
    set last $name
    incr length
    set clock [expr {[info exists clock_of($name)] ? $clock_of($name) : "none"}]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [[$inst findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend chain_errors "chain $i loops"
      break
    }
  }
  incr chained $length
  if {$ended ne "scan_out\[$i\]"} {
    lappend chain_errors "chain $i ends at '$ended'"
  }
  if {[llength $clocks] != 1} {
    lappend chain_errors "chain $i mixes clocks $clocks"
  } else {
    dict lappend lengths [lindex $clocks 0] $length
  }
  foreach end [list $first $last] {
    if {[string match $sync_first_stage $end]} {
      lappend chain_errors "chain $i starts or ends on $end"
    }
  }
}
check scan_chains [expr {[llength $chain_errors] == 0}] "$scan_chains chains traced [lrange $chain_errors 0 5]"
check scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

dict for {clock list} $lengths {
  set balanced [expr {[llength $list] > 0 && [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] <= 1}]
  check "scan_balance $clock" $balanced "[llength $list] chains, lengths $list"
}
set core_count [tcl::mathop::+ 0 {*}[dict get $lengths core_clk]]
set apb_count [tcl::mathop::+ 0 {*}[dict get $lengths apb_clk]]
set apb_share [expr {max(1, round($scan_chains * $apb_count / double(max(1, $core_count + $apb_count))))}]
check scan_share [expr {[llength [dict get $lengths apb_clk]] == $apb_share}] \
  "apb_clk $apb_count flops in [llength [dict get $lengths apb_clk]] chains, core_clk $core_count flops in [llength [dict get $lengths core_clk]]"

# Every scan enable reaches scan_en through buffers only
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
while {[llength $enable_nets]} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend enable_nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
}
check scan_enable [expr {$reached == $scan_flops}] "$reached of $scan_flops SE pins on scan_en"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
