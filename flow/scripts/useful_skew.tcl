# Useful skew
# On clock tree 13b the worst setup paths ran from the copy builder's
# candidate registers, clocked at 562.1 ps at SS, through the member tree
# and the pick stage's load enable, some 300 um across the strip, into the
# pick registers, clocked at 406.4 ps (-156.2 ps after global routing's
# repair), while the paths that the pick registers launch have hundreds of
# picoseconds to spare (runs, Run 13). A register whose setup fails and
# whose own launched paths have margin is clocked later here: its clock
# pin, with the others on its net that can take the same delay, goes behind
# a chain of BUFx4f, one for each useful_skew_step_ps of the smaller of the
# capture deficit and the launch margin less useful_skew_margin_ps.
# Registers on port paths keep their clock, since the port budgets count
# from the mean arrival and sign-off bounds their spread. Macros keep
# theirs (their advance is set above). Hold into a delayed register is
# left to the hold repair that follows. Two passes, timed again between
# them.

set useful_skew_step_ps 19.0
set useful_skew_margin_ps 15.0
set useful_skew_max_stages 10
set useful_skew_passes 2
set useful_skew_endpoints 5000

proc useful_skew_flop {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    return ""
  }
  if {[string match ICG* [$master getName]]} {
    return ""
  }
  return $inst
}

# Registers on port paths
# Found through the netlist, from each timed input forward and from each
# output backward, through combinational cells to the first register. The
# inputs bounded by set_max_delay alone (resets, scan enable) reach every
# register and are left out, as are the clocks.
set useful_skew_bounded {clk apb_pclk rst_n apb_presetn scan_en}
set useful_skew_fixed {}
proc useful_skew_cell_stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {[lsearch -exact $useful_skew_bounded [$bterm getName]] < 0} {
      lappend forward $net
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend backward $net
  }
}
set seen {}
for {set next 0} {$next < [llength $forward]} {incr next} {
  set net [lindex $forward $next]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[useful_skew_cell_stops $inst]} {
      dict set useful_skew_fixed [$inst getName] 1
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend forward [$out getNet]
      }
    }
  }
}
set seen {}
for {set next 0} {$next < [llength $backward]} {incr next} {
  set net [lindex $backward $next]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[useful_skew_cell_stops $inst]} {
      dict set useful_skew_fixed [$inst getName] 1
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        lappend backward [$in getNet]
      }
    }
  }
}
puts "useful skew: [dict size $useful_skew_fixed] registers on port paths keep their clock"

set useful_skew_buffers 0
for {set pass 1} {$pass <= $useful_skew_passes} {incr pass} {
  sta::worst_slack_cmd max

  # Capture deficit of each failing register
  set deficit {}
  foreach path [find_timing_paths -path_delay max -group_path_count $useful_skew_endpoints \
                  -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "core_clk"} continue
    set inst [useful_skew_flop [sta::sta_to_db_pin [get_property $path endpoint]]]
    if {$inst eq "" || [dict exists $useful_skew_fixed [$inst getName]]} continue
    set slack [get_property $path slack]
    if {![dict exists $deficit [$inst getName]] || -$slack > [dict get $deficit [$inst getName]]} {
      dict set deficit [$inst getName] [expr {-$slack}]
    }
  }

  # Launch margin of each, and the delay it can take
  set groups {}
  dict for {name need} $deficit {
    set clock_pin [get_pins $name/CLK]
    set margin 1e9
    foreach path [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] {
      set margin [expr {min($margin, [get_property $path slack])}]
    }
    set delay [expr {min($need, $margin - $useful_skew_margin_ps)}]
    set stages [expr {min($useful_skew_max_stages, int(floor($delay / $useful_skew_step_ps)))}]
    if {$stages < 1} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend groups "[[$iterm getNet] getName] $stages" $clock_pin
  }

  # Chains
  set pass_buffers $useful_skew_buffers
  dict for {key pins} $groups {
    lassign $key net stages
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins] / double($dbu)}]
    set y [expr {$sum_y / [llength $pins] / double($dbu)}]
    set load_pins $pins
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [lindex $load_pins 0]] \
        -load_pins $load_pins -location [list $x $y] \
        -buffer_name clkbuf_skew_$useful_skew_buffers -net_name clknet_skew_$useful_skew_buffers
      set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      set load_pins [list [sta::find_pin "[[$driver getInst] getName]/A"]]
      incr useful_skew_buffers
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "useful skew pass %d: %d failing registers, %d delayed in %d groups with %d buffers" \
    $pass [dict size $deficit] [llength [concat {*}[dict values $groups]]] [dict size $groups] \
    [expr {$useful_skew_buffers - $pass_buffers}]]
  if {$useful_skew_buffers == $pass_buffers} break
}
