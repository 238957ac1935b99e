# Hand-off views of the final layout
source [file join [file dirname [info script]] backend.tcl]

set part $::env(HANDOFF_PART)
set handoff $::env(HANDOFF_DIR)
set spef [file join $build 6_final.spef]
set ::clock_tree_built 1
file mkdir $handoff

# Abstract, netlist and pin order
if {$part eq "views"} {
  load_backend [file join $build 6_final.odb] func tt
  write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]
  write_verilog -remove_cells [physical_only_masters] [file join $handoff $design.v]
  write_pin_placement [file join $handoff ${design}_pins.tcl]

  # One line a pin, by edge, in order along it: west and east from south
  # to north, north and south from west to east.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {$y >= [$die yMax] - $dbu} {
          set edge north
          set along $x
        } elseif {$y <= [$die yMin] + $dbu} {
          set edge south
          set along $x
        } elseif {$x <= [$die xMin] + $dbu} {
          set edge west
          set along $y
        } else {
          set edge east
          set along $y
        }
        lappend pins [list $edge $along [$bterm getName] $layer $x $y]
      }
    }
  }
  set handle [open [file join $handoff ${design}_pin_order.txt] w]
  puts $handle [format "%-6s %5s %-20s %-5s %10s %10s" edge index pin layer x_um y_um]
  foreach edge {north east south west} {
    set index 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      puts $handle [format "%-6s %5d %-20s %-5s %10.3f %10.3f" $edge $index $name $layer \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr index
    }
  }
  close $handle
  exit
}

# Constraints of one mode, with the tree's latencies resolved
if {[string match mode_* $part]} {
  set mode [string range $part 5 end]
  load_backend [file join $build 6_final.odb] $mode tt
  read_spef -corner tt $spef
  read_constraints $mode
  write_sdc -no_timestamp [file join $handoff ${design}_$mode.sdc]
  exit
}

# Timing model and parasitics of one corner
# Only this corner is loaded, since with several the fast view takes the
# slow clock-to-output. The SDC is read without its driving cells, which
# write_timing_model would add into every arc.
set corner $part
set views_sdc [file join $handoff ${design}_func_views.sdc]
set handle [open [mode_sdc func]]
set text [read $handle]
close $handle
set handle [open $views_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $handle $line
  }
}
close $handle

read_technology
read_corner_libraries $corner
read_db [file join $build 6_final.odb]
set_backend_parasitics
read_spef -corner $corner $spef
set ::backend_mode func
read_sdc $views_sdc
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  [file join $handoff ${design}_$corner.lib]
file copy -force $spef [file join $handoff ${design}_$corner.spef]
