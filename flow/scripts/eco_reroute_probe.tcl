# ECO reroute probe: the ECO's incremental global route on a trial edit
# A routed database (PROBE_ODB) is read as the ECO reads it. One cell in
# three of the small combinational cells (drive xp33 to x1) in the band
# x 83-184 um, y 5-27 um, the copy builder's prune logic beside the vport
# table, is taken one size up, the changed cells are legalized with every
# other cell locked, and the nets of the changed cells lose their wires
# and are global-routed incrementally, as the ECO does. PROBE_WIRES=keep
# leaves every other routed wire on its net, as the ECO did before run 31;
# PROBE_WIRES=detach takes them off during the global route, as the ECO does
# now (flow/scripts/eco.tcl, Routed wires are kept out of the incremental
# global route). Each rerouted net's guide length (the longer side of each
# guide box, summed) before and after, and its pins' half perimeter, go to
# PROBE_OUT, and the log's last line counts the nets that grew.
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_backend $::env(PROBE_ODB) func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set wires $::env(PROBE_WIRES)
if {$wires ni {keep detach}} {
  error "PROBE_WIRES must be keep or detach, not '$wires'"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr total [expr {max([$box dx], [$box dy])}]
  }
  return $total
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set before {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [guide_length $net]
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "probe: $::env(PROBE_ODB) has no routed wire"
}

set detached {}
if {$wires eq "detach"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set detached [$net getName] $wire
    }
  }
}
puts "probe: $routed routed nets, [dict size $detached] wires detached"
global_route -start_incremental

# Trial edit
set x0 [expr {83 * $dbu}]
set x1 [expr {184 * $dbu}]
set y0 [expr {5 * $dbu}]
set y1 [expr {27 * $dbu}]
set next_size {xp33 xp5 xp5 xp67 xp67 x1 x1 x2}
set changed {}
set eligible 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$inst isDoNotTouch]} continue
  if {![regexp {^(\w+?)(xp33|xp5|xp67|x1)(_ASAP7_75t_\w+)$} [$master getName] -> base size tail]} continue
  set target $base[dict get $next_size $size]$tail
  if {[[ord::get_db] findMaster $target] eq "NULL"} continue
  incr eligible
  if {$eligible % 3 != 0} continue
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
  lappend changed $inst
}
if {[llength $changed] == 0} {
  error "probe: no cell to resize in the band"
}
puts "probe: [llength $changed] cells resized in the band"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $detached $name]} {
    odb::dbWire_destroy [dict get $detached $name]
    dict unset detached $name
  }
}
puts "probe: [dict size $touched] nets to reroute"
global_route -end_incremental -allow_congestion -verbose
dict for {name wire} $detached {
  $wire attach [$block findNet $name]
}

set handle [open $::env(PROBE_OUT) w]
puts $handle "# net guide_before_um guide_after_um half_perimeter_um ($wires)"
set grown10 0
set grown30 0
dict for {name net} $touched {
  set old [dict get $before $name]
  set new [guide_length $net]
  puts $handle [format "%s %.2f %.2f %.2f" $name [expr {$old / double($dbu)}] [expr {$new / double($dbu)}] \
    [expr {[half_perimeter $net] / double($dbu)}]]
  if {$new - $old > 10 * $dbu} { incr grown10 }
  if {$new - $old > 30 * $dbu} { incr grown30 }
}
close $handle
puts "probe ($wires): [dict size $touched] rerouted nets, guides grown by more than 10 um: $grown10, by more than 30 um: $grown30"
