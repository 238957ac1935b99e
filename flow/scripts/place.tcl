# Placement repair and legalization
source [file join [file dirname [info script]] load.tcl]

load_stage [file join $build 3_1_global_place.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] spare_cells.tcl]
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
detailed_placement
estimate_parasitics -placement

# Setup repair, which is bound by the slow corner
# The first call stops well short: on placement 9 it left -102.4 ps on
# the walker's queue head into the copy builder's transport register, and
# a second call on the legalized placement took that to -12.7 ps.
repair_timing -setup -setup_margin 5 -max_utilization 75
detailed_placement
estimate_parasitics -placement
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
