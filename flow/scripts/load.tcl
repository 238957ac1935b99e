# Technology, corners and the previous stage's database

source [file join [file dirname [info script]] .. settings.tcl]

set build $::env(BUILD_DIR)
set design $::env(DESIGN)

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(STDCELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Slow corner for setup, fast corner for hold. The macros have a typical
# view only, so the same Liberty serves both corners.
proc read_corners {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners ss ff
  foreach lib [concat $::env(SS_STDCELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_STDCELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
}

# Wire parasitics
# The database keeps the platform's layer values, which the extraction and
# the grid analysis read. M8 and M9 get the extraction rules' resistance
# there, since without it the grid analysis stops (PSM-0021).
# Estimates use each layer's capacitance as fitted to the extraction of
# final 6 (least squares of every routed net's total against its length on
# each layer, 68,460 nets). The platform's figures are 8% (M2) to 45% (M7)
# lower, and with them global-routing estimates missed 111 ps of setup
# there. Resistance stays the platform's, which counts part of the vias.
# Placement estimates take the averages over the routed wire of final 6,
# scaled by its extracted over its estimated capacitance: 1.19 for signal
# nets and 1.05 for clock nets, whose wire lies mostly on M2 to M4.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach scene [get_scenes *] {
    foreach {layer resistance capacitance} {
      M2 4.62e-2 0.1995
      M3 3.63e-2 0.1783
      M4 2.03e-2 0.2254
      M5 1.93e-2 0.1985
      M6 1.19e-2 0.2091
      M7 1.25e-2 0.2131
    } {
      set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
  set_wire_rc -signal -resistance 2.93e-2 -capacitance 0.243
  set_wire_rc -clock -resistance 3.28e-2 -capacitance 0.213
}

proc load_stage {odb} {
  read_technology
  read_corners
  read_db $odb
  set_parasitics
  read_sdc $::env(FUNC_SDC)
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc report_to {file command} {
  set path [file join $::build reports $file]
  file mkdir [file dirname $path]
  tee -file $path -append -quiet $command
}
