# Setup and slew mend on the hold mend's routed database (the top)
# The hold mend routes every signal net again, and the top's route-5 then kept one pin over the 150 ps
# limit (trunk_34_36340/A at 154.0 ps, behind a BUFx3 of the fill trunk in RVT driving 24 fF). This stage
# swaps flavours on setup paths under 5 ps, mends such drivers in place (flow/slew_mend.tcl) or buffers a
# flop's net, and routes only the nets that it changed. With no path under 5 ps and no pin over the
# target it changes nothing and routes nothing.
source flow/load.tcl
source flow/report.tcl
source flow/slew_mend.tcl
source eco/revb_swaps.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_4_hold.odb $::env(FUNC_SDC)
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
source flow/routing_layers.tcl

# Read the hold mend's extraction
read_spef -corner slow $::env(BUILD_DIR)/5_4_hold.spef
read_spef -corner fast $::env(BUILD_DIR)/5_4_hold.spef
read_constraints_again
est::set_parasitics_src placement

# A flop whose output net stays over the target after its flavour swaps gets a buffer beside it that takes
# over the net's loads. The mend sizes buffers and inverters and buffers delay cells (flow/slew_mend.tcl)
# but leaves other drivers: on the top's run on the changed AHB slave, three registers of tile 1's result
# buffer drove their 3-load nets at up to 230.1 ps at SS in SLVT already, an SDFHx1 whose QN feeds two
# gates of the read mux up to 20 um away and the next register's scan input. The buffer starts at BUFx2 in
# the flops' flavour and steps up in size until the net and its own are within the target.
# Returns {buffers inserted, drivers left over the target}.
proc buffer_flop_drivers {drivers target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vt $::env(FLOP_VT_TAG)
  set inserted 0
  set left {}
  dict for {name driver} $drivers {
    set start [driver_net_slew $driver]
    if {$start <= $target} {
      continue
    }
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF|ASYNC)} $master]} {
      lappend left [format "%s (%s, %.1f ps)" $name $master $start]
      continue
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt -net [get_full_name $net] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_flop_$inserted -net_name net_slew_flop_$inserted
    # insert_buffer may add a number to the names it is given, so the buffer is found as the loads' driver
    set buffer_output [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
    set buffer [$buffer_output instance]
    set buffer_name [get_full_name $buffer]
    foreach size {BUFx2 BUFx3 BUFx4 BUFx6f} {
      if {$size ne "BUFx2"} {
        replace_cell $buffer_name [get_full_name [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]]
      }
      foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
        }
      }
      sta::delays_invalid
      set now [tcl::mathfunc::max [driver_net_slew $driver] [driver_net_slew $buffer_output]]
      if {$now <= $target} {
        break
      }
    }
    incr inserted
    puts [format "slew mend: %s (%s) at %.1f ps: buffer %s (%s) beside it, now %.1f ps" $name $master $start \
      $buffer_name [get_property $buffer ref_name] $now]
    if {$now > $target} {
      lappend left [format "%s (%s, %.1f ps)" $name $master $now]
    }
  }
  global_connect
  return [list $inserted $left]
}

# A register whose clock pin reads over a clock target (ps, at SS) moves to its leaf buffer
# Sign-off holds clock pins to 60 ps at TT. On the top's run on the changed AHB slave one register of
# tile 1's result buffer, placed 12 um east of its leaf buffer in the channel beside tile 3 while the
# other 11 sinks stood in a column beside the buffer, read 95.7 ps at TT and 104.0 ps at SS on its clock
# pin; no other clock pin read over 60 ps at TT. The register is placed at its leaf buffer and
# legalized with the other changed cells, and its nets are routed again. Returns the registers moved.
proc move_clock_sinks {target} {
  set block [ord::get_db_block]
  set moved 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $target} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "slew mend: clock pin [get_full_name $pin] has no driving cell, left"
      continue
    }
    set start [get_property $pin slew_max]
    lassign [$driver getLocation] x y
    # Its nets keep their extracted parasitics until they are routed again: est::estimate_parasitic_net
    # on them crashed with signal 11 (in computeAverageCutResistance), as it had on the tile's revb-5.
    $inst setLocation $x $y
    incr moved
    puts [format "slew mend: clock pin %s at %.1f ps: register moved to its leaf buffer %s" \
      [get_full_name $pin] $start [$driver getName]]
  }
  return $moved
}

# Mend target
# The SDC sets 150 ps on signal nets. The mend takes every net over 10 ps lower, because a net that it
# changes is routed again and can come out longer than its estimate, and sign-off extracts the layout
# itself: route-5's first mend, which took only the pins over the limit, left one at 149.5 ps.
set limit 150.0
set target [expr {$limit - 10.0}]
set before [cell_places]

# Setup flavour swaps
# The hold mend's routing can leave a path just under zero: the top's run on the changed AHB slave read
# -4.8 ps from score_ready through the score output's handshake into the likelihood table's written
# flags at SS, behind an OR3x1 and an OA211x2 in RVT. Each cell on a path under 5 ps goes one step to a
# faster flavour where that raises the endpoint's slack and keeps 5 ps of hold at its output
# (swap_setup, eco/revb_swaps.tcl). A swap keeps the cell's footprint and wires, so the swaps come before
# the incremental route starts.
set setup_swaps [swap_setup 5.0 5.0 func]
puts "setup swaps: $setup_swaps"
report_worst_slack -max -digits 1

set drivers [slew_drivers $target]
lassign [swap_slew_drivers $drivers $target] swapped swapped_cells
check_swapped_wires $swapped_cells
global_route -start_incremental
set moved [move_clock_sinks 70.0]
lassign [mend_slew_drivers $drivers $target] sized inserted left
lassign [buffer_flop_drivers $drivers $target] flop_buffers left
lassign [route_mended_cells $before $reports/5_5_slew_drc.rpt] placed routed violations
check_swapped_wires $swapped_cells

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/5_5_slew.odb

# Report on extracted parasitics
if {$routed > 0} {
  read_extracted_parasitics $::env(BUILD_DIR)/5_5_slew.spef
  read_constraints_again
}
report_stage 5_5_slew
set summary [open $reports/5_5_slew_summary.rpt a]
puts $summary "$setup_swaps setup flavour swaps; $moved registers moved to their leaf buffers; slew mend $swapped flavour swaps, $sized size steps, [expr {$inserted + $flop_buffers}] buffers ($flop_buffers beside flops), $routed nets routed again, $violations violations"
if {[llength $left] > 0} {
  puts $summary "left over the target on their estimates: [join $left {, }]"
}
close $summary
