# Shared set-up of the back-end stages: scenes, parasitics, reports
source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(NUM_THREADS)

# Corners and modes
# A session times one mode, at the slow and the fast corner, so each repair
# sees setup and hold wherever sign-off looks for them. OpenSTA drops the
# reference pins of port delays in a named mode of a multi-mode session,
# and the SDCs time ports from the mean clock arrival that way, so every
# mode gets a session of its own. The macros have a typical view only,
# read into every corner.
set backend_corners {ss ff}

proc corner_libs {corner} {
  set cells $::env([string toupper $corner]_STDCELL_LIBS)
  return [concat $cells $::env(MACRO_LIBS)]
}

proc mode_sdc {mode} {
  return $::env([string toupper $mode]_SDC)
}

# Clock gates in shift mode
# The ICG's falling CLK to GCLK arc has the condition "ENA or SE". With
# scan_en held at 1 that condition holds, and OpenSTA then disables the
# gate's unconditional arc, the only one with a rising edge. No flop behind
# a clock gate was clocked in shift (1,503 of 31,461 hold endpoints timed on
# final 6). The sequential libraries are read from a copy without that
# condition, as sign-off reads them.
proc read_corner_libraries {corners} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set copy [file join $::build tech timing [file tail $lib]]
        if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
          set handle [open $lib]
          set text [read $handle]
          close $handle
          set gates [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
            $text {\1} text]
          if {$gates == 0} {
            error "$lib: no clock gate arc with the condition ENA or SE"
          }
          file mkdir [file dirname $copy]
          set handle [open $copy.[pid] w]
          puts -nonewline $handle $text
          close $handle
          file rename -force $copy.[pid] $copy
        }
        set lib $copy
      }
      read_liberty -corner $corner $lib
    }
  }
}

# The SDC is read once the parasitics are set, and again by
# read_constraints after each change of parasitics that moves the mean
# clock arrival.
proc read_constraints {mode} {
  set ::backend_mode $mode
  read_sdc [mode_sdc $mode]
}

proc load_backend {odb mode {corners {}}} {
  if {$corners eq ""} { set corners $::backend_corners }
  read_technology
  read_corner_libraries $corners
  read_db $odb
  set_backend_parasitics
  read_constraints $mode
  set_dont_use $::env(DONT_USE_CELLS)
}

# Wire parasitics, as in the placement stages, but for clock wire
# The placement stages' clock wire (32.8 ohm/um, 0.213 fF/um, final 6's
# routed average) put route 13b's flops 72.6 ps later at SS than its
# extraction did, and their spread wrong by 24.4 ps (standard deviation
# of estimated less extracted arrival over 13,971 flops), since it makes
# long branches too slow. The clock balance then delayed the nets near
# the root too much: 263 of the 2,304 port registers came out more than
# 44.65 ps after their mean, every one behind two or more balance
# buffers. 18 ohm/um and 0.18 fF/um fit route 13b's extraction best
# among eleven pairs tried: -1.9 ps on average, 6.6 ps standard deviation
# (runs, Run 14).
proc set_backend_parasitics {} {
  set_parasitics
  set_wire_rc -clock -resistance 1.8e-2 -capacitance 0.18
}

# Global-routing capacity, shared by the route stage and the congestion probe
# With the platform's flat 0.25 the congestion report showed overflow on
# the horizontal layers only (M2 1,300, M4 1,139, M6 840 after three
# rounds), west and north of the template macro, where east-west traffic
# squeezes past it, while M5 and M7 stayed under 12% used. M4 and M6
# therefore keep more of their tracks (0.10 and 0.05), which took the
# overflow from 3,282 to 471 after three rounds. M2 keeps 0.25 for pin
# access.
# No region adjustment is set over the macros. An adjustment of 0.0 there
# was meant to give back the layer reserve on M5 to M7, but the router's
# resource table then showed more than the physical tracks (M6 3,518,428
# derated against 1,267,187 original on placement 5), so global routing
# planned wires the detailed router could not place.
proc set_routing_capacity {} {
  foreach entry $::env(GRT_ADJUSTMENTS) {
    lassign [split $entry =] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Fill, taps and other cells without logic, left out of netlists
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Macros and clock pins
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clk pin"
}

# Timing summary
# One line for each scene and check, in ps, for the stage's report.
proc timing_summary {file title} {
  set path [file join $::build reports $file]
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle $title
  puts $handle [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes *] {
    set object [sta::find_scene $scene]
    set setup [sta::worst_slack_scene $object max]
    set hold [sta::worst_slack_scene $object min]
    set setup_tns [sta::total_negative_slack_scene_cmd $object max]
    set hold_tns [sta::total_negative_slack_scene_cmd $object min]
    puts $handle [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $::backend_mode $scene \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] \
      [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
  }
  close $handle
  puts [exec cat $path]
}

proc report_file {file command {mode w}} {
  set path [file join $::build reports $file]
  file mkdir [file dirname $path]
  if {$mode eq "a"} {
    set handle [open $path a]
    puts $handle "\n== $command"
    close $handle
    tee -file $path -append -quiet $command
  } else {
    tee -file $path -quiet $command
  }
}

proc report_stage {prefix} {
  report_file ${prefix}_setup.rpt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  report_file ${prefix}_hold.rpt {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1}
  report_file ${prefix}_drv.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_file ${prefix}_area.rpt {report_design_area}
}

proc write_stage {odb} {
  save_stage $odb
}

# Clock tree report
# Latency is the late arrival of the rising edge at each clock pin. Flops
# behind a clock gate, free flops and macros are counted apart, so that the
# balance of gated branches and the macros' place on the tree show.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return free
    }
    set net $next
  }
  return free
}

proc clock_pin_groups {clock} {
  set groups [dict create free {} gated {} macro {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups macro $pin
    } else {
      dict lappend groups [clock_branch $iterm] $pin
    }
  }
  return $groups
}

# Late arrival of the rising clock edge at a pin, for each corner (ps)
proc clock_pin_latency {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner name]
        && $name eq $clock} {
      dict set found $corner [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

proc report_clock_tree {file} {
  # Arrivals are read from the timing graph, so it is brought up to date
  sta::worst_slack_cmd max
  set path [file join $::build reports $file]
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle "Clock tree in mode $::backend_mode, late latency of the rising edge at clock pins (ps)"
  puts $handle ""
  puts $handle [format "%-9s %-6s %-7s %6s %8s %8s %8s %8s %9s" clock corner group pins min mean max spread max_slew]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set groups [clock_pin_groups $clock]
    set latency {}
    set slew {}
    dict for {group pins} $groups {
      foreach pin $pins {
        dict for {corner value} [clock_pin_latency $pin $clock] {
          dict lappend latency $corner,$group $value
          if {$group ne "macro"} {
            dict lappend latency $corner,flops $value
          }
        }
        dict lappend slew $group [get_property $pin slew_max_rise]
      }
    }
    foreach corner [get_scenes *] {
      foreach group {free gated macro flops} {
        if {![dict exists $latency $corner,$group]} continue
        set values [dict get $latency $corner,$group]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set slews {}
        foreach part [expr {$group eq "flops" ? {free gated} : $group}] {
          if {[dict exists $slew $part]} {
            lappend slews {*}[dict get $slew $part]
          }
        }
        set worst_slew [tcl::mathfunc::max {*}$slews]
        puts $handle [format "%-9s %-6s %-7s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $clock $corner $group \
          [llength $values] $low $mean $high [expr {$high - $low}] $worst_slew]
      }
    }
  }
  puts $handle ""
  puts $handle "Slew is the worst over corners. Skew between launching and capturing flops, as the timer reports it:"
  close $handle
  foreach corner [get_scenes *] {
    report_file $file "report_clock_skew -setup -scenes $corner -digits 1" a
    report_file $file "report_clock_skew -hold -scenes $corner -digits 1" a
  }
  puts [exec cat $path]
}
