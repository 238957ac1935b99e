# Placement repair and legalization
source [file join [file dirname [info script]] load.tcl]

load_stage [file join $build 3_1_global_place.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Port buffers and electrical repair
# A fanout limit of the flow's own, not in the constraints, makes repair
# build the wide nets as shallow trees. scan_en has its own tree already.
buffer_ports -inputs -outputs
set_max_fanout 20 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
detailed_placement
estimate_parasitics -placement

# Setup repair, which is bound by the slow corner
repair_timing -setup -setup_margin 5 -max_utilization 75
detailed_placement
estimate_parasitics -placement

# Resizing and legalization can leave slew misses behind, so electrical
# repair runs once more on the legal placement.
repair_design -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage [file join $build 3_place.odb]

source [file join [file dirname [info script]] report.tcl]
