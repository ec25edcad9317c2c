# Setup and slew mend on the hold mend's routed database (the top)
# The hold mend routes every signal net again, and the top's route-5 then kept one pin over the 150 ps
# limit (trunk_34_36340/A at 154.0 ps, behind a BUFx3 of the fill trunk in RVT driving 24 fF). This stage
# swaps flavours on setup paths under 5 ps, mends such drivers in place (flow/slew_mend.tcl) or buffers a
# flop's net, routes only the nets that it changed, and routes a clock net with a pin over 70 ps again
# across M1 to M6. With nothing under those marks it changes nothing and routes nothing.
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

# Clock nets with a pin over a clock target (ps, at SS), routed again across M1 to M6
# Sign-off holds clock pins to 60 ps at TT. On the top's run on the changed AHB slave one register of
# tile 1's result buffer, 12 um east of its leaf buffer in the channel beside tile 3, read 95.7 ps at TT
# and 104.0 ps at SS on its clock pin, 3.5 kohm from the buffer: the detailed route took its branch
# about 100 um round, down to y = 80 um and back up, since M2 to M4 between the buffer and the register
# are full (1,035 cells over that 10 x 17 um). Moved to its leaf buffer, the register was legalized back
# onto its own site, the only free one within 14 um, and read 105.3 ps. No other clock pin read over
# 60 ps at TT. Such a net loses its wires and its guides and is routed again inside guides from M1 to M6
# over its pins' gcells, so that the branch can cross the full layers on M5 and M6.
# Returns the names of the nets.
proc clock_nets_over {target} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {$name ni $nets} {
      lappend nets $name
      puts [format "clock route: %s at %.1f ps on net %s" [get_full_name $pin] [get_property $pin slew_max] $name]
    }
  }
  return $nets
}

proc route_clock_nets_wide {names drc_report} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  if {[llength $names] == 0} {
    return 0
  }
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    # guides from M1 to M6 over the gcells of the net's pins (add_pin_guides, flow/slew_mend.tcl, gives M1 to M3)
    add_pin_guides $net
    set box [[lindex [$net getGuides] 0] getBox]
    foreach {layer via} {M4 M5 M5 M6 M6 M6} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
    }
    puts "clock route: net $name guided from M1 to M6 over [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  detailed_route -output_drc $drc_report -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "clock route: $violations routing violations"
  if {$violations > 0} {
    error "clock route left $violations routing violations"
  }
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "clock route: net $name is not routed"
    }
  }
  return [llength $names]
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
set clock_nets [clock_nets_over 70.0]
lassign [swap_slew_drivers $drivers $target] swapped swapped_cells
check_swapped_wires $swapped_cells
global_route -start_incremental
lassign [mend_slew_drivers $drivers $target] sized inserted left
lassign [buffer_flop_drivers $drivers $target] flop_buffers left
lassign [route_mended_cells $before $reports/5_5_slew_drc.rpt] placed routed violations
check_swapped_wires $swapped_cells
set clock_routed [route_clock_nets_wide $clock_nets $reports/5_5_slew_clock_drc.rpt]

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/5_5_slew.odb

# Report on extracted parasitics
if {$routed + $clock_routed > 0} {
  read_extracted_parasitics $::env(BUILD_DIR)/5_5_slew.spef
  read_constraints_again
}
report_stage 5_5_slew
set summary [open $reports/5_5_slew_summary.rpt a]
puts $summary "$setup_swaps setup flavour swaps; $clock_routed clock nets routed again from M1 to M6; slew mend $swapped flavour swaps, $sized size steps, [expr {$inserted + $flop_buffers}] buffers ($flop_buffers beside flops), $routed nets routed again, $violations violations"
if {[llength $left] > 0} {
  puts $summary "left over the target on their estimates: [join $left {, }]"
}
close $summary
