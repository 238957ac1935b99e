# Clock tree, post-tree repair
source [file join [file dirname [info script]] backend.tcl]

load_backend [file join $build 3_place.odb] func
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macro clock advance
# On final 7 the node memory's upper macros had 169 to 399 ps of setup
# margin on their inputs and -107 to -7 ps on their read data into the
# walker, the hop loop (runs, Run 12). A macro whose read paths have less
# margin than its inputs is clocked earlier than the others by half the
# difference, at most macro_advance_limit_ps, judged on the placed
# database with ideal clocks. An earlier macro clock only widens the hold
# margin of the macro's inputs, and its read data leave the macro 240 ps
# after the clock at SS.
set macro_advance_limit_ps 150.0
proc worst_setup_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
sta::worst_slack_cmd max
set macro_advance {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set in_slack [worst_setup_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
  set out_slack [worst_setup_slack [find_timing_paths -from [sta::find_pin $name/clk] -path_delay max -group_path_count 1]]
  set advance 0.0
  if {$in_slack ne "" && $out_slack ne "" && $in_slack > $out_slack} {
    set advance [expr {min($macro_advance_limit_ps, ($in_slack - $out_slack) / 2.0)}]
  }
  dict set macro_advance $name $advance
  puts [format "macro %s: inputs %s ps, read data %s ps, clock advanced %.1f ps" $name $in_slack $out_slack $advance]
}

# SRAM clock pins off the tree
# The builder gives macros a tree of their own and clocks them well ahead
# of the flops around them. Their clock pins are taken off here and hung
# on the register tree once it is built. Every macro runs on the ungated
# core clock, which is what lets any net of that tree feed it.
set macro_clocks {}
foreach inst [macro_insts] {
  set iterm [macro_clock_iterm $inst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "[$inst getName] is not clocked by the clk port"
  }
  dict set macro_clocks [$inst getName] $iterm
  $iterm disconnect
}
puts "clock pins of [dict size $macro_clocks] macros taken off the tree"

source [file join [file dirname [info script]] clock_gates.tcl]

# Tree
# Each copy of a clock gate is a macro sink of the tree. Clusters of up to
# eight gates within 40 um, register clusters of 12 within 25 um, a BUFx24
# root, BUFx16f in the trunk and buffers every 50 um gave 78.5 ps of skew
# at SS and 48 ps of clock slew on the estimated tree (clock tree 10), where
# the settings of the first full pass (pairs of gates, 20 registers within
# 40 um, BUFx12 every 74 um) gave 125.6 ps and 130 ps.
# The tree and its wire repair take LVT buffers only.
# The builder sizes its segments with clock wire on M5, where the trunk
# runs. With the fitted average of routed clock wire (32.8 ohm/um, most of
# it leaf wire on M2 to M4) the same tree on placement 10 came out at
# 157 ps of skew, against 122 ps built on M5 and timed with the fitted
# figures. Once built, the tree is timed with the clock wire fitted to
# route 13b's extraction (set_backend_parasitics).
repair_clock_inverters
set_dont_use *_ASAP7_75t_SL
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 \
  -distance_between_buffers 50 \
  -repair_clock_nets
set_backend_parasitics
reset_dont_use
set_dont_use $::env(DONT_USE_CELLS)

# Timing of the bare tree
# The parasitics are estimated again once the clocks are propagated.
detailed_placement
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Clock pins hung by arrival
# Shared by the balance (late branches) and the SRAM clock pins. A pin is
# hung on the ungated net of its clock whose arrival, plus a chain of
# BUFx12 from that net's driver to the pin, comes nearest its target at SS.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slow_arrival {iterm {clock core_clk}} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latency [clock_pin_latency $pin $clock]
  if {![dict exists $latency ss]} {
    return ""
  }
  return [dict get $latency ss]
}

# Clock pins with a slow edge
# Every load pin of a clock net (register, clock gate or tree buffer)
# whose rising edge is slower than clock_slew_limit_ps at SS on the
# estimate gets a buffer shared with the slow pins of its net within
# 30 um of the first of them (at most 12 pins), at their centre, or
# halfway from the net's driver to that centre where the two lie more
# than 30 um apart, since a buffer beside a far pin only moves the slow
# edge to its own input. The builder's level nets run far: on run 27's
# tree database 79 pins of 15 nets came over 60 ps at SS, up to 187 ps
# at the input of a leaf buffer. A global route stretches such a net
# further. clknet_3_7_0_clk_regs (one BUFx16f 40 to 75 um east of its
# eight leaf buffers, 91 flops) put 379 ps of slew and 126 ps of wire
# delay on its leaves at FF on the global route, against 113 ps and
# 37 ps on the estimate, and the route stage's hold repair answered
# those 91 flops with delay cells on setup paths (runs, Run 28). Three
# passes, since a new buffer's input net may be slow too. Registers get
# a BUFx4f, macros a BUFx12 and tree cells a BUFx16f.
proc buffer_slow_clock_pins {tag} {
  global dbu clock_slew_limit_ps
  set cluster_um 30.0
  set cluster_size 12
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set ::clock_tree_built 1
    read_constraints func
    sta::worst_slack_cmd max
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || $pin eq "NULL"} continue
        if {[get_property $pin slew_max_rise] > $clock_slew_limit_ps} {
          dict lappend slow [$net getName] $iterm
        }
      }
    }
    if {[dict size $slow] == 0} break
    set pass_added 0
    dict for {net_name iterms} $slow {
      set clusters {}
      foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
          lassign [lindex $clusters $i] cx cy members
          if {[llength $members] < $cluster_size
              && (abs($x - $cx) + abs($y - $cy)) / double($dbu) <= $cluster_um} {
            lappend members $iterm
            lset clusters $i [list $cx $cy $members]
            set placed 1
            break
          }
        }
        if {!$placed} { lappend clusters [list $x $y [list $iterm]] }
      }
      foreach cluster $clusters {
        set members [lindex $cluster 2]
        set sum_x 0
        set sum_y 0
        set cell BUFx4f_ASAP7_75t_L
        set pins {}
        foreach iterm $members {
          lassign [iterm_centre $iterm] x y
          incr sum_x $x
          incr sum_y $y
          if {[[$iterm getInst] isBlock]} {
            if {$cell eq "BUFx4f_ASAP7_75t_L"} { set cell BUFx12_ASAP7_75t_L }
          } elseif {![[[$iterm getInst] getMaster] isSequential]} {
            set cell BUFx16f_ASAP7_75t_L
          }
          lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set count [llength $members]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set driver [[[lindex $members 0] getNet] getFirstOutput]
        lassign [iterm_centre $driver] driver_x driver_y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $cluster_um} {
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
        }
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clkbuf_slew_${tag}_$added -net_name clknet_slew_${tag}_$added
        [[lindex $members 0] getNet] setSigType CLOCK
        incr added
        incr pass_added
      }
    }
    puts "clock slew ($tag) pass $pass: [llength [concat {*}[dict values $slow]]] pins of [dict size $slow] nets over $clock_slew_limit_ps ps at SS, $pass_added buffers added"
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock slew ($tag): $added buffers added"
}

# Ungated tree nets of a clock below its port net, with their arrival and
# driver location
proc ungated_nets {root clock} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      # A buffer whose output drives nothing carries no net to hang a pin on
      if {[$output getNet] eq "NULL"} continue
      set arrival [slow_arrival $output $clock]
      if {$arrival eq ""} continue
      lassign [iterm_centre $output] x y
      lappend found [list [$output getNet] $arrival $x $y]
      lappend queue [$output getNet]
    }
  }
  return $found
}

# A chain tapped at the driver (tap 1) has its first buffer beside the
# driver and needs one stage more for the same longest wire.
proc pick_net {candidates x y offset target {excluded {}} {tap 0}} {
  global dbu
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if {[lsearch -exact $excluded [$net getName]] >= 0} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > 300} continue
    set fewest [expr {max(1, int(ceil($distance / 80.0)))}]
    if {$tap && $distance > 40} {
      incr fewest
    }
    for {set stages $fewest} {$stages <= $fewest + 4} {incr stages} {
      set estimate [expr {$arrival + $offset + 20.0 + $stages * 28.0 + 0.25 * $distance}]
      set cost [expr {abs($estimate - $target) + 2.0 * $stages + 0.02 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $stages $estimate $distance]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no ungated clock net within 300 um of ($x, $y)"
  }
  return $best
}

proc hang_pin {prefix index iterm net stages {tap 0}} {
  global block dbu
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign [iterm_centre [$net getFirstOutput]] from_x from_y
  lassign [iterm_centre $iterm] to_x to_y
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name clkbuf_${prefix}_${index}_$stage
    set buffer [odb::dbInst_create $block $master $name]
    if {$tap && $stages > 1} {
      set fraction [expr {double($stage - 1) / ($stages - 1)}]
    } else {
      set fraction [expr {double($stage) / $stages}]
    }
    set x [expr {round($from_x + ($to_x - $from_x) * $fraction)}]
    set y [expr {round($from_y + ($to_y - $from_y) * $fraction)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_${prefix}_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
  }
  $iterm connect $net
  return $buffers
}

proc unhang_pin {iterm buffers} {
  $iterm disconnect
  set nets {}
  foreach buffer $buffers {
    lappend nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

buffer_slow_clock_pins tree
source [file join [file dirname [info script]] clock_balance.tcl]

# SRAM clock pins onto the register tree
# Each macro is hung on the ungated tree net that brings its clock pin to
# 10 ps under the flops' mean latency at SS, since an SRAM clocked after
# its flops loses hold on every input. A chain of BUFx12 runs from that
# net's driver to the pin, the last one beside it, so that the pin sees a
# sharp edge and no wire in between is longer than 80 um. The first pick
# uses a rough delay model. The macros are then timed, and any that lands
# more than 10 ps off is hung again with its own error added to the model.

# Target and candidate nets
sta::worst_slack_cmd max
set latencies {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend latencies [dict get [clock_pin_latency $pin core_clk] ss]
}
set macro_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - 10.0}]
puts [format "macro clock target %.1f ps, 10 ps under the mean of %d flops" $macro_target [llength $latencies]]

set macro_nets [ungated_nets [$block findNet clk] core_clk]
puts "[llength $macro_nets] ungated tree nets"

# First pick
set hung {}
set macro_index 0
dict for {name iterm} $macro_clocks {
  lassign [iterm_centre $iterm] x y
  set target [expr {$macro_target - [dict get $macro_advance $name]}]
  lassign [pick_net $macro_nets $x $y 0 $target] net stages estimate distance
  set buffers [hang_pin macro $macro_index $iterm $net $stages]
  dict set hung $name [list $iterm $buffers $estimate]
  incr macro_index
  puts [format "%s on %s, %d buffers, %.0f um, estimate %.1f, target %.1f" $name [$net getName] $stages $distance $estimate $target]
}
detailed_placement
estimate_parasitics -placement

# Later picks from the measured error
for {set pass 2} {$pass <= 3} {incr pass} {
  sta::worst_slack_cmd max
  set moved 0
  dict for {name entry} $hung {
    lassign $entry iterm buffers estimate
    set arrival [slow_arrival $iterm]
    set target [expr {$macro_target - [dict get $macro_advance $name]}]
    if {abs($arrival - $target) <= 10} continue
    unhang_pin $iterm $buffers
    lassign [iterm_centre $iterm] x y
    lassign [pick_net $macro_nets $x $y [expr {$arrival - $estimate}] $target] net stages estimate distance
    set buffers [hang_pin macro $macro_index $iterm $net $stages]
    dict set hung $name [list $iterm $buffers $estimate]
    incr macro_index
    incr moved
    puts [format "%s at %.1f, again on %s, %d buffers, %.0f um, estimate %.1f" $name $arrival [$net getName] $stages $distance $estimate]
  }
  detailed_placement
  estimate_parasitics -placement
  if {!$moved} break
}
global_connect

# Legal placement of the tree buffers
detailed_placement
estimate_parasitics -placement
set_dont_use *_ASAP7_75t_SL
repair_clock_nets
reset_dont_use
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement

# Balance again
# Hanging the macros loads the tree nets above them, so the flops below
# drift from the band that the first balance set.
source [file join [file dirname [info script]] clock_balance.tcl]

# Clock pins with a slow edge, again
# The balance and the SRAM chains add nets of their own.
buffer_slow_clock_pins final
detailed_placement
estimate_parasitics -placement

write_stage [file join $build 4_1_tree.odb]

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints func

report_clock_tree clock_tree.rpt
timing_summary 4_cts_func_before_repair.rpt "func after the tree, before repair (ps)"

# Repair
# The functional SDC leaves scan_en free, so shift paths get their hold
# repair here too. The shift mode's own pass follows in a session of its
# own. The hold margin covers the step from estimated to extracted
# parasitics.
repair_design
repair_timing -setup -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
# What sizing and buffering leave is taken by clocking the capturing
# registers later where their own paths allow it, and repaired again.
source [file join [file dirname [info script]] useful_skew.tcl]
read_constraints func
repair_timing -setup -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
# Hold repair may use the HB delay cells, which the platform bars for
# general use. With buffers alone the scan-in paths ran out of buffers
# (RSZ-0060 after 12,866), and with the delay cells the same repair
# converged with 6,867.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary 4_cts_func.rpt "func after the tree and repair (ps)"
report_stage 4_cts_func
write_stage [file join $build 4_2_cts_func.odb]
