# Flow settings by stage

# Clocks
set core_period_ps 893
set clock_slew_limit_ps 60

# Floorplan
set start_utilization 0.52
# Outline frozen at RTL freeze: the core that the sum in the floorplan
# script gave for the frozen RTL (cells 7,506.6 um2, counted with the taps
# to come and the scan flops' larger area, and macros 18,561.5 um2, at
# 52.00%). The die adds the 2.16 um margin: 450.630 x 116.640 um. An empty
# list computes the outline from the netlist again.
set frozen_core_um {446.310 112.320}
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
