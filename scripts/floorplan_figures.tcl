# Utilization at the start and at the end, macro count and shapes

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set start_odb [setting FIGURES_START_ODB build/mcr/2_1_floorplan.odb]
set end_odb [setting FIGURES_END_ODB build/mcr/3_place.odb]
set start_target [setting FIGURES_START_UTILIZATION 0.52]
set start_tolerance [setting FIGURES_UTILIZATION_TOLERANCE 0.005]
set macro_min [setting FIGURES_MACRO_MIN 15]
set macro_max [setting FIGURES_MACRO_MAX 23]
set withdrawn [setting FIGURES_WITHDRAWN_MACROS fakeram7_256x256]

set items 0
set failed 0
proc verdict {ok name detail} {
  incr ::items
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Utilization is the area of the netlist's cells, spare cells among them,
# and macros over the core.
# Taps and fill are left out, so the figure at the end compares with the
# one at the start.
proc figures {path} {
  if {![file isfile $path]} {
    puts "FAIL floorplan_figures: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set physical 0.0
  set spares 0.0
  set spare_count 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      lappend masters [$master getName]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} ||
              [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
      if {[string match spare_* [$inst getName]]} {
        set spares [expr {$spares + $area}]
        incr spare_count
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {($cells + $macros) / $core_area}]
  puts [format "%s: core %.1f um2, cells %.1f um2 (%d spare cells, %.1f um2), macros %.1f um2, taps and fill %.1f um2, utilization %.2f%%" \
    $path $core_area $cells $spare_count $spares $macros $physical [expr {100 * $utilization}]]
  odb::dbDatabase_destroy $db
  return [list $utilization $masters]
}

lassign [figures $start_odb] start_utilization start_masters
lassign [figures $end_odb] end_utilization end_masters

verdict [expr {abs($start_utilization - $start_target) <= $start_tolerance}] start_utilization \
  [format "%.2f%% at the floorplan, target %.1f%% +- %.1f" [expr {100 * $start_utilization}] \
     [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]
puts [format "FIGURE end_utilization %.2f%% (%s)" [expr {100 * $end_utilization}] $end_odb]

# Macros at both ends of the run
foreach {stage masters} [list start $start_masters end $end_masters] {
  set shapes [dict create]
  foreach master $masters {
    dict incr shapes $master
  }
  set count [llength $masters]
  verdict [expr {$count >= $macro_min && $count <= $macro_max}] "macro_count $stage" \
    "$count macros ([join [lmap {master number} $shapes {string cat $number " " $master}] {, }]), allowed $macro_min to $macro_max"
  set used {}
  foreach master $withdrawn {
    if {[dict exists $shapes $master]} {
      lappend used $master
    }
  }
  verdict [expr {[llength $used] == 0}] "withdrawn_macros $stage" \
    [expr {[llength $used] ? "uses $used" : "none of $withdrawn"}]
}

if {$failed} {
  puts "FAIL floorplan_figures: $failed of $items items failed"
  exit 1
}
puts "PASS floorplan_figures: $items items"
