# Buffer tree for scan_en
# scan_en reaches every flop, and the resizer's fanout repair strings weak
# buffers across the block (over 600 ps at the slow corner). The loads are
# instead cut into groups of at most 16 by halving the longer side, with a
# buffer at each group's centre, level by level up to the port.

set tree_fanout 16

proc group_loads {loads} {
  if {[llength $loads] <= $::tree_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $::tree_fanout - 1) / $::tree_fanout}]
  set cut [expr {$::tree_fanout * (($groups + 1) / 2)}]
  return [concat [group_loads [lrange $sorted 0 [expr {$cut - 1}]]] [group_loads [lrange $sorted $cut end]]]
}

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $x $y $iterm]
}

set level 0
set buffers 0
while {[llength $loads] > $tree_fanout} {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  set next {}
  set index 0
  foreach group [group_loads $loads] {
    # Buffer and net take different names, since a netlist reader
    # refuses a cell that has the name of a wire
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  set iterm [lindex $load 2]
  $iterm disconnect
  $iterm connect $enable_net
}
puts "scan_en: $buffers buffers in $level levels"
