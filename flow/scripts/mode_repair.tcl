# Hold repair and timing report in one further mode
source [file join [file dirname [info script]] backend.tcl]

set mode $::env(REPAIR_MODE)
set stage $::env(REPAIR_STAGE)
set ::clock_tree_built 1
load_backend $::env(REPAIR_IN) $mode
estimate_parasitics -placement
read_constraints $mode

timing_summary ${stage}_${mode}_before_repair.rpt "$mode before repair (ps)"
# The HB delay cells serve hold repair here too, as in the clock tree stage
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary ${stage}_${mode}.rpt "$mode after repair (ps)"
report_stage ${stage}_${mode}
write_stage $::env(REPAIR_OUT)
