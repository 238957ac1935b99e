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
set place_density 0.62
set place_max_phi 1.03
set place_timing_overflow 30
