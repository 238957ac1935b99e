# Power grid: M1/M2 rails, M5/M6 straps, M7 joining M6 to M8, M8/M9 mesh
source [file join [file dirname [info script]] load.tcl]

read_technology
read_db [file join $build 2_2_scan.odb]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid, with the supply pins on M9
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run east-west, so M7 straps join them. At a 21.6 um
# pitch they take about 5% of the M7 tracks that the byte lanes use.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 6.0

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart where the rules want 45
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid block -layers {M7 M8}
# The default V8 array breaks the cut spacing of the GDS rules
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Macros: their supply pins run east-west on M4 and are reached by the M5
# straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage [file join $build 2_3_pdn.odb]
