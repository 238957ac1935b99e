# Clock gates placed with their flops
# Synthesis gives one gate to each enable, and the widest of them drive
# over 1,000 flops across 190 um of the strip from one ICGx1, so the tree
# below a gate was as deep as the tree above it. Each gate's flops are cut
# by halves along their longer side into clusters of at most
# gate_cluster_flops flops and gate_cluster_um of extent. The first cluster
# keeps the gate and every other one gets a copy of it, with the same
# clock, enable and test enable, placed at the cluster's centre.

set gate_cluster_flops 32
set gate_cluster_um 24.0

proc gate_clusters {flops} {
  global dbu gate_cluster_flops gate_cluster_um
  set xs {}
  set ys {}
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $flops] <= $gate_cluster_flops && max($width, $height) <= $gate_cluster_um} {
    return [list $flops]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $flops {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
    [gate_clusters [lrange $sorted $half end]]]
}

proc cluster_centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach iterm $flops {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $flops]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Drive strength by load: ICGx1 up to 8 flops, ICGx2 up to 16, ICGx3 above
proc gate_master {count} {
  set size [expr {$count <= 8 ? 1 : ($count <= 16 ? 2 : 3)}]
  return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set gate_count 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} continue
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops $iterm
    }
  }
  if {![llength $flops]} continue
  incr gate_count
  set clusters [gate_clusters $flops]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
    } else {
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy swapMaster [gate_master [llength $cluster]]
    lassign [cluster_centre $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $gate_count gates, $copies copies added"
detailed_placement
