# ECO on the routed database: last setup, hold and slew repairs
# One round reads ECO_IN and writes ECO_OUT, its reports named by
# ECO_ROUND. The stage runs two rounds, the second on the extraction of
# the first one's routed result: final 8's one round left the header
# store's hold at +10.0 ps on its own timing and -13.7 ps once rerouted
# and extracted (runs, Run 14).
source [file join [file dirname [info script]] backend.tcl]

set eco_round $::env(ECO_ROUND)
set ::clock_tree_built 1
load_backend $::env(ECO_IN) func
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
timing_summary 5_eco${eco_round}_before.rpt "func on extracted parasitics, before the ECO (ps)"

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
# Slew and capacitance first, then setup, then hold with the delay cells
# that the platform bars elsewhere. The functional SDC leaves scan_en
# free, so the shift paths' hold is repaired here too.
puts "ECO: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violate"
remove_fillers
global_route -start_incremental

# Clock nets with slow edges
# repair_design leaves clock nets alone. Final 9 read one clock pin at
# 68.8 ps of slew at TT against sign-off's 60 ps, on a balance net of nine
# flops with 17 fF of routed wire behind a BUFx4f, 87.8 ps there at SS:
# the only clock net whose sinks read over 48 ps at SS. The same net with
# a BUFx12f read 51.1 ps at TT on final 9's extraction (runs, Run 15).
# A clock buffer whose sinks read more than eco_clock_slew_ps at SS is
# resized to BUFx12f; at SS a clock pin's slew is 1.28 to 1.5 times that
# at TT on final 9.
set eco_clock_slew_ps 60.0
set clock_resized 0
set clock_drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $eco_clock_slew_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set name [[$driver getInst] getName]
  if {![dict exists $clock_drivers $name] || [lindex [dict get $clock_drivers $name] 1] < $slew} {
    dict set clock_drivers $name [list [get_full_name $pin] $slew]
  }
}
dict for {name worst} $clock_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match BUFx* $master] || $master eq "BUFx12f_ASAP7_75t_L"} {
    puts [format "ECO: clock driver %s (%s) left as it is, sink %s at %.1f ps at SS" $name $master {*}$worst]
    continue
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
  incr clock_resized
  puts [format "ECO: clock driver %s from %s to BUFx12f, sink %s at %.1f ps at SS" $name $master {*}$worst]
}
puts "ECO: $clock_resized clock buffers resized"

# Setup repair aims at eco_setup_margin_ps: final 9's second round
# repaired to +0.1 ps on its own timing, and rerouting its nets took
# 3.6 ps (runs, Run 14).
set eco_setup_margin_ps 10
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
set_dont_use $hold_cells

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

global_route -end_incremental -congestion_report_file [file join $build reports 5_eco${eco_round}_congestion.rpt] -allow_congestion
if {[dict size $touched]} {
  set route_args {}
  if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
    lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
  }
  # The router can stop with DRT-1231, a pin without an access point, on
  # a net next to the edits (ECO 11: u_punt.hold_q[55]/D, after 2 passes).
  # The named pins' nets lose their wires too and the router runs again,
  # at most three times; any other error stops the stage.
  set route_log [file join $build logs 5_eco${eco_round}_detailed_route.log]
  for {set round 1} {1} {incr round} {
    set failed [catch {tee -file $route_log [list detailed_route \
      -output_drc [file join $build reports 5_eco${eco_round}_drc.rpt] \
      {*}$route_args \
      -verbose 1]} message]
    if {!$failed} break
    if {$message ne "DRT-1231" || $round == 3} {
      error "ECO: detailed routing stopped in round $round: $message"
    }
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "ECO: DRT-1231 without a pin named in $route_log"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: round $round stopped on $pin, its net to be routed again"
    }
  }
} else {
  puts "ECO: nothing to reroute"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_stage $::env(ECO_OUT)
