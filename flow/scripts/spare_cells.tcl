# Spare cells for metal-only fixes
# Groups of one mix are spread over the core after global placement, more
# where more logic lies: each tile of the core gets a share of the groups
# in proportion to the standard-cell area that global placement put in it,
# and its groups sit at that logic's centre. Inputs are tied low and
# outputs left open. The gates and ties are dont_touch, so no repair sizes
# or removes them. The flops stay free, because a dont_touch flop stops the
# tree builder, and they hang on the core clock so the tree balances them.
# The kit has no 2:1 mux, so each group carries an AO22x1 that forms one
# with one of the group's inverters on the select.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set spare_groups 64
set spare_tiles {16 4}
set spare_mix {
  inv INVx2 3
  buf2 BUFx2 1
  buf4 BUFx4 1
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  ao22 AO22x1 1
  xor2 XOR2x1 1
  flop SDFHx1 2
}
set ties_per_group 2

# Logic area by tile
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
lassign $spare_tiles columns rows
set tile_w [expr {double([$core dx]) / $columns}]
set tile_h [expr {double([$core dy]) / $rows}]
set tile_area {}
set tile_x {}
set tile_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min($columns - 1, max(0, int(($x - $core_x) / $tile_w)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y) / $tile_h)))}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set tile "$column $row"
  if {![dict exists $tile_area $tile]} {
    dict set tile_area $tile 0.0
    dict set tile_x $tile 0.0
    dict set tile_y $tile 0.0
  }
  dict set tile_area $tile [expr {[dict get $tile_area $tile] + $area}]
  dict set tile_x $tile [expr {[dict get $tile_x $tile] + $area * $x}]
  dict set tile_y $tile [expr {[dict get $tile_y $tile] + $area * $y}]
}

# Groups by largest remainder
set total_area [tcl::mathop::+ {*}[dict values $tile_area]]
set shares {}
set assigned 0
dict for {tile area} $tile_area {
  set exact [expr {$spare_groups * $area / $total_area}]
  dict set shares $tile [expr {int($exact)}]
  lappend remainders [list $tile [expr {$exact - int($exact)}]]
  incr assigned [expr {int($exact)}]
}
foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $remainders]] {
  if {$assigned >= $spare_groups} break
  dict incr shares [lindex $entry 0]
  incr assigned
}

# Cells
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "spare cells: no clk net"
}
set group 0
set report {}
foreach tile [lsort -dictionary [dict keys $shares]] {
  set count [dict get $shares $tile]
  if {$count == 0} continue
  set area [dict get $tile_area $tile]
  set centre_x [expr {[dict get $tile_x $tile] / $area}]
  set centre_y [expr {[dict get $tile_y $tile] / $area}]
  for {set copy 0} {$copy < $count} {incr copy} {
    # Groups that share a tile stand side by side around its centre
    set group_x [expr {$centre_x + ($copy - ($count - 1) / 2.0) * 6.0 * $dbu}]
    set group_y $centre_y
    set ties {}
    for {set tie 0} {$tie < $ties_per_group} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master spare_${group}_tie_$tie]
      set net [odb::dbNet_create $block spare_${group}_low_$tie]
      [$inst findITerm L] connect $net
      lappend ties $inst
    }
    set cells $ties
    set pin_index 0
    foreach {kind cell number} $spare_mix {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
      if {$master eq "NULL"} {
        error "spare cells: no master $cell"
      }
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          set iterm [$inst findITerm [$mterm getName]]
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            set tie_net [[[lindex $ties [expr {$pin_index % $ties_per_group}]] findITerm L] getNet]
            $iterm connect $tie_net
            incr pin_index
          }
        }
        lappend cells $inst
      }
    }

    # Six cells a row, rows one site row apart, legalized with the rest
    set row_height [$tie_master getHeight]
    set position 0
    foreach inst $cells {
      set x [expr {int($group_x + (($position % 6) - 2.5) * 0.9 * $dbu)}]
      set y [expr {int($group_y + (($position / 6) - 1) * $row_height)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr position
    }
    lappend report [format "spare group %2d: tile %s, centre %.2f %.2f um, %d cells" $group $tile \
      [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [llength $cells]]
    incr group
  }
}
# Supplies first, then dont_touch on ties, tie nets and gates
# global_connect skips a dont_touch cell (ODB-0383), which left run 24's
# spare gates and ties without VDD and VSS.
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_\d+_} $name] && ![string match *_flop_* $name]} {
    $inst setDoNotTouch 1
    if {[string match *_tie_* $name]} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
  }
}

file mkdir [file join $build reports]
set handle [open [file join $build reports 3_spare_cells.rpt] w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
puts "spare cells: $group groups in [llength [lsearch -all -not [dict values $shares] 0]] tiles"
