# Power grid: rails, M5 to M7 straps by region, M8 and M9 mesh under the bumps
source [file join [file dirname [info script]] load.tcl]

read_technology
read_db [file join $build 2_2_scan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid, with the supply pins on M9
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Logic straps. The M5 offset keeps every pair clear of the rail ends of
# the current floorplan, where pdngen would drop the pair's via stacks.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.8
set m5_offset 2.0
add_pdn_stripe -grid block -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# M6 and M8 both run east-west. Each M6 strap lies under an M8 strap of
# its own net (VSS and VDD 2.7 um apart on both layers), so an M7 strap
# joins them with stacked vias and carries no current along its length.
set m8_offset 0.9
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 2.412 -pitch 10.8 -offset $m8_offset
add_pdn_stripe -grid block -layer M7 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0

# Power-only mesh, about 60% of M8 and M9
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m8_offset
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Rail ends. Rows stop 2 um short of every macro, and a rail segment
# whose end is left between two M5 straps is fed from one side only. A
# strap pair goes where each segment ends, unless a logic strap pair
# already lies inside the segment within 1.5 um of its end. Offsets are
# those of the VSS strap's centre, and the pair is 0.312 um wide.
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set pair_gap [expr {$pair_width + $m5_spacing}]
proc nearest_logic_strap {offset} {
  global m5_offset m5_pitch
  return [expr {$m5_offset + round(($offset - $m5_offset) / $m5_pitch) * $m5_pitch}]
}
set rail_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {[$box xMin] / double($dbu) - $core_x0}]
  set east [expr {[$box xMax] / double($dbu) - $core_x0}]
  if {$west > 1.0} { lappend rail_ends [list west $west] }
  if {$east < $core_x1 - $core_x0 - 1.0} { lappend rail_ends [list east $east] }
}
set placed {}
foreach end [lsort -unique $rail_ends] {
  lassign $end side x
  set logic [nearest_logic_strap $x]
  if {$side eq "west"} {
    set offset [expr {$x + 0.1 + $m5_width / 2}]
    set inside [expr {$logic - $m5_width / 2 - $x}]
    if {$inside >= 0.05 && $inside <= 1.5} { continue }
    if {abs($offset - $logic) < $pair_gap} { set offset [expr {$logic + $pair_gap}] }
  } else {
    set offset [expr {$x - 0.1 - $pair_width + $m5_width / 2}]
    set inside [expr {$x - ($logic - $m5_width / 2 + $pair_width)}]
    if {$inside >= 0.05 && $inside <= 1.5} { continue }
    if {abs($offset - $logic) < $pair_gap} { set offset [expr {$logic - $pair_gap}] }
  }
  lappend placed $offset
  add_pdn_stripe -grid block -layer M5 -width $m5_width -spacing $m5_spacing \
    -offset $offset -pitch $m5_pitch -number_of_straps 1
}
puts "rail-end strap pairs: [llength $placed]"

# Vias. For 0.288 um straps the platform's via rules make a few long bar
# cuts (two on V5, four on V6). Arrays of single cuts give 8 on V5 and 16
# on V6 instead, each at the kit's resistance per cut. V6 cuts keep 46 nm
# and V8 cuts 74 nm between them, where the GDS rules ask 45 and 57.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6} -cut_pitch {0.058 0.066} -dont_use_vias M6_M5widePWR1p152
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Each macro gets M5 strap pairs 0.4 um inside both ends of its M4 supply
# stripes, M6 straps every 5.4 um lined up under the M8 straps, and its
# own M7 straps, so that no macro depends on where a block M7 strap
# happens to cross it. The spacing follows the current per area: the
# group table draws twice that of a node macro, the header store a little
# less, and the byte lanes cross the header store on M5 and M7. The halo
# keeps the block's straps off the pin edge only. On the back edge it
# would remove the edge straps of the macro that abuts there, and above
# and below the macro it would take the via stacks off the rail along the
# edge of the next row.
set macro_straps {
  fakeram_256x64 {m5_pitch 5.2 m7_offset 3.0 m7_pitch 10.8 m7_straps 2}
  fakeram_256x128 {m5_pitch 5.2 m7_offset 8.2 m7_pitch 10.8 m7_straps 1}
  fakeram7_64x256 {m5_pitch 10.7 m7_offset 8.0 m7_pitch 16.6 m7_straps 2}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_straps $master]} { continue }
  set settings [dict get $macro_straps $master]
  set name [$inst getName]
  set grid [string map {\\ {} [ _ ] _ . _} $name]
  regsub -all {[][\\.]} $name {\\&} pattern
  set y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set m6_offset [expr {fmod($core_y0 + $m8_offset - $y0 + 100 * 5.4, 5.4)}]

  if {[$inst getOrient] eq "MY"} {
    set halo [list 0 0 $macro_halo_um 0]
  } else {
    set halo [list $macro_halo_um 0 0 0]
  }

  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^$pattern\$"] -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch [dict get $settings m5_pitch] -offset 0.4
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset $m6_offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch {0.058 0.066} -dont_use_vias M6_M5widePWR1p152
  add_pdn_stripe -grid $grid -layer M7 -width 0.288 -spacing 0.096 \
    -offset [dict get $settings m7_offset] -pitch [dict get $settings m7_pitch] \
    -number_of_straps [dict get $settings m7_straps]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias M7_M6widePWR1p152
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Track share of the straps on the signal layers, over the core
proc strap_track_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]
  set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2.0}]
  set core [$block getCoreArea]
  set blocked 0.0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set tracks [expr {floor(($width + 2 * $keepout) / $pitch)}]
        set blocked [expr {$blocked + $tracks * $length * $pitch}]
      }
    }
  }
  return [expr {100.0 * $blocked / ([$core dx] * double([$core dy]))}]
}
foreach layer_name {M5 M6 M7} {
  puts [format "strap track share %s %.1f%%" $layer_name [strap_track_share $layer_name]]
}

save_stage [file join $build 2_3_pdn.odb]
