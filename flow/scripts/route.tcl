# Global routing, timing on routed parasitics, detailed routing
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

# Timing on routed parasitics
# No repair runs here in this pass: on placement 5, repair_design on
# global-routing parasitics had not finished its first report line after
# 18 minutes. The ECO stage repairs on extracted parasitics instead.
estimate_parasitics -global_routing
timing_summary 5_global_route_timing.rpt "after global routing, no repair (ps)"
report_stage 5_global_route

# Antennas
# The ASAP7 technology LEF states no antenna rules and the platform has no
# diode cell, so repair_antennas has nothing to act on; check_antennas runs
# and its report is kept.
check_antennas -report_file [file join $build reports 5_antenna_global.rpt]

# Detailed routing
set drc_report [file join $build reports 5_route_drc.rpt]
# Detailed routing stops after DRT_END_ITERATION passes. The first full
# pass takes only the router's first pass (default 1 of its 64): on
# placement 5 that pass alone took about 22 minutes on 12 threads with
# some 13,000 markers at 40% of it, and ten passes would not have ended
# within a few hours. The markers that it leaves are counted.
set end_iteration [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : 1}]
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $end_iteration \
  -verbose 1

check_antennas -report_file [file join $build reports 5_antenna.rpt]
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "detailed routing left $markers markers"
write_stage [file join $build 5_route.odb]
