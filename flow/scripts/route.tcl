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

# Capacity
# With the platform's flat 0.25 the congestion report showed overflow on
# the horizontal layers only (M2 1,300, M4 1,139, M6 840 after three
# rounds), west and north of the template macro, where east-west traffic
# squeezes past it, while M5 and M7 stayed under 12% used. M4 and M6
# therefore keep more of their tracks (0.10 and 0.05), which took the
# overflow from 3,282 to 471 after three rounds. M2 keeps 0.25 for pin
# access.
foreach entry $::env(GRT_ADJUSTMENTS) {
  lassign [split $entry =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over the macros no cell needs pin access, so the reserve that the layer
# adjustments keep for the detailed router is given back on M5 to M7
# there. A congestion probe on the placed database of 5023411 (global
# routing with 3 extra iterations) left 32,207 of overflow, 81% of it
# vertical on M3 and M5, over and beside the header store and the group
# table, where nets between decap (north band) and the copy builder
# (south band) cross the macros on M5 and M7.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach layer {M5 M6 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
  }
}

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
# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so there is nothing to repair. The check still runs, to show that.
# Antenna repair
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
