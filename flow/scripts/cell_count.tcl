# Cell count of the synthesized netlist: instances, flops and Vt mix
source [file join [file dirname [info script]] load.tcl]

read_technology
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_STDCELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog [file join $build 1_synth.v]
link_design $design

set total 0
set flops 0
set macros 0
set area 0.0
array set by_vt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr total
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
    incr by_vt($vt)
  }
}

set path [file join $build reports synth_cells.txt]
set handle [open $path w]
puts $handle [format "%-24s %d" "instances" $total]
puts $handle [format "%-24s %d" "standard cells" [expr {$total - $macros}]]
puts $handle [format "%-24s %d" "flops" $flops]
puts $handle [format "%-24s %d" "macros" $macros]
puts $handle [format "%-24s %.1f" "standard cell area um2" $area]
foreach vt [lsort [array names by_vt]] {
  puts $handle [format "%-24s %d (%.1f%%)" "Vt $vt" $by_vt($vt) [expr {100.0 * $by_vt($vt) / ($total - $macros)}]]
}
close $handle
puts [exec cat $path]
