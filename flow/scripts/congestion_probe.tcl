# Congestion probe: global routing of the placed database
# A floorplan or placement change is judged here, about ten minutes after
# placement, before a clock tree and a route stage are spent on it. The
# capacity settings are the route stage's.
source [file join [file dirname [info script]] backend.tcl]

load_backend $::env(PROBE_ODB) func
estimate_parasitics -placement
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_routing_capacity

pin_access
tee -file [file join $build reports 3_probe_global_route.rpt] [list \
  global_route -congestion_report_file [file join $build reports 3_probe_congestion.rpt] \
    -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose]

estimate_parasitics -global_routing
timing_summary 3_probe_timing.rpt "placed, ideal clocks, global-routing parasitics, no repair (ps)"
report_file 3_probe_setup.rpt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
