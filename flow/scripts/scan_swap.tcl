# Scan swap: every DFFHQN flop becomes an SDFH scan flop on scan_en
# SDFHx1 has QN only, like the flops that synthesis maps, so the function
# is unchanged. SI stays open until the chains are stitched by location
# after global placement.
source [file join [file dirname [info script]] load.tcl]

read_technology
read_corners
read_db [file join $build 2_1_floorplan.odb]

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]

# The two masters differ in pin count, so swapMaster refuses them: each
# flop is rebuilt under its own name with its nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend kept "[$inst getName] ($master)"
  }
}

# A flop left out of scan would be untestable: stop here
if {[llength $kept]} {
  error "flops with no scan twin: [join $kept {, }]"
}
puts "scan swap: $swapped flops"

save_stage [file join $build 2_2_scan.odb]
