# ECO on the routed database: last setup, hold and slew repairs
# One round reads ECO_IN and writes ECO_OUT, its reports named by
# ECO_ROUND, of ECO_ROUNDS. The stage runs three rounds, each after the
# first on the extraction of the previous one's routed result: final 8's
# one round left the header store's hold at +10.0 ps on its own timing and
# -13.7 ps once rerouted and extracted (runs, Run 14), and the third round
# is for the setup that the second round's edits lose (runs, Run 21).
source [file join [file dirname [info script]] backend.tcl]

set eco_round $::env(ECO_ROUND)
set ::clock_tree_built 1
load_backend $::env(ECO_IN) func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Parasitics
# Each corner reads its own SPEF: sign-off's where ECO_SPEF_SS and
# ECO_SPEF_FF name them, else the extraction of the routed database.
foreach corner $backend_corners {
  set variable ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set spef $::env($variable)
  } else {
    set spef $::env(EXTRACT_SPEF)
  }
  read_spef -corner $corner $spef
}
read_constraints func
timing_summary 5_eco${eco_round}_before.rpt "func on extracted parasitics, before the ECO (ps)"

# Cells and connections before the edits
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}

# Edits
# Slew and capacitance first, then setup, then hold with the delay cells
# that the platform bars elsewhere. The functional SDC leaves scan_en
# free, so the shift paths' hold is repaired here too.
puts "ECO: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violate"
remove_fillers

# Routed wires are kept out of the incremental global route
# The global router takes the routed wires of every net as blockages of
# its grid in a session that read a routed database, and then routes the
# nets to reroute around them. On the mended RTL's route that left the
# router 473,133 of M2's 860,779 tracks, and of 1,747 nets of a trial edit
# in the south band (619 cells resized there, make eco-reroute-probe on
# run 31's routed database) 367 came out more than 30 um longer than their
# guides before; run 30's first round lengthened 106 nets there by more
# than 5 fF and read -1,124.6 ps afterwards (runs, Run 30; Run 31). So every
# wire is detached from its net here, the nets to reroute are global-routed
# on the tracks as the route stage counts them, where the trial's nets
# grew by at most 30 um, and the kept wires are attached again before the
# database is written. The detailed router then makes room for the
# rerouted nets among the kept wires.
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set detached [$net getName] $wire
  }
}
puts "ECO: [dict size $detached] routed wires detached"
global_route -start_incremental

# Clock nets with slow edges
# repair_design leaves clock nets alone. Final 9 read one clock pin at
# 68.8 ps of slew at TT against sign-off's 60 ps, on a balance net of nine
# flops with 17 fF of routed wire behind a BUFx4f, 87.8 ps there at SS:
# the only clock net whose sinks read over 48 ps at SS. The same net with
# a BUFx12f read 51.1 ps at TT on final 9's extraction (runs, Run 15).
# A clock buffer whose sinks read more than eco_clock_slew_ps at SS is
# resized to BUFx12f; at SS a clock pin's slew is 1.28 to 1.5 times that
# at TT on final 9.
set eco_clock_slew_ps 60.0
set clock_resized 0
set clock_drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $eco_clock_slew_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set name [[$driver getInst] getName]
  if {![dict exists $clock_drivers $name] || [lindex [dict get $clock_drivers $name] 1] < $slew} {
    dict set clock_drivers $name [list [get_full_name $pin] $slew]
  }
}
dict for {name worst} $clock_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match BUFx* $master] || $master eq "BUFx12f_ASAP7_75t_L"} {
    puts [format "ECO: clock driver %s (%s) left as it is, sink %s at %.1f ps at SS" $name $master {*}$worst]
    continue
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
  incr clock_resized
  puts [format "ECO: clock driver %s from %s to BUFx12f, sink %s at %.1f ps at SS" $name $master {*}$worst]
}
puts "ECO: $clock_resized clock buffers resized"

# Setup repair aims at eco_setup_margin_ps: final 9's second round
# repaired to +0.1 ps on its own timing, and rerouting its nets took
# 3.6 ps (runs, Run 14).
set eco_setup_margin_ps 10

# Useful skew on failing registers, in the second round (ECO_ROUND 2)
# With the design timed on extracted parasitics, before the setup repair.
#
# Final 10's one setup miss (-3.5 ps at SS) ended in two punt output
# registers, u_punt.out_q[33] and [39]. They are clocked on the gated punt
# branch, 80 ps before the register tree that launches into them, and the
# clock tree stage's useful skew leaves every port register alone; yet
# their output ports had 162 ps of setup to spare, and their clock pins
# sat 6.3 ps under the mean arrival of the port registers, against
# sign-off's bound of 5% of the period either side of that mean (runs,
# Run 15). Here a port register of core_clk whose setup is short of the
# ECO's margin is clocked later, behind one or more BUFx4f, where
#  - its nominal arrival (the mean of the early and late arrival at its
#    clock pin) stays port_skew_margin_ps inside the bound at SS and FF,
#  - the paths that it launches keep port_skew_launch_margin_ps of setup,
#  - and its hold keeps HOLD_MARGIN_PS at each corner.
# Any other register of core_clk short of the margin is clocked later
# under the last two tests alone. Run 24's second round started at
# -41.0 ps, and resizing alone left -24.9 ps on its own timing. On a copy
# of the same database the step put one register behind a buffer and the
# repair then reached +10.5 ps; the other failing registers kept their
# clocks for want of hold margin at FF.
# Registers that share a clock net go behind the same buffers, so paths
# between them keep their timing and are left out of the last two tests.
# A stage's delay is taken as port_skew_stage_ps, the late delay that one
# BUFx4f added in front of out_q[33] in an analysis session on final 10
# (19.5 ps at SS, 10.3 ps at FF; runs, Run 15), rounded up.
if {$eco_round == 2} {
  set port_skew_cell BUFx4f_ASAP7_75t_L
  set port_skew_stage_ps {ss 20.0 ff 11.0}
  set port_skew_limit_share 0.05
  set port_skew_margin_ps 10.0
  set port_skew_launch_margin_ps 15.0
  set port_skew_max_stages 2
  set port_skew_clock core_clk
  # Inputs that only set_max_delay bounds (resets, scan enable) reach every
  # register, and the clocks are no port paths.
  set port_skew_bounded {clk apb_pclk rst_n apb_presetn scan_en}

  # Early and late arrival of the rising clock edge at a clock pin, by corner
  proc port_skew_arrivals {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner kind name]
            && $name eq $clock} {
          dict set found $corner $kind [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    return $found
  }

  # The register that a timing pin belongs to, by its database name, or ""
  # for a port, a macro, a clock gate or a combinational cell
  proc port_skew_register {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      return ""
    }
    return [$inst getName]
  }

  # Port registers: those that an output's fan-in starts from, and those
  # that a timed input's fan-out ends in.
  sta::worst_slack_cmd max
  set port_skew_registers {}
  foreach port [all_outputs] {
    foreach pin [sta::get_fanin -to $port -startpoints_only -flat] {
      set name [port_skew_register $pin]
      if {$name ne ""} {
        dict set port_skew_registers $name 1
      }
    }
  }
  set port_skew_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $port_skew_bounded [get_name $port]] < 0} {
      lappend port_skew_inputs $port
    }
  }
  foreach pin [sta::get_fanout -from $port_skew_inputs -endpoints_only -flat] {
    set name [port_skew_register $pin]
    if {$name ne ""} {
      dict set port_skew_registers $name 1
    }
  }

  # Nominal arrivals and their mean, by corner, over the clock's port registers
  set port_skew_nominal {}
  set port_skew_sum {}
  set port_skew_count 0
  dict for {name flag} $port_skew_registers {
    set arrivals [port_skew_arrivals [get_pins $name/CLK] $port_skew_clock]
    if {[dict size $arrivals] != [llength $backend_corners]} continue
    incr port_skew_count
    foreach corner $backend_corners {
      set nominal [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2.0}]
      dict set port_skew_nominal $name $corner $nominal
      if {![dict exists $port_skew_sum $corner]} {
        dict set port_skew_sum $corner 0.0
      }
      dict set port_skew_sum $corner [expr {[dict get $port_skew_sum $corner] + $nominal}]
    }
  }
  if {$port_skew_count == 0} {
    error "port skew: no port register of $port_skew_clock found"
  }
  set port_skew_period [get_property [get_clocks $port_skew_clock] period]
  set port_skew_bound [expr {$port_skew_limit_share * $port_skew_period - $port_skew_margin_ps}]
  set port_skew_mean {}
  foreach corner $backend_corners {
    dict set port_skew_mean $corner [expr {[dict get $port_skew_sum $corner] / $port_skew_count}]
    puts [format "port skew: %d port registers of %s, mean nominal arrival %.1f ps at %s, each kept within %.1f ps of it" \
      $port_skew_count $port_skew_clock [dict get $port_skew_mean $corner] $corner $port_skew_bound]
  }

  # Port registers short of the setup margin, grouped by clock net
  set port_skew_need {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin_ps] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne $port_skew_clock} continue
    set name [port_skew_register [get_property $path endpoint]]
    if {$name eq ""} continue
    set need [expr {$eco_setup_margin_ps - [get_property $path slack]}]
    if {![dict exists $port_skew_need $name] || $need > [dict get $port_skew_need $name]} {
      dict set port_skew_need $name $need
    }
  }
  set port_skew_groups {}
  dict for {name need} $port_skew_need {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend port_skew_groups [$net getName] $name
  }

  # Worst slack of the paths that a register launches (max) or captures
  # (min, by corner), leaving out paths to or from the other registers of
  # its group
  proc port_skew_launch_slack {name group} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -from [get_pins $name/CLK] \
                    -group_path_count 50 -endpoint_path_count 1] {
      if {[lsearch -exact $group [port_skew_register [get_property $path endpoint]]] >= 0} continue
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }
  proc port_skew_hold_slack {name group corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -to [get_cells $name] -corner $corner \
                    -group_path_count 50 -endpoint_path_count 50] {
      if {[lsearch -exact $group [port_skew_register [get_property $path startpoint]]] >= 0} continue
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }

  set port_skew_buffers 0
  dict for {net group} $port_skew_groups {
    set need 0
    foreach name $group {
      set need [expr {max($need, [dict get $port_skew_need $name])}]
    }
    set stages [expr {min($port_skew_max_stages, int(ceil($need / [dict get $port_skew_stage_ps ss])))}]
    # Fewest stages that the tests allow, counting down from the need
    set limits {}
    foreach name $group {
      set launch [port_skew_launch_slack $name $group]
      foreach corner $backend_corners {
        set port_skew_hold($name,$corner) [port_skew_hold_slack $name $group $corner]
      }
      for {} {$stages > 0} {incr stages -1} {
        set fits [expr {$launch >= $stages * [dict get $port_skew_stage_ps ss] + $port_skew_launch_margin_ps}]
        foreach corner $backend_corners {
          set delay [expr {$stages * [dict get $port_skew_stage_ps $corner]}]
          if {[dict exists $port_skew_nominal $name]} {
            set offset [expr {[dict get $port_skew_nominal $name $corner] + $delay - [dict get $port_skew_mean $corner]}]
            if {abs($offset) > $port_skew_bound} {
              set fits 0
            }
          }
          if {$port_skew_hold($name,$corner) < $delay + $::env(HOLD_MARGIN_PS)} {
            set fits 0
          }
        }
        if {$fits} break
      }
      lappend limits [format "%s (setup short by %.1f ps, launch %.1f ps, hold %s)" $name \
        [dict get $port_skew_need $name] $launch \
        [join [lmap corner $backend_corners {format "%s %.1f" $corner $port_skew_hold($name,$corner)}] ", "]]
    }
    if {$stages < 1} {
      puts "port skew: net $net left as it is: [join $limits {; }]"
      continue
    }
    set pins [lmap name $group {get_pins $name/CLK}]
    set sum_x 0
    set sum_y 0
    foreach name $group {
      lassign [[$block findInst $name] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $group] / double($dbu)}]
    set y [expr {$sum_y / [llength $group] / double($dbu)}]
    set load_pins $pins
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $port_skew_cell -net [get_nets -of_objects [lindex $load_pins 0]] \
        -load_pins $load_pins -location [list $x $y] \
        -buffer_name clkbuf_port_skew_$port_skew_buffers -net_name clknet_port_skew_$port_skew_buffers
      # insert_buffer may add a number to the names given, so the next
      # stage is found from the new driver of the registers' clock net.
      set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      set load_pins [list [sta::find_pin "[[$driver getInst] getName]/A"]]
      incr port_skew_buffers
    }
    puts "port skew: $stages BUFx4f in front of net $net's [join $group {, }]: [join $limits {; }]"
  }

  # Arrivals and slack after the edit, the new clock nets unextracted
  sta::worst_slack_cmd max
  dict for {net group} $port_skew_groups {
    foreach name $group {
      set arrivals [port_skew_arrivals [get_pins $name/CLK] $port_skew_clock]
      set setup 1e9
      foreach path [find_timing_paths -path_delay max -to [get_pins $name/D] -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
      puts [format "port skew: %s now %s from the mean, setup at D %.1f ps" $name \
        [join [lmap corner $backend_corners {format "%s %.1f" $corner \
          [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2.0 - [dict get $port_skew_mean $corner]}]}] ", "] \
        $setup]
    }
  }
  puts "port skew: $port_skew_buffers buffers"
}

# The last round's setup repair only resizes cells and swaps their
# threshold voltage. The other moves leave a pin on a net that the SPEF
# does not describe, and the timer then gives that pin no wire: a pin swap
# moves the net to another input, a clone or a buffer makes a new net, and
# removing a buffer joins two. Run 20's second and last round swapped the
# inputs of _50021_ on final 13's worst path, and timed that stage 32.3 ps
# faster than the extraction of its result did (27.3 ps against 59.6 ps),
# so the round read the path at +34.7 ps and final 13 at +1.9 ps (runs,
# Run 21). Resizing alone cannot take the first rounds' larger misses:
# with it in both rounds, run 21's second round was left at -9.2 ps on its
# own timing, 16 endpoints short, clock gate enables first. The first two
# rounds therefore repair with every move, each corrected by the next
# round's extraction, and the third, on the extraction of the second,
# makes only edits that its parasitics still describe.
# No round rebuffers. Rebuffering builds each net's tree from the global
# routes that the round's incremental routing read from the database, and
# in run 24's second round one of them did not reach a pin (RSZ-0074 on
# _02649_, whose guides the round had not touched). No round of runs 20
# to 23 inserted a buffer in its setup repair.
set setup_moves {-skip_buffering}
if {$eco_round == $::env(ECO_ROUNDS)} {
  set setup_moves {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
}
# One thread, as in the route stage, so that a round repeats
set_thread_count 1
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) \
  {*}$setup_moves
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
set_dont_use $hold_cells
set_thread_count $::env(NUM_THREADS)

# Placement of new and resized cells only
# Every other cell is locked while the placer runs, then set back.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# Nets to reroute
# A net is rerouted when its pins changed or one of its cells moved.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $detached $name]} {
    odb::dbWire_destroy [dict get $detached $name]
    dict unset detached $name
  }
}
puts "ECO: [dict size $touched] nets to reroute"

global_route -end_incremental -congestion_report_file [file join $build reports 5_eco${eco_round}_congestion.rpt] -allow_congestion -verbose

# The kept wires go back to their nets. A net that a removed buffer
# joined to another is gone, and its wire with it.
set attached 0
set dropped 0
dict for {name wire} $detached {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO: net $name has a wire already"
  }
  $wire attach $net
  incr attached
}
puts "ECO: $attached routed wires attached again, $dropped of removed nets dropped"

# Detailed routing follows in a session of its own (flow/scripts/eco_route.tcl)
set handle [open $::env(ECO_EDIT).nets w]
puts $handle [dict size $touched]
close $handle
write_stage $::env(ECO_EDIT)
