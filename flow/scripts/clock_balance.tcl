# Early gate branches delayed
# The builder balances gate branches coarsely: on placement 10 the flops
# behind some gate copies were clocked 120 ps before others. A gate whose
# flops arrive more than clock_balance_window_ps before the latest flop at
# SS gets a chain of BUFx4f in front of its clock pin, one buffer for each
# clock_balance_step_ps it is early.

set clock_balance_window_ps 60.0
set clock_balance_step_ps 18.0

proc flop_latency_ss {pin} {
  set latency [clock_pin_latency $pin core_clk]
  if {[dict exists $latency ss]} {
    return [dict get $latency ss]
  }
  return ""
}

sta::worst_slack_cmd max
set latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set value [flop_latency_ss $pin]
  if {$value ne "" && $value > $latest} {
    set latest $value
  }
}

set delayed 0
set balance_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sum 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    # Below the gate, the flops may sit behind a buffer of the gate's own tree
    if {[string match BUF* [[$sink getMaster] getName]]} {
      set below [[$sink findITerm Y] getNet]
      if {$below eq "NULL"} continue
      foreach leaf [$below getITerms] {
        if {[$leaf isInputSignal]} {
          set value [flop_latency_ss [sta::find_pin "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]"]]
          if {$value ne ""} { set sum [expr {$sum + $value}]; incr count }
        }
      }
    } else {
      set value [flop_latency_ss [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]]
      if {$value ne ""} { set sum [expr {$sum + $value}]; incr count }
    }
  }
  if {!$count} continue
  set early [expr {$latest - $clock_balance_window_ps - $sum / $count}]
  set stages [expr {int(floor($early / $clock_balance_step_ps))}]
  if {$stages < 1} continue
  set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [get_nets -of_objects $clock_pin]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $clock_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
    incr balance_buffers
  }
  incr delayed
}
puts [format "clock balance: latest flop at %.1f ps, %d gates delayed with %d buffers" $latest $delayed $balance_buffers]
detailed_placement
estimate_parasitics -placement
