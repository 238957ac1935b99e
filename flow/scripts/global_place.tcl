# Global placement and scan stitching
source [file join [file dirname [info script]] load.tcl]

load_stage [file join $build 2_3_pdn.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)

# Timing-driven placement weighs nets by a virtual repair whose buffers
# are dropped again, so the scan_en tree below starts from the bare net.
# A reweighting takes longer than the rest of the placement (the repair
# rebuffers every driver), so it is done once. Routability-driven mode
# also widens cells where the router's estimate overflows.
set timing_args {}
if {$::env(GPL_TIMING_DRIVEN)} {
  set timing_args [list -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflow \
    -keep_resize_below_overflow 0]
}

# With the stock step bound (1.05) the density penalty outgrew the
# wirelength near an overflow of 0.16 and placement diverged, with or
# without timing weights.
global_placement {*}$timing_args -routability_driven -density $place_density -max_phi_coef $place_max_phi \
  -pad_left 1 -pad_right 1

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
global_connect

save_stage [file join $build 3_1_global_place.odb]
