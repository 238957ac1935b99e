# Early clock branches delayed
# The builder leaves the flops' arrivals spread widely: on placement 12 from
# 444 to 603 ps at SS, and delaying only whole gate branches by 60 ps steps
# (runs 11 and 12) left 76 to 109 ps of skew on the final database. Each
# net that drives flop clock pins is delayed here instead, by one BUFx4f
# for each clock_balance_step_ps that its flops' mean arrival lies more
# than clock_balance_window_ps under the reference, the 99th percentile of
# all flops' arrivals at SS. The chain goes in front of the net's driver
# when the net drives those flops alone, else one buffer first takes the
# flops off the net. Four passes, timed again between them, since a chain
# also unloads the net above it (runs, Run 12, Clock balance probes).

set clock_balance_window_ps 8.0
set clock_balance_step_ps 19.0
set clock_balance_passes 4

proc flop_latency_ss {pin} {
  set latency [clock_pin_latency $pin core_clk]
  if {[dict exists $latency ss]} {
    return [dict get $latency ss]
  }
  return ""
}

proc is_flop_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    return 0
  }
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

proc insert_balance_buffer {pins x y} {
  global balance_buffers
  set net [get_nets -of_objects [lindex $pins 0]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
  incr balance_buffers
}

# Reference
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[is_flop_clock_pin [sta::sta_to_db_pin $pin]]} {
    set value [flop_latency_ss $pin]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
}
if {![llength $arrivals]} {
  error "clock balance: no flop has a core_clk arrival at SS"
}
set arrivals [lsort -real $arrivals]
set reference [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]

# Passes
set balance_buffers 0
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  if {$pass > 1} {
    sta::worst_slack_cmd max
  }
  set flops_by_net {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_flop_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
      dict lappend flops_by_net [[$iterm getNet] getName] $pin
    }
  }

  set pass_buffers $balance_buffers
  set delayed 0
  dict for {name pins} $flops_by_net {
    set sum 0.0
    set count 0
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set value [flop_latency_ss $pin]
      if {$value ne ""} {
        set sum [expr {$sum + $value}]
        incr count
      }
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {!$count} continue
    set stages [expr {int(floor(($reference - $clock_balance_window_ps - $sum / $count) / $clock_balance_step_ps))}]
    if {$stages < 1} continue
    set x [expr {$sum_x / [llength $pins] / double($dbu)}]
    set y [expr {$sum_y / [llength $pins] / double($dbu)}]

    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [[$net getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    if {$loads == [llength $pins] && [string match BUF* $driver_master]} {
      set chain_pin [sta::find_pin "[$driver getName]/A"]
    } elseif {$loads == [llength $pins] && [string match ICG* $driver_master]} {
      set chain_pin [sta::find_pin "[$driver getName]/CLK"]
    } else {
      insert_balance_buffer $pins $x $y
      set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      set chain_pin [sta::find_pin "[[$driver getInst] getName]/A"]
      incr stages -1
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_balance_buffer [list $chain_pin] $x $y
    }
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock balance pass %d: reference %.1f ps, %d nets delayed with %d buffers" \
    $pass $reference $delayed [expr {$balance_buffers - $pass_buffers}]]
}
