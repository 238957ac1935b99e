# A copy of a placed database with one macro turned to R180, as a wrong input
set target $::env(ROTATED_ODB)
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R180"
    break
  }
}
file mkdir [file dirname $target]
write_db $target
