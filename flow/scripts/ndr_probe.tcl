# Clock non-default rule probe: global routing of the tree database with
# the route stage's capacity, once with every clock net stripped of the
# tree builder's rule (as the route stage does) and once with the rule kept
# on the trunk, the nets that drive clock buffers or clock gates rather
# than flops. Prints the overflow and wire length of each and the count of
# nets that keep the rule. Nothing is written back.
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
set probe_odb $::env(PROBE_ODB)
load_backend $probe_odb func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_routing_capacity
set block [ord::get_db_block]

# A trunk net drives no flop or macro clock pin: every sink it has is a
# buffer or clock gate input of the tree.
proc trunk_net {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {![string match BUF* $name] && ![string match ICG* $name]} {
      return 0
    }
  }
  return [expr {$sinks > 0}]
}

set kept 0
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {$::env(NDR_MODE) eq "trunk" && [trunk_net $net]} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "NDR probe ($::env(NDR_MODE)): rule kept on $kept nets, taken off $released"
if {$kept == 0 && $::env(NDR_MODE) eq "trunk"} {
  puts "NDR probe: FAIL, no trunk net carries the rule"
  exit 1
}

pin_access
set start [clock seconds]
global_route -congestion_report_file [file join $build reports 5_ndr_probe_$::env(NDR_MODE).rpt] \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose
puts "NDR probe ($::env(NDR_MODE)): global routing took [expr {[clock seconds] - $start}] s"
