# Pin placement in a written order
# Ingress on the north edge and egress on the south edge, both in byte-lane
# order west to east above the ingress and copy-builder logic (x = 60 to
# 220 um of the plan). Punt and APB on the west edge above the template
# macro, scan on the east edge in the band below the node memory.

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins spread evenly from one point to another along one edge
proc place_row {pins layer x1 y1 x2 y2} {
  set count [llength $pins]
  set i 0
  foreach pin $pins {
    set t [expr {$count > 1 ? double($i) / ($count - 1) : 0.5}]
    set x [expr {$x1 + $t * ($x2 - $x1)}]
    set y [expr {$y1 + $t * ($y2 - $y1)}]
    set size [expr {$layer eq "M5" ? {0.024 0.24} : {0.24 0.024}}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -placed_status -force_to_die_boundary
    incr i
  }
}

set lane_west [expr {$core_margin + 60.0 * $scale}]
set lane_east [expr {$core_margin + 220.0 * $scale}]

# North: ingress, then clock and reset at the centre
set north [list in_tvalid in_tready in_tlast {*}[bus in_tuser 25] {*}[bus in_tdata 512]]
place_row $north M5 $lane_west $die_height $lane_east $die_height
place_row {clk rst_n} M5 [expr {$die_width / 2 - 1}] $die_height [expr {$die_width / 2 + 1}] $die_height

# South: egress, each tkeep bit beside its byte lane
set south [list eg_tvalid eg_tready eg_tlast {*}[bus eg_tuser 57]]
for {set lane 0} {$lane < 64} {incr lane} {
  lappend south {*}[lrange [bus eg_tdata 512] [expr {8 * $lane}] [expr {8 * $lane + 7}]] "eg_tkeep\[$lane\]"
}
place_row $south M5 $lane_west 0 $lane_east 0

# West, south to north: punt, then APB
set west [list punt_valid punt_ready punt_first punt_last {*}[bus punt_data 64] \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  {*}[bus apb_paddr 16] {*}[bus apb_pwdata 32] {*}[bus apb_prdata 32]]
place_row $west M4 0 [expr {$template_top + $macro_halo_um}] 0 [expr {$die_height - 4}]

# East: scan, chain by chain, below the node memory
set east [list scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set band_top [expr {$core_margin + $core_height - $node_height - 2 * $macro_halo_um}]
place_row $east M4 $die_width 4 $die_width [expr {min($band_top, 4 + 0.6 * [llength $east])}]

# Every port must have been placed by the lists above
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is in no pin list"
  }
}
