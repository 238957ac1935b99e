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
# The platform's clock estimate (51 ohm/um) is M2-like, so clock wires are
# taken as M5, where the tree is routed.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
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
