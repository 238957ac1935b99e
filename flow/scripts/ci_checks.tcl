# Landing checks on the globally placed design: constraints, macros, supplies
source [file join [file dirname [info script]] backend.tcl]

set failures {}

# Constraints of one mode read cleanly: every name matches something
set odb $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
set layout $::env(CHECK_LAYOUT)
read_technology
read_corner_libraries $backend_corners
read_db $odb
set_parasitics
if {[catch {tee -variable sdc_log [list read_sdc $sdc]} message]} {
  lappend failures "$sdc: $message"
  set sdc_log ""
}
foreach line [split $sdc_log \n] {
  if {[regexp {Warning|Error|not found} $line]} {
    lappend failures "$sdc: $line"
  }
}

# Every endpoint constrained, in each mode
# OpenSTA lists an endpoint that only a set_max_delay from an unclocked
# port reaches (scan_en) as unconstrained, so those with a slack pass.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set unconstrained {}
set other {}
foreach line [split [string trim $setup_log] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0 || [get_property $pins slack_max] eq "INF" || abs([get_property $pins slack_max]) > 1e6} {
      lappend unconstrained $name
    }
  } elseif {![regexp {unconstrained endpoints} $line]} {
    lappend other $line
  }
}
if {[llength $unconstrained] || [llength $other]} {
  lappend failures "check_setup: [llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4] [lrange $other 0 4]"
}

# The layout checks run once, in the functional mode
if {$layout} {
  # Macros: inside the core, apart, and the cells legal after a trial legalization
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      lappend failures "macro [$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$macro getName] outside the core"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set b [$other getBBox]
      if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
        lappend failures "macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
  write_db $::env(LEGAL_ODB)

  # Supplies
  global_connect
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "ci_checks: [expr {[llength $failures] ? 0 : 1}] passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
