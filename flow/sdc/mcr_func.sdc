# Lacerta-MCR functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 893 [get_ports clk]
create_clock -name apb_clk -period 4000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Ingress
set ingress_in [get_ports {in_tvalid in_tlast in_tdata[*] in_tuser[*]}]
set_input_delay {*}$core_outside -max 360 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 360 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# Egress
set egress_out [get_ports {eg_tvalid eg_tlast eg_tdata[*] eg_tkeep[*] eg_tuser[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports eg_tready]
set_input_delay {*}$core_outside -min 0 [get_ports eg_tready]
set_output_delay {*}$core_outside -max 400 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# Punt
set punt_out [get_ports {punt_valid punt_first punt_last punt_data[*]}]
set_input_delay {*}$core_outside -max 490 [get_ports punt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports punt_ready]
set_output_delay {*}$core_outside -max 490 $punt_out
set_output_delay {*}$core_outside -min 0 $punt_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_pready apb_pslverr apb_prdata[*]}]
set_input_delay {*}$apb_outside -max 2000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 2000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Reset and scan
# Scan chain 15 holds the apb_clk flops, so its ports are timed on that
# clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 446 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 446 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 446 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 446 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Clock-domain crossings
# core_clk and apb_clk are asynchronous. Every crossing goes through the
# table-access handshake. Its request and acknowledge are levels of a
# four-phase handshake, and the command and result stay stable while the
# request is high, so each path is bounded to one core period and has no
# hold relation.
set_max_delay -ignore_clock_latency 893 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same bound for the other direction
set_max_delay -ignore_clock_latency 893 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Asynchronous resets
# rst_n is asserted at any time and enters through its own reset
# synchronizer, so its path is bounded to one core period and has no hold
# relation. Like apb_presetn it carries no input delay: after the tree, an
# input delay counts from the registers' mean clock arrival (about 490 ps at
# SS), which the bound ignores, so 446 ps of budget and the bound together
# left less than nothing for the wire to the synchronizer (-85 ps in clock
# tree 3).
set_max_delay -ignore_clock_latency 893 -from [get_ports rst_n]
# Reset assertion has no hold relation to core_clk
set_false_path -hold -from [get_ports rst_n]
# apb_presetn likewise, but it carries no input delay: the APB budget of
# 2.0 ns would not fit inside the one-period bound, which alone limits it.
set_max_delay -ignore_clock_latency 893 -from [get_ports apb_presetn]

# Scan enable
# scan_en is left free here, so that the shift paths get hold repair. It
# changes only while the tester holds the clocks, and it reaches the
# flops of both domains, so like apb_presetn it is bounded to one core
# period from the port, with no clock relation.
set_max_delay -ignore_clock_latency 893 -from [get_ports scan_en]
