# Clock latency probe: the late arrival of the rising core_clk edge at every
# register clock pin, at SS and FF, in the functional mode.
# With LATENCY_SPEF empty the wires are estimated as the tree stage
# estimates them (placement parasitics, the fitted clock wire); with a
# SPEF, both corners read that extraction; with LATENCY_GLOBAL_ROUTE=1 the
# database is routed globally as the route stage does and its parasitics
# are used. Nothing is written back. One line a pin:
#   pin  driver-of-its-clock-net  x-nm  y-nm  ss-ps  ff-ps
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_backend $::env(LATENCY_ODB) func {ss ff}
if {[info exists ::env(LATENCY_GLOBAL_ROUTE)] && $::env(LATENCY_GLOBAL_ROUTE) eq "1"} {
  # Global routing as the route stage runs it on the tree database, and
  # the route stage's parasitics from it
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_routing_capacity
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
  pin_access
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
} elseif {$::env(LATENCY_SPEF) ne ""} {
  read_spef -corner ss $::env(LATENCY_SPEF)
  read_spef -corner ff $::env(LATENCY_SPEF)
} else {
  estimate_parasitics -placement
}
read_constraints func
sta::worst_slack_cmd max

set lines {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set latency [clock_pin_latency $pin core_clk]
  if {![dict exists $latency ss] || ![dict exists $latency ff]} {
    puts "FAIL clock-latency-probe: no arrival at [get_full_name $pin]"
    exit 1
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  lassign [[$iterm getInst] getLocation] x y
  lappend lines [format "%s %s %d %d %.1f %.1f" [get_full_name $pin] $driver_name $x $y \
    [dict get $latency ss] [dict get $latency ff]]
}
if {[llength $lines] == 0} {
  puts "FAIL clock-latency-probe: no core_clk register clock pins"
  exit 1
}
set handle [open $::env(LATENCY_OUT) w]
puts $handle [join $lines \n]
close $handle
puts "clock-latency-probe: [llength $lines] pins written to $::env(LATENCY_OUT)"
