# Clock balance
# The builder leaves each clock's flops spread widely: on placement 14 the
# core flops arrive from 408 to 541 ps at SS and from 246 to 367 ps at FF,
# and three APB flops behind a wire repeater came 62 ps after the other 317
# (runs, Run 20). Each clock is held in a band at both corners, centred on
# its median and as wide as the clock's skew target less a guard for the
# step from estimated to extracted clock wire (two standard deviations of
# the wire fit at SS, 0.6 of that at FF). Lifting every early net to the
# 99th percentile at SS instead raised the mean by over 20 ps and left the
# late nets where they were.
#
# A flop net above the band at either corner is hung again from an earlier
# ungated net, aimed at the median, by the clock pin of the gate above it
# or else by its driving buffer's input (the buffer moved to its flops'
# centre first when it lies away from them). The chain's first buffer sits
# beside the tapped net's driver, so that the net gains a pin and no wire:
# with that buffer a stage's length away, six macro chains on the root net
# moved the flops' median 19.7 ps later at SS (clock tree 19). The last
# pass only measures.
#
# A net under the band gets a chain of BUFx4f in front of its driver, or
# behind a buffer of its own where the net also drives other clock cells,
# with the stage count that leaves it nearest the band at both corners.
# Four passes, timed again between them, since a chain also unloads the
# net above it (runs, Run 12, Clock balance probes).

set clock_balance_roots {core_clk clk apb_clk apb_pclk}
set clock_balance_skew_ps {core_clk {ss 80.0 ff 50.0} apb_clk {ss 60.0 ff 60.0}}
set clock_balance_guard_ps {ss 13.0 ff 8.0}
set clock_balance_step_ps {ss 19.0 ff 11.0}
set clock_balance_max_stages 12
set clock_balance_passes 4
set clock_late_tolerance_ps 10.0
set clock_late_passes 5

proc flop_latency {pin clock corner} {
  set latency [clock_pin_latency $pin $clock]
  if {[dict exists $latency $corner]} {
    return [dict get $latency $corner]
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

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Flop clock pins of a clock, by the net that drives them
proc flop_nets {clock} {
  set nets {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_flop_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
      dict lappend nets [[$iterm getNet] getName] $pin
    }
  }
  return $nets
}

# Mean arrival of pins at each corner, or "" where a pin has none
proc mean_arrival {pins clock} {
  set means {}
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set value [flop_latency $pin $clock $corner]
      if {$value ne ""} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    if {!$count} {
      return ""
    }
    dict set means $corner [expr {$sum / $count}]
  }
  return $means
}

proc pins_centre {pins} {
  global dbu
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
}

# Flop clock pins below an instance's clock output, through buffers and gates
proc branch_flops {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        if {[is_flop_clock_pin $sink]} {
          lappend found [sta::find_pin "[[$sink getInst] getName]/CLK"]
        } elseif {[string match BUF* [[[$sink getInst] getMaster] getName]] || [is_clock_gate [$sink getInst]]} {
          lappend queue [$sink getInst]
        }
      }
    }
  }
  return $found
}

# The pin at which a late flop net is hung again: the clock pin of the gate
# above it, else the input of its driving buffer when that net drives flops
# and the builder's dummy loads alone, else ""
proc late_branch_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] && ![is_clock_gate $inst]} {
    return ""
  }
  set leaf $inst
  for {set step 0} {$step < 64} {incr step} {
    if {[is_clock_gate $inst]} {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set above [[$input getNet] getFirstOutput]
    if {$above eq "NULL"} break
    set inst [$above getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![is_clock_gate $inst]} break
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    if {![is_flop_clock_pin $sink] && ![string match clkload* [[$sink getInst] getName]]} {
      return ""
    }
  }
  return [$leaf findITerm A]
}

proc insert_balance_buffer {pins x y} {
  global balance_buffers
  set net [get_nets -of_objects [lindex $pins 0]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
  incr balance_buffers
}

# The stage balances again once the macros are hung, so the names count on
if {![info exists balance_buffers]} {
  set balance_buffers 0
  set late_index 0
}
dict for {clock root_name} $clock_balance_roots {
  set skew_figure [dict get $clock_balance_skew_ps $clock]

  # Band
  sta::worst_slack_cmd max
  set band {}
  foreach corner {ss ff} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[is_flop_clock_pin [sta::sta_to_db_pin $pin]]} {
        set value [flop_latency $pin $clock $corner]
        if {$value ne ""} {
          lappend arrivals $value
        }
      }
    }
    if {![llength $arrivals]} {
      error "clock balance: no flop has a $clock arrival at $corner"
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set half [expr {([dict get $skew_figure $corner] - [dict get $clock_balance_guard_ps $corner]) / 2.0}]
    dict set band $corner [list $median [expr {$median - $half}] [expr {$median + $half}]]
    puts [format "clock balance %s %s: %d flops, %.1f to %.1f ps, median %.1f, band %.1f to %.1f" $clock $corner \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median \
      [expr {$median - $half}] [expr {$median + $half}]]
  }

  # Late branches
  set late {}
  dict for {name pins} [flop_nets $clock] {
    set means [mean_arrival $pins $clock]
    if {$means eq ""} continue
    if {[dict get $means ss] <= [lindex [dict get $band ss] 2] && [dict get $means ff] <= [lindex [dict get $band ff] 2]} continue
    set iterm [late_branch_pin [$block findNet $name]]
    if {$iterm eq ""} {
      puts [format "clock balance %s: net %s late (%.1f ps at SS, %.1f at FF) is left, no pin to hang it by" \
        $clock $name [dict get $means ss] [dict get $means ff]]
      continue
    }
    if {[string match clknet_late_* [[$iterm getNet] getName]]} {
      puts [format "clock balance %s: net %s late (%.1f ps at SS, %.1f at FF) is left, already hung once" \
        $clock $name [dict get $means ss] [dict get $means ff]]
      continue
    }
    dict set late [[$iterm getInst] getName] $iterm
  }
  # The macros' own chains are left alone, so that each macro keeps the
  # arrival it was hung for
  set candidates {}
  foreach candidate [ungated_nets [$block findNet $root_name] $clock] {
    if {![string match clknet_macro_* [[lindex $candidate 0] getName]]} {
      lappend candidates $candidate
    }
  }
  set hung {}
  dict for {name iterm} $late {
    set inst [$iterm getInst]
    set flops [branch_flops $inst]
    if {![is_clock_gate $inst]} {
      lassign [pins_centre $flops] x y
      lassign [$inst getLocation] inst_x inst_y
      if {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y) > 25.0} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      }
    }
    set excluded {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend excluded [[$output getNet] getName]
      }
    }
    set pin_arrival [slow_arrival $iterm $clock]
    set means [mean_arrival $flops $clock]
    set target [expr {[lindex [dict get $band ss] 0] - ([dict get $means ss] - $pin_arrival)}]
    $iterm disconnect
    lassign [iterm_centre $iterm] x y
    lassign [pick_net $candidates $x $y 0 $target $excluded 1] net stages estimate distance
    set buffers [hang_pin late $late_index $iterm $net $stages 1]
    incr late_index
    dict set hung $name [list $iterm $buffers $estimate $flops $excluded]
    puts [format "clock balance %s: %s (%d flops at %.1f ps at SS, %.1f at FF) on %s, %d buffers, %.0f um, pin estimate %.1f, target %.1f" \
      $clock $name [llength $flops] [dict get $means ss] [dict get $means ff] [$net getName] $stages $distance $estimate $target]
  }
  if {[dict size $hung]} {
    detailed_placement
    estimate_parasitics -placement
  }
  for {set pass 2} {$pass <= $clock_late_passes && [dict size $hung]} {incr pass} {
    sta::worst_slack_cmd max
    set moved 0
    dict for {name entry} $hung {
      lassign $entry iterm buffers estimate flops excluded
      set means [mean_arrival $flops $clock]
      set error [expr {[dict get $means ss] - [lindex [dict get $band ss] 0]}]
      if {abs($error) <= $clock_late_tolerance_ps} continue
      if {$pass == $clock_late_passes} {
        puts [format "clock balance %s: %s left at %.1f ps at SS, %.1f at FF" \
          $clock $name [dict get $means ss] [dict get $means ff]]
        continue
      }
      set pin_arrival [slow_arrival $iterm $clock]
      set target [expr {$pin_arrival - $error}]
      unhang_pin $iterm $buffers
      lassign [iterm_centre $iterm] x y
      lassign [pick_net $candidates $x $y [expr {$pin_arrival - $estimate}] $target $excluded 1] net stages estimate distance
      set buffers [hang_pin late $late_index $iterm $net $stages 1]
      incr late_index
      dict set hung $name [list $iterm $buffers $estimate $flops $excluded]
      incr moved
      puts [format "clock balance %s: %s at %.1f ps at SS, again on %s, %d buffers, %.0f um, pin estimate %.1f" \
        $clock $name [dict get $means ss] [$net getName] $stages $distance $estimate]
    }
    if {!$moved} break
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock balance $clock: [dict size $hung] late branches hung again"

  # Early branches
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    sta::worst_slack_cmd max
    set pass_buffers $balance_buffers
    set delayed 0
    dict for {name pins} [flop_nets $clock] {
      set means [mean_arrival $pins $clock]
      if {$means eq ""} continue

      # Stage count that leaves the net nearest the band at both corners,
      # each corner's miss counted against its skew figure
      set stages 0
      set best ""
      for {set count 0} {$count <= $clock_balance_max_stages} {incr count} {
        set miss 0.0
        foreach corner {ss ff} {
          lassign [dict get $band $corner] median low high
          set value [expr {[dict get $means $corner] + $count * [dict get $clock_balance_step_ps $corner]}]
          set outside [expr {max(0.0, $low - $value, $value - $high)}]
          set miss [expr {max($miss, $outside / [dict get $skew_figure $corner])}]
        }
        if {$best eq "" || $miss < $best} {
          set best $miss
          set stages $count
        }
      }
      if {$stages < 1} continue
      lassign [pins_centre $pins] x y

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
    puts [format "clock balance %s pass %d: %d nets delayed with %d buffers" \
      $clock $pass $delayed [expr {$balance_buffers - $pass_buffers}]]
  }
}
