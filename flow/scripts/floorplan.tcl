# Floorplan: outline, macros, pins, taps and channel blockages
source [file join [file dirname [info script]] load.tcl]

read_technology
read_corners
read_verilog [file join $build 1_synth.v]
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core holds the synthesized standard cells and the macros at the
# start utilization, as a strip of aspect_ratio to one:
#   core area = (cell area + macro area) / start_utilization
#   height = sqrt(core area / aspect_ratio), width = core area / height
# The height is rounded to 2.16 um, a whole number of rows (0.27 um) that
# is also a whole number of M4 tracks (0.048 um), so a macro whose pins sit
# on track can be flush with the north edge. The width takes up the
# rounding, to a whole site, so utilization stays within 0.01% of target.
# Since RTL freeze the outline is frozen (frozen_core_um in
# flow/settings.tcl), as this sum gave it for the frozen RTL, and the sum
# only reports the utilization that results.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set height_step 2.16
if {[llength $frozen_core_um]} {
  # The outline is frozen (flow/settings.tcl)
  lassign $frozen_core_um core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set core_height [expr {$height_step * round(sqrt($core_area / $aspect_ratio) / $height_step)}]
  set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The die leaves a margin round the core, so the edge rails and their
# vias lie inside it. It is 2.16 um to keep the core on the same grid.
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
source [file join [file dirname [info script]] macros.tcl]

# Taps
# Rows are cut macro_halo_um around every macro, which keeps cells out of
# the macro edges and leaves the pin side to the router.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# Pins
source [file join [file dirname [info script]] pins.tcl]

save_stage [file join $build 2_1_floorplan.odb]
