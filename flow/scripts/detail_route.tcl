# Detailed routing of the repaired database
# It runs in a session of its own, read from the saved database. Routed in
# the session that had repaired, run 23's first pass counted other markers
# than two runs from the saved file, which matched each other (runs,
# Run 23).
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_backend [file join $build 5_2_repair.odb] func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Antennas
# The ASAP7 technology LEF states no antenna rules and the platform has no
# diode cell, so repair_antennas has nothing to act on; check_antennas runs
# and its report is kept.
check_antennas -report_file [file join $build reports 5_antenna_global.rpt]

# Detailed routing
set drc_report [file join $build reports 5_route_drc.rpt]
# The router runs to its own end unless DRT_END_ITERATION bounds it.
set route_args {}
if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
}
detailed_route \
  -output_drc $drc_report \
  {*}$route_args \
  -verbose 1

check_antennas -report_file [file join $build reports 5_antenna.rpt]
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "detailed routing left $markers markers"
write_stage [file join $build 5_route.odb]
