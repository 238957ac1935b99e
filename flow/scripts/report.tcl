# Placed reports: timing at the slow corner, area and cell mix, picture

# Each run writes its reports afresh, since report_to appends
foreach name {place_timing.txt place_summary.txt} {
  file delete -force [file join $build reports $name]
}

# Timing
report_to place_timing.txt {report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
report_to place_summary.txt {report_worst_slack -max -digits 1}
report_to place_summary.txt {report_worst_slack -min -digits 1}
report_to place_summary.txt {report_tns -digits 1}
report_to place_summary.txt {report_design_area}
tee -file [file join $build reports place_summary.txt] -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Worst endpoints by unit, the top-level name of start and end
proc unit_of {name} {
  set first [lindex [split [string map {\\ {}} $name] ./] 0]
  return [expr {[string match u_* $first] ? $first : "top"}]
}
tee -variable paths -quiet {report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format full}
set rows {}
foreach line [split $paths \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
  if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
  if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    lappend rows [list $slack $start $end]
  }
}
set handle [open [file join $build reports place_worst_endpoints.txt] w]
puts $handle [format "%-20s %-20s %9s  %s" "start unit" "end unit" "slack ps" "start -> end"]
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  lassign $row slack start end
  puts $handle [format "%-20s %-20s %9.1f  %s -> %s" [unit_of $start] [unit_of $end] $slack $start $end]
}
close $handle

# Cells by Vt and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
array set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  incr by_vt($vt)
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set handle [open [file join $build reports place_cells.txt] w]
puts $handle [format "%-28s %d" "cells (no taps)" $cells]
foreach vt [lsort [array names by_vt]] {
  puts $handle [format "%-28s %d (%.1f%%)" "Vt $vt" $by_vt($vt) [expr {100.0 * $by_vt($vt) / $cells}]]
}
puts $handle [format "%-28s %.1f" "cell area um2 (with taps)" $cell_area]
puts $handle [format "%-28s %.1f" "macro area um2" $macro_area]
puts $handle [format "%-28s %.1f" "core area um2" $core_area]
puts $handle [format "%-28s %.2f%%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat [file join $build reports place_cells.txt]]

# Picture
write_def [file join $build 3_place.def]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_image.py] \
  [file join $build 3_place.def] [file join $build reports 3_place.png] \
  $::env(TECH_LEF) {*}$::env(STDCELL_LEFS) {*}$::env(MACRO_LEFS)
