# Global routing and repair on its parasitics
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_backend [file join $build 4_cts.odb] func
estimate_parasitics -placement
read_constraints func

# Layers
# Signals use M2 to M7 and the tree M4 to M7. M8 and M9 carry only the
# grid.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set_routing_capacity

# Clock nets lose the tree builder's non-default rule (double spacing).
# With it, global routing of placement 5 ran one round of extra iterations
# after another, each releasing a few of the 496 rule nets (GRT-0273), and
# had not ended after four rounds.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "non-default rule taken off $released clock nets"

pin_access
set congestion_report [file join $build reports 5_congestion.rpt]
# Routing goes on past leftover overflow, which the report and the
# detailed router's markers then show.
tee -file [file join $build reports 5_global_route.rpt] [list \
  global_route -congestion_report_file $congestion_report \
    -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose]
write_stage [file join $build 5_1_global_route.odb]

# Repair on global-routing parasitics
# Global routing runs again in full afterwards. The incremental route
# stops with GRT-0232 on any overflow left, -allow_congestion or not
# (route 9, 42 of overflow).
estimate_parasitics -global_routing
read_constraints func
timing_summary 5_global_route_before_repair.rpt "after global routing, before repair (ps)"

# The repairs run on one thread. At 12 threads every run wrote another
# repaired database from the same input, and at one thread two runs wrote
# the same file byte for byte, in 23 minutes against 16 (runs, Run 23).
set_thread_count 1
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
set_dont_use $hold_cells
set_thread_count $::env(NUM_THREADS)
detailed_placement
check_placement -verbose
tee -file [file join $build reports 5_global_route_repaired.rpt] [list \
  global_route -congestion_report_file [file join $build reports 5_congestion_repaired.rpt] \
    -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose]
write_stage [file join $build 5_2_repair.odb]

estimate_parasitics -global_routing
read_constraints func
timing_summary 5_global_route_timing.rpt "after global routing and repair (ps)"
report_stage 5_global_route
