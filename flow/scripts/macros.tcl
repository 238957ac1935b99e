# Macro placement
# The data flow runs west to east along the strip: APB, punt and vport
# logic, then ingress, decap, header store and copy builder, then the
# group table and the node memory on the north edge. Every macro has its
# pins on the west edge (M4), so a macro left of its pin channel is
# mirrored (MY) and one right of it stays R0, and the pins face each other.

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

# Place by core coordinates
proc put_macro {inst x y orient} {
  set x [expr {$x + $::core_margin}]
  set y [expr {$y + $::core_margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Channel between two facing macros, kept for pin access: the placer
# leaves it to the router, while repair may still put a buffer there.
proc channel_blockage {left right} {
  set a [$left getBBox]
  set b [$right getBBox]
  set y1 [expr {max([$a yMin], [$b yMin])}]
  set y2 [expr {min([$a yMax], [$b yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$a xMax] $y1 [$b xMin] $y2]
  $blockage setSoft
}

set scale [expr {$core_width / 452.0}]

# Node memory: four banks of low and high halves, each bank a facing pair,
# the pairs back to back from the east edge
set node_width [expr {[[[find_macro fakeram_256x128 u_node_memory.g_bank*0*.u_low.u_macro] getMaster] getWidth] / double($dbu)}]
set node_height [expr {[[[find_macro fakeram_256x128 u_node_memory.g_bank*0*.u_low.u_macro] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $node_width + $macro_channel_um}]
set node_west [expr {$core_width - 4 * $pair_width}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$node_west + $bank * $pair_width}]
  set y [expr {$core_height - $node_height}]
  set low [find_macro fakeram_256x128 u_node_memory.g_bank*${bank}*.u_low.u_macro]
  set high [find_macro fakeram_256x128 u_node_memory.g_bank*${bank}*.u_high.u_macro]
  put_macro $low $x $y MY
  put_macro $high [expr {$x + $node_width + $macro_channel_um}] $y R0
  channel_blockage $low $high
}

# Group table: ways 0 and 1 on the north edge, 2 and 3 below them, facing
# a channel, abutting the node memory on its west side. The rows stand
# 2.16 um apart (45 M4 tracks and 8 cell rows, inside the two halos, so no
# cell row lies between them). Abutting, each upper macro's rd_out[0], an
# M4 pin 48 nm above its bottom edge, could not be reached without an M4
# spacing error against the macro below: the only two markers that
# detailed routing of route 11 left after 61 passes.
set group_row_gap_um 2.16
set way_width [expr {[[[find_macro fakeram_256x64 u_group_table.g_way*0*.u_way.u_macro] getMaster] getWidth] / double($dbu)}]
set way_height [expr {[[[find_macro fakeram_256x64 u_group_table.g_way*0*.u_way.u_macro] getMaster] getHeight] / double($dbu)}]
set group_west [expr {$node_west - 2 * $way_width - $macro_channel_um}]
if {$group_west < 220.0 * $scale} {
  puts "note: group table starts at [format %.1f $group_west] um, west of its planned band"
}
foreach way {0 1 2 3} {
  set x [expr {$group_west + ($way % 2) * ($way_width + $macro_channel_um)}]
  set y [expr {$core_height - ($way / 2 + 1) * $way_height - ($way / 2) * $group_row_gap_um}]
  set inst [find_macro fakeram_256x64 u_group_table.g_way*${way}*.u_way.u_macro]
  put_macro $inst $x $y [expr {$way % 2 ? "R0" : "MY"}]
  set way_inst($way) $inst
}
channel_blockage $way_inst(0) $way_inst(1)
channel_blockage $way_inst(2) $way_inst(3)

# Header store: low and high halves back to back in the middle band,
# centred on x = 140 um of the 452 um plan, pins facing out. Each half has
# 523 pins, its 256 read-data pins on consecutive M4 tracks. Facing into
# one 10 um channel, 512 read nets met 192 M6 tracks there, and global
# routing of placement 2 kept overflowing; facing out, each half's pins
# open onto the cell area.
set header_low [find_macro fakeram7_64x256 u_header_store.u_low.u_macro]
set header_high [find_macro fakeram7_64x256 u_header_store.u_high.u_macro]
set header_width [expr {[[$header_low getMaster] getWidth] / double($dbu)}]
set header_height [expr {[[$header_low getMaster] getHeight] / double($dbu)}]
set x [expr {140.0 * $scale - $header_width}]
set y [expr {($core_height - $header_height) / 2}]
put_macro $header_low $x $y R0
put_macro $header_high [expr {$x + $header_width}] $y MY

# Template table: in the south-west corner, flush with the west and south
# edges, pins facing east to the copy builder. At x = 60 um it left a
# pocket to its west that the placer filled with copy-builder logic, and
# header and template read data then crossed over the macro on M6: the
# congestion probe of placement 5 found 3,365 of overflow, 1,427 of it
# there. In the corner the probe found 852.
set template [find_macro fakeram_256x128 u_template_table.u_ram.u_macro]
put_macro $template 0 0 MY
set template_top [expr {[[$template getBBox] yMax] / double($dbu)}]
