# Revision B at the top: a round on the routed extraction
# The second round (eco/revb_repair.tcl) mends slew and setup on its estimates for the nets that it changes,
# and routed wires can come out longer. On the top's revb-5 its extraction read 21 pins over the 110 ps
# limit at SS, up to 151.3 ps, on nine drivers in the hub beside tile 3, where 1,035 cells crowd a
# 10 x 17 um patch and routes detour; sign-off read the same 21 pins at the same slews. Its sign-off also
# read +7.7 ps of func setup from score_ready where the flow read +16.1 ps, against revision A's +10.8 ps,
# because sign-off picks the port budgets' reference register at SS alone (port_setup_offset,
# eco/revb_round.tcl).
# The round here reads the routed extraction, as sign-off does, and:
#  - swaps flavours on setup paths under the goal and 5 ps, paths from ports with sign-off's reference
#    offset on top, and on the drivers of nets over the target; a swap keeps its cell's footprint and wires;
#  - where a net stays over the target, or hold reads under 2 ps at FF, starts the incremental route and
#    sizes the driver, buffers a delay cell, steps a flop up, splits the wire at its route's midpoint or
#    mends hold with delay cells, then routes again only the nets at the changed cells;
#  - fills the rows and extracts again.
# The round runs only where a pin reads over 105 ps, setup under its goal and 2 ps, or hold under 2 ps.
# There is one round a session: the extraction orders the wires and drops the router's patches, so a
# database written after it would lose them. The figures after the round are read on its extraction
# and reported; sign-off judges them.
source flow/load.tcl
source flow/report.tcl
source flow/hold.tcl
source flow/repeaters.tcl
source flow/clock_wires.tcl
source flow/slew_mend.tcl
source eco/revb_modes.tcl
source eco/revb_round.tcl
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Read the second round's routed database and its extraction
read_db $::env(BUILD_DIR)/5_repair.odb
read_spef -corner slow $::env(BUILD_DIR)/5_repair.spef
read_spef -corner fast $::env(BUILD_DIR)/5_repair.spef
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source flow/routing_layers.tcl
# Nets that a round changes are estimated from placement until they are routed (EST-0027 otherwise).
est::set_parasitics_src placement
set ::refresh_estimates 1

# Targets
set func_goal [revb_goal setup_slack_func_SS_ns]
set shift_goal [revb_goal setup_slack_shift_SS_ns]
set limit 110.0
set target [expr {$limit - 10.0}]
set trigger [expr {$limit - 5.0}]
set ::split_areas [placement_areas]
set ::wide_nets {}
if {[$block findNonDefaultRule revb_wide] eq "NULL"} {
  error "revision B slew rounds: the second round's wide rule revb_wide is missing"
}
set first [cell_places]

# The worst setup slack (ps) at SS from the input ports, on the current mode
proc port_setup_slack {} {
  set worst inf
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# The worst slack (ps) of the current mode at a corner
proc worst_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Read both modes and say whether a round is due; the functional mode is left read
# Returns {due, figures}.
proc round_due {} {
  global func_goal shift_goal trigger
  read_mode shift
  set shift_setup [worst_slack slow max]
  set shift_hold [worst_slack fast min]
  read_mode func
  set offset [port_setup_offset]
  set func_setup [worst_slack slow max]
  set port_setup [expr {[port_setup_slack] - $offset}]
  set func_hold [worst_slack fast min]
  set over [sta::max_slew_violation_count]
  set worst_slew 0.0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
  }
  set figures [format "func setup %.1f ps (from ports %.1f ps at sign-off's reference, offset %.1f ps), shift setup %.1f ps,\
    hold %.1f / %.1f ps at FF, worst data slew %.1f ps, %d pins over the limit" $func_setup $port_setup $offset $shift_setup \
    $func_hold $shift_hold $worst_slew $over]
  set due [expr {$worst_slew > $trigger || min($func_setup, $port_setup) < $func_goal + 2.0 || $shift_setup < $shift_goal + 2.0 \
    || min($func_hold, $shift_hold) < 2.0}]
  return [list $due $figures $offset [expr {min($func_hold, $shift_hold)}]]
}

# Write the final database, DEF and netlist
# They are written before each extraction, which drops the router's patches: a DEF written after it kept
# none of the 29,823 patch shapes of revb-5's nets.
proc save_final {} {
  write_db $::env(BUILD_DIR)/6_final.odb
  write_def $::env(BUILD_DIR)/6_final.def
  write_verilog $::env(BUILD_DIR)/6_final.v
}

set rounds 0
set summary_lines {}
set total_swaps 0
set total_routed 0
for {set round 1} {1} {incr round} {
  lassign [round_due] due figures offset hold
  puts "slew round $round, before: $figures"
  lappend summary_lines [expr {$round > 1 ? "after the round: $figures" : "before the round: $figures"}]
  if {!$due || $round > 1} {
    break
  }
  incr rounds
  remove_fillers
  set before [cell_places]

  # Flavour swaps, which keep wires, before the incremental route starts
  set swaps [swap_setup [expr {$func_goal + 5.0}] 5.0 func_r$round]
  if {$offset > 0} {
    incr swaps [swap_setup [expr {$func_goal + 5.0 + $offset}] 5.0 func_ports_r$round [all_inputs -no_clocks]]
  }
  read_mode shift
  incr swaps [swap_setup [expr {$shift_goal + 5.0}] 5.0 shift_r$round]
  read_mode func
  set drivers [slew_drivers $target]
  lassign [swap_slew_drivers $drivers $target] slew_swaps swapped_cells
  incr swaps $slew_swaps
  incr total_swaps $swaps
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend swapped $inst
    }
  }
  check_swapped_wires $swapped

  # Sizes, buffers, splits and hold on the incremental route, where the swaps left a net over the target
  set left_over [dict filter $drivers script {name driver} {expr {[driver_net_slew $driver] > $target}}]
  set edits 0
  set routed 0
  if {[dict size $left_over] > 0 || $hold < 2.0} {
    global_route -start_incremental
    set new_wide {}
    dict for {name driver} $left_over {
      set net [get_full_name [get_nets -of_objects $driver]]
      if {$net ni $::wide_nets && [crosses_without_site $driver]} {
        assign_ndr -ndr revb_wide -net $net
        lappend ::wide_nets $net
        lappend new_wide $net
        puts [format "slew round %d: %s (%.1f ps) crosses a partition with no site on its route: wide rule" $round $net \
          [driver_net_slew $driver]]
      }
    }
    lassign [mend_slew_drivers $left_over $target] sized inserted left
    set repeaters [cell_names]
    set flop_steps 0
    set splits 0
    foreach entry $left {
      set driver [get_pins -quiet [lindex $entry 0]]
      if {[llength $driver] != 1 || [driver_net_slew $driver] <= $target} {
        continue
      }
      set steps [flop_size_step $driver $target]
      if {$steps > 0} {
        incr flop_steps $steps
        continue
      }
      incr splits [split_slew_wire $driver $target $splits split_revb_r$round]
    }
    if {$splits > 0} {
      size_repeaters $repeaters 90.0
    }
    # Hold, in both modes, where the sizes or the last routing took it under 2 ps at FF: delay cells to 5 ps
    foreach mode {shift func} reserve {100.0 20.0} {
      read_mode $mode
      if {[worst_slack fast min] < 2.0} {
        mend_hold 5 5 revb_slew_r${round}_$mode $reserve
      }
    }
    set edits [expr {$sized + $inserted + $flop_steps + $splits}]
    lassign [route_mended_cells $before $reports/revb_slew_r${round}_drc.rpt $new_wide] placed routed violations
    incr total_routed $routed
    lappend summary_lines "round $round: $swaps flavour swaps, $sized size steps, $inserted buffers, $flop_steps flop size steps,\
      $splits wires split, [llength $new_wide] on the wide rule, $placed cells placed, $routed nets routed again, $violations violations"
  } else {
    lappend summary_lines "round $round: $swaps flavour swaps, no net routed again"
  }

  # Fill, save before extraction, which drops the router's patches, and extract
  set fillers {}
  foreach tag {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  save_final
  read_extracted_parasitics $::env(BUILD_DIR)/6_final.spef
}

# With no round, the second round's database and extraction are final
if {$rounds == 0} {
  save_final
  file copy -force $::env(BUILD_DIR)/5_repair.spef $::env(BUILD_DIR)/6_final.spef
}

# Count the cells against the second round's database
set added 0
set changed 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $first $name]} {
    incr added
    continue
  }
  lassign [dict get $first $name] old_master x y
  if {$old_master ne [[$inst getMaster] getName]} {
    incr changed
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set counts "rounds on the routed extraction: $rounds; cells added $added, resized or swapped $changed, moved $moved;\
  $total_swaps flavour swaps; $total_routed nets routed again\n[join $summary_lines \n]"
puts $counts

report_revb revb $counts
