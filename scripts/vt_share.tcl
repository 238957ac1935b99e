# SLVT share of the standard cells in a placed or final database

set odb_path [expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : "build/mcr/3_place.odb"}]
set slvt_limit [expr {[info exists ::env(VT_SLVT_LIMIT)] ? $::env(VT_SLVT_LIMIT) : 0.28}]

if {![file isfile $odb_path]} {
  puts "FAIL vt_share: $odb_path is missing"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $odb_path
set block [[$db getChip] getBlock]

# Count by the flavour suffix of the master name
# Taps and fill carry no logic and are counted apart, so the share is
# taken over the cells that the netlist holds.
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set physical 0
set macros 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match {FILLER*} $name] ||
      [string match {TAPCELL*} $name] || [string match {DECAP*} $name]} {
    incr physical
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default {
      dict incr counts other
      if {$name ni $others} { lappend others $name }
    }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL vt_share: no standard cells in $odb_path"
  exit 1
}
set share [expr {double([dict get $counts SLVT]) / $total}]
puts [format "%s: %d standard cells (LVT %d, SLVT %d, RVT %d, other %d), %d taps and fill, %d macros" \
  $odb_path $total [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] \
  [dict get $counts other] $physical $macros]
if {[llength $others]} {
  puts "masters of no known flavour: [lrange $others 0 9]"
}

if {$share <= $slvt_limit && [dict get $counts other] == 0} {
  puts [format "PASS vt_share: SLVT %.2f%% of standard cells, limit %.2f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  exit 0
}
puts [format "FAIL vt_share: SLVT %.2f%% of standard cells, limit %.2f%%%s" [expr {100 * $share}] \
  [expr {100 * $slvt_limit}] [expr {[dict get $counts other] ? ", [dict get $counts other] cells of no known flavour" : ""}]]
exit 1
