# Clock skew and insertion delay against the plan (Lacerta-MCR design plan,
# Clock trees)
#
# Reads the final database with its extracted parasitics at SS and FF, the
# functional SDC with propagated clocks, and takes the late arrival of the
# rising edge at every register clock pin. For each clock and corner:
#   insertion    mean latency of the flops' clock pins from the clock port
#   skew         largest minus smallest latency over the flops, each less
#                the delay of the useful-skew buffers on its clock path
#                (clkbuf_skew_* from the tree stage, clkbuf_port_skew_*
#                from the ECO), so that it bounds the spread nobody planned
#   useful_skew  largest excess of a delayed flop's useful-skew delay over
#                the delay that its stage planned for it (its stages times
#                the planned delay of one stage at the corner); a chain
#                that adds less than planned is printed, not judged
#   macros       latest macro clock pin after the flops' mean (a macro
#                clocked after its flops loses hold on its inputs; macros
#                are clocked early on purpose where their read paths need
#                it, and how early is printed, not judged: setup of the
#                macro's inputs is signoff's to judge)
# Each figure is printed as a PASS or FAIL line against the plan's limit;
# any FAIL, a missing input or a clock without pins exits 1.
#
# Inputs: CLOCK_ODB, CLOCK_SPEF (default: the final database and SPEF),
# CLOCK_LIMITS (default: the plan's), a list of
# {clock corner figure limit_ps} entries.

source [file join [file dirname [info script]] .. flow scripts backend.tcl]

set odb_path [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : [file join $build 6_final.odb]}]
set spef_path [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : [file join $build 6_final.spef]}]

# The plan's limits (ps)
set limits {
  {core_clk ss insertion   450}
  {core_clk ss skew         80}
  {core_clk ss macros       30}
  {core_clk ss useful_skew  10}
  {core_clk ff insertion   280}
  {core_clk ff skew         50}
  {core_clk ff macros       30}
  {core_clk ff useful_skew  10}
  {apb_clk  ss insertion   350}
  {apb_clk  ss skew         60}
  {apb_clk  ff insertion   220}
  {apb_clk  ff skew         60}
}
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits $::env(CLOCK_LIMITS)
}

# Planned delay of one BUFx4f stage of a useful-skew chain (ps), by the
# stage that built it: the tree stage's step of 19 ps and the ECO's 20 ps
# at SS, and at FF the 10.3 ps that one such buffer added on final 10,
# rounded up
set planned_stage_ps {
  clkbuf_skew_*      {ss 19.0 ff 11.0}
  clkbuf_port_skew_* {ss 20.0 ff 11.0}
}

foreach path [list $odb_path $spef_path] {
  if {![file isfile $path]} {
    puts "FAIL clock_tree: $path is missing"
    exit 1
  }
}

set ::clock_tree_built 1
load_backend $odb_path func
foreach corner $backend_corners {
  read_spef -corner $corner $spef_path
}
read_constraints func
sta::worst_slack_cmd max

# Useful-skew buffers above a clock pin
proc skew_buffers {iterm} {
  set found {}
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    foreach {pattern figures} $::planned_stage_ps {
      if {[string match $pattern [$inst getName]]} {
        lappend found [list [$inst getName] [[$inst getMaster] getName] $figures]
      }
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} break
  }
  return $found
}

proc buffer_delay {name clock corner} {
  set input [clock_pin_latency [get_pins $name/A] $clock]
  set output [clock_pin_latency [get_pins $name/Y] $clock]
  if {![dict exists $input $corner] || ![dict exists $output $corner]} {
    error "clock_tree: no $clock arrival at $name at $corner"
  }
  return [expr {[dict get $output $corner] - [dict get $input $corner]}]
}

set failed 0
set figures {}
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set groups [clock_pin_groups $clock]

  # Useful-skew buffers above each flop, found once
  set chains {}
  dict for {group pins} $groups {
    if {$group eq "macro"} continue
    foreach pin $pins {
      set buffers [skew_buffers [sta::sta_to_db_pin $pin]]
      if {[llength $buffers]} {
        dict set chains [get_full_name $pin] $buffers
      }
    }
  }

  foreach corner $backend_corners {
    set flops {}
    set macros {}
    set balanced {}
    set offsets {}
    dict for {group pins} $groups {
      foreach pin $pins {
        set name [get_full_name $pin]
        set latency [clock_pin_latency $pin $clock]
        if {![dict exists $latency $corner]} {
          puts "FAIL clock_tree: $name has no $clock arrival at $corner"
          incr failed
          continue
        }
        if {$group eq "macro"} {
          lappend macros [dict get $latency $corner]
          continue
        }
        lappend flops [dict get $latency $corner]
        set added 0.0
        set planned 0.0
        set cells {}
        if {[dict exists $chains $name]} {
          foreach buffer [dict get $chains $name] {
            lassign $buffer instance master stage
            set added [expr {$added + [buffer_delay $instance $clock $corner]}]
            set planned [expr {$planned + [dict get $stage $corner]}]
            dict incr cells $master
          }
          lappend offsets [list [expr {$added - $planned}] $added $planned $name $cells]
        }
        lappend balanced [list [expr {[dict get $latency $corner] - $added}] $name]
      }
    }
    if {![llength $flops]} {
      puts "FAIL clock_tree: $clock has no flop clock pins at $corner"
      incr failed
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
    dict set figures $clock,$corner,insertion $mean
    if {[llength $macros]} {
      set late [expr {[tcl::mathfunc::max {*}$macros] - $mean}]
      set early [expr {$mean - [tcl::mathfunc::min {*}$macros]}]
      dict set figures $clock,$corner,macros $late
      puts [format "clock_tree: %s %s macros from %.1f ps before to %.1f ps after the flops' mean" \
        $clock $corner $early $late]
    }
    puts [format "clock_tree: %s %s, %d flops, latency %.1f to %.1f ps (%.1f), mean %.1f; %d macros" \
      $clock $corner [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}] $mean [llength $macros]]

    # Spread less the planned offsets
    set balanced [lsort -real -index 0 $balanced]
    set values [lmap entry $balanced {lindex $entry 0}]
    dict set figures $clock,$corner,skew [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "clock_tree: %s %s less useful skew (%d flops delayed), latency %.1f to %.1f ps, spread %.1f, mean %.1f" \
      $clock $corner [llength $offsets] [lindex $values 0] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}] \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    foreach entry [concat [lrange $balanced 0 2] [lrange $balanced end-2 end]] {
      puts [format "clock_tree: %s %s   %.1f ps %s" $clock $corner {*}$entry]
    }

    # Planned offsets against their stages' delay
    set worst 0.0
    if {[llength $offsets]} {
      set offsets [lsort -real -index 0 $offsets]
      set errors [lmap entry $offsets {lindex $entry 0}]
      set worst [lindex $errors end]
      puts [format "clock_tree: %s %s useful-skew delay less planned, %.1f to %.1f ps, mean %.1f, over %d flops" \
        $clock $corner [lindex $errors 0] $worst \
        [expr {[tcl::mathop::+ {*}$errors] / double([llength $errors])}] [llength $errors]]
      foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
        lassign $entry error added planned name cells
        puts [format "clock_tree: %s %s   %+.1f ps, %.1f against %.1f planned, %s (%s)" \
          $clock $corner $error $added $planned $name \
          [join [lmap {master count} $cells {format "%d %s" $count $master}] ", "]]
      }
    }
    dict set figures $clock,$corner,useful_skew $worst
  }
}

foreach entry $limits {
  lassign $entry clock corner figure limit
  if {![dict exists $figures $clock,$corner,$figure]} {
    puts "FAIL clock_tree: no figure $figure for $clock at $corner"
    incr failed
    continue
  }
  set value [dict get $figures $clock,$corner,$figure]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s clock_tree %s %s %s: %.1f ps (at most %s)" $verdict $clock $corner $figure $value $limit]
}

if {$failed} {
  puts "FAIL clock_tree: $failed items"
  exit 1
}
puts "PASS clock_tree: [llength $limits] items"
