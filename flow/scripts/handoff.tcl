# Hand-off views of the final layout
source [file join [file dirname [info script]] backend.tcl]

set part $::env(HANDOFF_PART)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set final_odb [file join $build 6_final.odb]
set spef [file join $build 6_final.spef]
set ::clock_tree_built 1
file mkdir $handoff $work

# Edge and layer of every signal pin, by port name
set pin_edges {
  {in_*   north M5}
  {clk    north M5}
  {rst_n  north M5}
  {eg_*   south M5}
  {punt_* west  M4}
  {apb_*  west  M4}
  {scan_* east  M4}
}

proc planned_edge {name} {
  foreach entry $::pin_edges {
    lassign $entry pattern edge layer
    if {[string match $pattern $name]} {
      return [list $edge $layer]
    }
  }
  return {}
}

# Clock of each data port, as the functional SDC times it
proc port_clock {name} {
  foreach chain $::scan_ports_apb {
    if {$name in [list "scan_in\[$chain\]" "scan_out\[$chain\]"]} {
      return apb_clk
    }
  }
  if {[string match apb_* $name]} {
    return apb_clk
  }
  return core_clk
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

# Ports other than the clocks' sources, with a net that reaches a cell
proc data_ports {} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources [get_full_name [get_property $clock sources]]
  }
  set block [ord::get_db_block]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$name ni $sources && [llength [$net getITerms]] > 0} {
      lappend ports $port
    }
  }
  return $ports
}

# Slack or arrival in ps, empty where nothing is timed
proc slack_ps {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# ---------------------------------------------------------------------------
# Abstract, netlist, pin order and macro list

if {$part eq "views"} {
  read_technology
  read_db $final_odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # Abstract
  # The tool covers every layer that holds a shape, implants and the M9
  # supply pins included. The abstract keeps one cover on each routing layer
  # below the supply pins (M8 carries the block's mesh) and none on M9,
  # where the supply pins are the block's only shapes.
  set supply_layer [lindex $power_layers end]
  set raw_lef [file join $work ${design}_raw.lef]
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set outline [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set obstruction "  OBS\n"
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $supply_layer} break
    append obstruction "    LAYER [$layer getName] ;\n     RECT  $outline ;\n"
  }
  append obstruction "  END\n"
  set handle [open $raw_lef]
  set text [read $handle]
  close $handle
  if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
    error "handoff: no obstruction section in $raw_lef"
  }
  set handle [open [file join $handoff $design.lef] w]
  puts -nonewline $handle $text
  close $handle

  write_verilog -remove_cells [physical_only_masters] [file join $handoff $design.v]
  write_pin_placement [file join $handoff ${design}_pins.tcl]

  # Pin order
  # One line a signal pin, by edge, in order along it: west and east from
  # south to north, north and south from west to east. The supply straps
  # follow from west to east.
  set signal_pins {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set entry [list [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y] \
          [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_pins [list supply $x {*}$entry]
        } elseif {[$box yMax] >= [$die yMax]} {
          lappend signal_pins [list north $x {*}$entry]
        } elseif {[$box yMin] <= [$die yMin]} {
          lappend signal_pins [list south $x {*}$entry]
        } elseif {[$box xMin] <= [$die xMin]} {
          lappend signal_pins [list west $y {*}$entry]
        } elseif {[$box xMax] >= [$die xMax]} {
          lappend signal_pins [list east $y {*}$entry]
        } else {
          error "handoff: pin [$bterm getName] does not touch the die edge"
        }
      }
    }
  }
  set lines [list [format "%-6s %5s %-20s %-5s %10s %10s %8s %8s" edge index pin layer x_um y_um width_um height_um]]
  foreach edge {north east south west supply} {
    set index 0
    set pins [expr {$edge eq "supply" ? $supply_pins : $signal_pins}]
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y width height
      lappend lines [format "%-6s %5d %-20s %-5s %10.3f %10.3f %8.3f %8.3f" $edge $index $name $layer $x $y $width $height]
      incr index
    }
  }
  write_lines [file join $handoff ${design}_pin_order.txt] $lines

  # Macros, lower-left corner and orientation, by their netlist names
  set lines [list [format "%-42s %-16s %9s %9s %8s %8s %s" instance master x_um y_um width_um height_um orient]]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]] {
    set box [$inst getBBox]
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    lappend lines [format "%-42s %-16s %9.3f %9.3f %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]] [$inst getOrient]]
  }
  write_lines [file join $handoff ${design}_macros.txt] $lines
  exit
}

# ---------------------------------------------------------------------------
# Read-back of the abstract, the timing models and the netlist
# A Tcl error stops the session, and every failed item below ends it with
# an error once all are listed.

if {$part eq "readback"} {
  set lef [expr {[info exists ::env(READBACK_LEF)] ? $::env(READBACK_LEF) : [file join $handoff $design.lef]}]
  set report [expr {[info exists ::env(READBACK_REPORT)] ? $::env(READBACK_REPORT) : [file join $handoff ${design}_readback.rpt]}]
  set corners {ss tt ff}
  set results {}
  proc judge {ok item detail} {
    lappend ::results [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  }

  read_technology
  read_lef $lef
  read_corner_libraries $corners
  foreach corner $corners {
    read_liberty -corner $corner [file join $handoff ${design}_$corner.lib]
  }
  read_verilog [file join $handoff $design.v]
  link_design $design

  # Netlist ports, and cells that only the layout needs
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  set physical 0
  set macros 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} { incr physical }
    if {[string match fakeram* $master]} { incr macros }
  }
  judge [expr {$physical == 0}] netlist_cells "$physical physical-only instances, $macros macros, [dict size $ports] ports"

  # Abstract: outline
  set master [[ord::get_db] findMaster $design]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open [file join $handoff $design.def]]
  set header [read $handle 4096]
  close $handle
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1
  set def_dbu [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $header] 1]
  set width [expr {($x1 - $x0) * $dbu / $def_dbu}]
  set height [expr {($y1 - $y0) * $dbu / $def_dbu}]
  judge [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $width && [$master getHeight] == $height}] \
    outline "[$master getType] [um [$master getWidth]] x [um [$master getHeight]] um, die [um $width] x [um $height] um"

  # Abstract: pins against the netlist, edges and layers
  set lef_ports {}
  set misplaced {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      lappend supplies "$name [$mterm getSigType] [lsort -unique $layers]"
      continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    lassign [planned_edge $name] edge layer
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set touches [dict create \
          north [expr {[$box yMax] == [$master getHeight]}] south [expr {[$box yMin] == 0}] \
          west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == [$master getWidth]}]]
        if {$edge eq "" || [[$box getTechLayer] getName] ne $layer || ![dict get $touches $edge]} {
          lappend misplaced $name
        }
      }
    }
  }
  set missing {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $lef_ports]]] {
    if {![dict exists $ports $name] || ![dict exists $lef_ports $name]
        || [dict get $ports $name] ne [dict get $lef_ports $name]} {
      lappend missing $name
    }
  }
  judge [expr {[llength $missing] == 0}] lef_pins "[dict size $lef_ports] signal pins; differing from the netlist: [lrange $missing 0 9]"
  judge [expr {[llength $misplaced] == 0}] lef_pin_edges "pins off their planned edge or layer: [lrange [lsort -unique $misplaced] 0 9]"
  set supply_layer [lindex $power_layers end]
  judge [expr {[lsort $supplies] eq [list "VDD POWER $supply_layer" "VSS GROUND $supply_layer"]}] lef_supplies [join $supplies ", "]

  # Abstract: one cover on each routing layer below the supply pins
  set expected {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $supply_layer} break
    lappend expected [$layer getName]
  }
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
      lappend covered [[$box getTechLayer] getName]
    } else {
      lappend covered "partial:[[$box getTechLayer] getName]"
    }
  }
  judge [expr {$covered eq $expected}] lef_obstructions "covered: $covered"

  # Timing models: ports against the netlist
  foreach corner $corners {
    set cell [get_lib_cells ${design}_$corner/$design]
    set lib_ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
        dict set lib_ports [get_name $pin] [get_property $pin direction]
      }
    }
    set differing {}
    foreach name [lsort -unique [concat [dict keys $ports] [dict keys $lib_ports]]] {
      if {![dict exists $ports $name] || ![dict exists $lib_ports $name]
          || [dict get $ports $name] ne [dict get $lib_ports $name]} {
        lappend differing $name
      }
    }
    judge [expr {[llength $differing] == 0}] liberty_$corner "[dict size $lib_ports] pins; differing from the netlist: [lrange $differing 0 9]"
  }

  write_lines $report $results
  puts [join $results \n]
  if {[llength [lsearch -all $results FAIL*]]} {
    error "handoff: the read-back failed, see $report"
  }
  exit
}

# ---------------------------------------------------------------------------
# Manifest of the folder, with the release's SRAM views by reference

if {$part eq "manifest"} {
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit unknown
  } elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    append commit " with local changes"
  }
  set lines [list "# $design hand-off from [file tail $final_odb] in $build, written by the checkout at $commit" ""]
  lappend lines [format "%-28s %12s  %s" file bytes sha256]
  foreach path [lsort $::env(HANDOFF_FILES)] {
    set sum [lindex [exec sha256sum $path] 0]
    lappend lines [format "%-28s %12d  %s" [file tail $path] [file size $path] $sum]
  }

  # SRAM macros
  # The release ships the fakeram macros as LEF and Liberty only, with no
  # layout, so their cells in the GDS are empty. The chip reads the views
  # below from the platform as they are.
  set counts {}
  set handle [open [file join $handoff ${design}_macros.txt]]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict incr counts [lindex $line 1]
  }
  close $handle
  lappend lines "" "# SRAM macros: views of the memory release, by reference, no layout (GDS cell empty)"
  lappend lines [format "%-18s %5s %-6s %-64s %s" macro count view path sha256]
  dict for {macro count} $counts {
    foreach view {LEF Liberty} variable {MACRO_LEFS MACRO_LIBS} {
      set found [lsearch -all -inline -regexp $::env($variable) "/$macro\\.(lef|lib)\$"]
      if {[llength $found] != 1} {
        error "handoff: no single $view view of $macro in $variable"
      }
      set path [lindex $found 0]
      set shown [string map [list $::env(FLOW_HOME) {$FLOW_HOME}] $path]
      lappend lines [format "%-18s %5d %-6s %-64s %s" $macro $count $view $shown [lindex [exec sha256sum $path] 0]]
    }
  }
  write_lines [file join $handoff ${design}_manifest.txt] $lines
  exit
}

# ---------------------------------------------------------------------------
# Constraints of one mode, with the tree's latencies resolved

if {[string match mode_* $part]} {
  set mode [string range $part 5 end]
  load_backend $final_odb $mode tt
  read_spef -corner tt $spef
  read_constraints $mode
  write_sdc -no_timestamp [file join $handoff ${design}_$mode.sdc]
  exit
}

# ---------------------------------------------------------------------------
# Port slack of one mode and corner against the SDC's budgets
# The SDC is read again for the mean clock arrival on extracted parasitics,
# and the SPEF after it, since a load set after the SPEF is timed wrongly.

if {[string match budget_* $part]} {
  lassign [split $part _] - mode corner
  load_backend $final_odb $mode $corner
  read_spef -corner $corner $spef
  read_constraints $mode
  read_spef -corner $corner $spef

  set lines [list "# mode $mode, corner $corner, worst slack at each port (ps)"]
  lappend lines [join {port direction clock setup hold} \t]
  foreach port [data_ports] {
    set name [get_full_name $port]
    set row [list $name [get_property $port direction] [port_clock $name]]
    foreach check {max min} {
      set rise [slack_ps $port slack_${check}_rise]
      set fall [slack_ps $port slack_${check}_fall]
      lappend row [expr {$rise eq "" || $fall eq "" ? "-" : [format %.1f [expr {min($rise, $fall)}]]}]
    }
    lappend lines [join $row \t]
  }
  write_lines [file join $work budget_${mode}_$corner.tsv] $lines
  exit
}

# ---------------------------------------------------------------------------
# Timing model of one corner, and the block's own timing of its ports
# Only this corner is loaded, since with several the fast view takes the
# slow clock-to-output. The SDC has no driving cells, which
# write_timing_model would add into every arc. It is read before the SPEF:
# with the load set after it, the models' clock-to-output came out 20 to
# 26 ps above the block's own arrival.

set corner $part
read_technology
read_corner_libraries $corner
read_db $final_odb
set_backend_parasitics
set ::backend_mode func
read_sdc [file join $work ${design}_func_model.sdc]
read_spef -corner $corner $spef
set model [file join $handoff ${design}_$corner.lib]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model

# Supply pins
# The model lists VDD and VSS as data inputs, since the database holds them
# as block pins. They become supply pins at the corner's voltage, as the
# abstract has them.
set handle [open $model]
set text [read $handle]
close $handle
regexp {\n  nom_voltage\s*:\s*([-\d.]+);} $text -> voltage
set voltage_maps ""
foreach {name type value} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set group "    pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $type;\n    }\n"
  if {[regsub "\n    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}\n" $text "\n$group" text] != 1} {
    error "handoff: no pin $name in $model"
  }
  append voltage_maps "  voltage_map($name, $value);\n"
}
if {[regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text] != 1} {
  error "handoff: no nom_voltage in $model"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# Ports as the model sees them
# Each data port gets a delay of 0 on its own clock, counted from the clock
# edge instead of the registers' mean arrival, and the uncertainty is 0.
# The model leaves out derates, so the figures are taken with the SDC's
# derates and again without them.
set ports [data_ports]
foreach port $ports {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [port_clock $name] $port
  } else {
    set_output_delay 0 -clock [port_clock $name] $port
  }
}
set_clock_uncertainty 0 [all_clocks]
set output_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [all_outputs] 0] max]]

proc port_lines {condition} {
  set lines {}
  foreach port $::ports {
    set name [get_full_name $port]
    set clock [port_clock $name]
    set period [get_property [get_clocks $clock] period]
    set late_rise [slack_ps $port slack_max_rise]
    set late_fall [slack_ps $port slack_max_fall]
    set early_rise [slack_ps $port slack_min_rise]
    set early_fall [slack_ps $port slack_min_fall]

    # Setup and hold of an input, latest and earliest clock-to-output of an output
    set input [expr {[get_property $port direction] eq "input"}]
    if {$late_rise ne "" && $late_fall ne ""} {
      lappend lines [join [list $condition [expr {$input ? "setup" : "output_max"}] $name $clock \
        [format %.3f [expr {$period - $late_rise}]] [format %.3f [expr {$period - $late_fall}]]] \t]
    }
    if {$early_rise ne "" && $early_fall ne ""} {
      set sign [expr {$input ? -1 : 1}]
      lappend lines [join [list $condition [expr {$input ? "hold" : "output_min"}] $name $clock \
        [format %.3f [expr {$sign * $early_rise}]] [format %.3f [expr {$sign * $early_fall}]]] \t]
    }
  }

  # Clock insertion, the earliest and latest arrival at a register clock
  # pin, the falling edge counted from its own time in the waveform
  foreach clock [all_clocks] {
    set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set arrivals {max_rise {} max_fall {} min_rise {} min_fall {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach key [dict keys $arrivals] {
        set value [slack_ps $pin arrival_$key]
        if {$value ne ""} {
          dict lappend arrivals $key $value
        }
      }
    }
    set source [get_full_name [get_property $clock sources]]
    lappend lines [join [list $condition tree_max $source [get_name $clock] \
      [format %.3f [tcl::mathfunc::max {*}[dict get $arrivals max_rise]]] \
      [format %.3f [expr {[tcl::mathfunc::max {*}[dict get $arrivals max_fall]] - $fall_time}]]] \t]
    lappend lines [join [list $condition tree_min $source [get_name $clock] \
      [format %.3f [tcl::mathfunc::min {*}[dict get $arrivals min_rise]]] \
      [format %.3f [expr {[tcl::mathfunc::min {*}[dict get $arrivals min_fall]] - $fall_time}]]] \t]
  }
  return $lines
}

set lines [list "# corner $corner, output load $output_load fF, ps"]
lappend lines [join {condition kind port clock rise fall} \t]
lappend lines {*}[port_lines ocv]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
lappend lines {*}[port_lines plain]
write_lines [file join $work ports_$corner.tsv] $lines
