# Detailed routing of an ECO round's edits
# The round's edit session saved its database after the incremental global
# route, and this session reads it, as the route stage does.
source [file join [file dirname [info script]] backend.tcl]

set eco_round $::env(ECO_ROUND)
set ::clock_tree_built 1
load_backend $::env(ECO_EDIT) func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

set handle [open $::env(ECO_EDIT).nets]
set touched [string trim [read $handle]]
close $handle
if {$touched > 0} {
  set route_args {}
  if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
    lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
  }
  # The router can stop with DRT-1231, a pin without an access point, on
  # a net next to the edits (ECO 11: u_punt.hold_q[55]/D, after 2 passes).
  # The named pins' nets lose their wires too and the router runs again,
  # at most three times; any other error stops the stage.
  set route_log [file join $build logs 5_eco${eco_round}_detailed_route.log]
  for {set round 1} {1} {incr round} {
    set failed [catch {tee -file $route_log [list detailed_route \
      -output_drc [file join $build reports 5_eco${eco_round}_drc.rpt] \
      {*}$route_args \
      -verbose 1]} message]
    if {!$failed} break
    if {$message ne "DRT-1231" || $round == 3} {
      error "ECO: detailed routing stopped in round $round: $message"
    }
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "ECO: DRT-1231 without a pin named in $route_log"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: round $round stopped on $pin, its net to be routed again"
    }
  }
} else {
  puts "ECO: nothing to reroute"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_stage $::env(ECO_OUT)
