# Fill, final database and DEF, extracted timing, power and drop
source [file join [file dirname [info script]] backend.tcl]

set mode $::env(FINAL_MODE)
set final_corners {ss tt ff}
set ::clock_tree_built 1

if {$mode eq "func"} {
  load_backend [file join $build 5_eco.odb] $mode $final_corners

  # Fill
  # Plain fillers only: decap cells placed after routing can break
  # spacing to the wires.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Final views
  # They are written before extraction, which drops the router's patches.
  write_stage [file join $build 6_final.odb]
  write_def [file join $build 6_final.def]
  write_verilog -remove_cells [physical_only_masters] [file join $build 6_final.v]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file join $build 6_final.spef]
} else {
  load_backend [file join $build 6_final.odb] $mode $final_corners
}

# Timing on extracted parasitics, read for each corner
foreach corner $final_corners {
  read_spef -corner $corner [file join $build 6_final.spef]
}
read_constraints $mode
timing_summary 6_final_$mode.rpt "$mode on extracted parasitics (ps)"
report_stage 6_final_$mode
report_clock_tree 6_clock_tree_$mode.rpt
if {$mode ne "func"} {
  exit
}

# Power at each corner, default activity
foreach corner $final_corners {
  report_file 6_power.rpt "report_power -scene $corner -digits 3" a
}

# Static drop at the typical corner
# M8 and M9 take the extraction rules' resistance (set_backend_parasitics).
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  report_file 6_ir_drop.rpt "analyze_power_grid -net $net -corner tt" a
}
