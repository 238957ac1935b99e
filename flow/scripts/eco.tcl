# ECO on the routed database: last setup, hold and slew repairs
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_backend [file join $build 5_route.odb] func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Parasitics
# Each corner reads its own SPEF: sign-off's where ECO_SPEF_SS and
# ECO_SPEF_FF name them, else the extraction of the routed database.
foreach corner $backend_corners {
  set variable ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set spef $::env($variable)
  } else {
    set spef $::env(EXTRACT_SPEF)
  }
  read_spef -corner $corner $spef
}
read_constraints func
timing_summary 5_eco_before.rpt "func on extracted parasitics, before the ECO (ps)"

# Cells and connections before the edits
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}

# Edits
# An ECO is for the last violations. With more violating endpoints than
# ECO_MAX_ENDPOINTS (default 200) the stage makes no edit, says so and
# writes the database unchanged, since a repair of that size belongs in
# an earlier stage and its rerouting would not end within a pass.
set eco_limit [expr {[info exists ::env(ECO_MAX_ENDPOINTS)] ? $::env(ECO_MAX_ENDPOINTS) : 200}]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
puts "ECO: $setup_violations setup and $hold_violations hold endpoints violate, limit $eco_limit"
set eco_edits [expr {$setup_violations + $hold_violations <= $eco_limit}]
remove_fillers
global_route -start_incremental
if {$eco_edits} {
  repair_timing -setup -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
} else {
  puts "ECO: no edit, [expr {$setup_violations + $hold_violations}] violating endpoints are over the limit of $eco_limit"
}

# Placement of new and resized cells only
# Every other cell is locked while the placer runs, then set back.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# Nets to reroute
# A net is rerouted when its pins changed or one of its cells moved.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to reroute"

global_route -end_incremental -congestion_report_file [file join $build reports 5_eco_congestion.rpt] -allow_congestion
if {[dict size $touched]} {
  # Bounded like the route stage's detailed routing
  set end_iteration [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : 1}]
  detailed_route \
    -output_drc [file join $build reports 5_eco_drc.rpt] \
    -droute_end_iter $end_iteration \
    -verbose 1
} else {
  puts "ECO: nothing to reroute"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
timing_summary 5_eco.rpt "func after the ECO, new nets estimated (ps)"
write_stage [file join $build 5_eco.odb]
