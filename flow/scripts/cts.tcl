# Clock tree, post-tree repair
source [file join [file dirname [info script]] backend.tcl]

load_backend [file join $build 3_place.odb] func
estimate_parasitics -placement

# Floorplan figures
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Clock entry
# Both clocks come in on the north edge near the centre, so the farthest
# sinks sit in the east and west ends of the strip, about half the width
# plus the height away.
foreach port {clk apb_pclk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts [format "clock entry %s at %.1f %.1f um" $port $x $y]
}
set farthest_um [expr {$core_width / 2.0 + $core_height}]

# SRAM clock pins off the tree
# The builder gives macros a tree of their own and clocks them well ahead
# of the flops around them. Their clock pins are taken off here and joined
# to the register tree once it is built. The flops that share each macro's
# clock net are noted, so that their leaf nets can be found afterwards.
set macro_clocks {}
foreach inst [macro_insts] {
  set iterm [macro_clock_iterm $inst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has an unconnected clock pin"
  }
  set flops {}
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[[$other getMTerm] getSigType] eq "CLOCK"} {
      lappend flops $other
    }
  }
  if {![llength $flops]} {
    error "no flop shares the clock net [$net getName] of [$inst getName]"
  }
  dict set macro_clocks [$inst getName] [list $iterm $flops]
  $iterm disconnect
}
puts "clock pins of [dict size $macro_clocks] macros taken off the tree"

# Tree
# Buffers are placed about a sixth of the strip's width apart, which gives
# three segments from the entry to either end.
# The tree and its wire repair take LVT buffers only.
repair_clock_inverters
set_dont_use *_ASAP7_75t_SL
set buffer_distance [expr {round($core_width / 6.0)}]
puts [format "core %.1f x %.1f um, farthest sink about %.0f um, buffers every %d um" \
  $core_width $core_height $farthest_um $buffer_distance]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers $buffer_distance \
  -repair_clock_nets
reset_dont_use
set_dont_use $::env(DONT_USE_CELLS)

# SRAM clock pins onto the register tree
# Each macro gets a leaf buffer of its own, of the leaves' cell, on the
# parent net nearest its clock pin among those that feed its flops'
# leaves. Joined straight to a leaf, macros far from their flops loaded it
# to 400 ps of slew. The buffer stands beside the parent's driver, so the
# long wire to the macro is its own, and repair_clock_nets then splits it.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_net {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  error "[$inst getName] has no input net"
}

proc nearest_driver {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [iterm_centre $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set macro_index 0
dict for {name entry} $macro_clocks {
  lassign $entry iterm flops
  lassign [iterm_centre $iterm] macro_x macro_y
  set parents {}
  set leaf ""
  foreach flop $flops {
    set driver [[$flop getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set leaf [$driver getInst]
      lappend parents [input_net $leaf]
    }
  }
  if {$leaf eq ""} {
    error "no leaf buffer found for $name"
  }
  lassign [nearest_driver [lsort -unique $parents] $macro_x $macro_y] parent distance
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  incr macro_index
  lassign [iterm_centre $parent] parent_x parent_y
  $buffer setLocation $parent_x $parent_y
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect [$parent getNet]
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  puts [format "%s clock on its own %s under %s, %.1f um away" $name \
    [[$leaf getMaster] getName] [[$parent getNet] getName] [expr {$distance / double($dbu)}]]
}
global_connect

# Legal placement of the tree buffers
detailed_placement
estimate_parasitics -placement
set_dont_use *_ASAP7_75t_SL
repair_clock_nets
reset_dont_use
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
write_stage [file join $build 4_1_tree.odb]

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints func

report_clock_tree clock_tree.rpt
timing_summary 4_cts_func_before_repair.rpt "func after the tree, before repair (ps)"

# Repair
# The functional SDC leaves scan_en free, so shift paths get their hold
# repair here too. The shift mode's own pass follows in a session of its
# own. The hold margin covers the step from estimated to extracted
# parasitics.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary 4_cts_func.rpt "func after the tree and repair (ps)"
report_stage 4_cts_func
write_stage [file join $build 4_2_cts_func.odb]
