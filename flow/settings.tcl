# Flow settings by stage

# Clocks
set core_period_ps 893

# Floorplan
set start_utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 4.0
set macro_halo_um 2.0
set macro_channel_um 10.0
set macro_edge_min_um 14.0
set macro_orientations {R0 MY}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}

# Scan
set scan_chains 16
set scan_ports_apb {15}
set sync_first_stage {*stage1_q*}

# Placement
# Cells fill about 30% of the room beside the macros. At a target density
# of 0.62 the placer packed decap, the header store's logic and the copy
# builder to that density in the middle of the strip, and global routing
# of that placement kept 32,207 of overflow, 81% vertical, in the band
# from x = 60 to 260 um (runs, First full pass). A lower target spreads
# them, and routability-driven placement widens cells where the router's
# estimate still overflows.
set place_density 0.48
set place_max_phi 1.03
set place_timing_overflow 30
