# Global placement and scan stitching
source [file join [file dirname [info script]] load.tcl]

load_stage [file join $build 2_3_pdn.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)

# Timing-driven placement weighs nets by a virtual repair whose buffers
# are dropped again, so the scan_en tree below starts from the bare net.
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
global_connect

save_stage [file join $build 3_1_global_place.odb]
