# Timing ECO on the routed database
source flow/load.tcl
source flow/report.tcl
source flow/hold.tcl
source flow/repeaters.tcl
source flow/clock_wires.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_route.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
set vt $::env(FLOP_VT_TAG)
set_propagated_clock [all_clocks]
source flow/routing_layers.tcl

# Read the routed parasitics at both corners
read_spef -corner slow $::env(BUILD_DIR)/5_route.spef
read_spef -corner fast $::env(BUILD_DIR)/5_route.spef
read_constraints_again

# Estimate the nets that the edits change from placement
# Once a SPEF is read, the resizer times the nets it changes by wire load models, which the kit
# leaves empty (EST-0027), and est::estimate_parasitic_net changes nothing, so the top's route-3 and
# router-1 ECOs repaired on new nets without wires, and a BUFx2 that the legalizer had moved into a
# channel was read at under 90 ps where routing gave it 185 ps. The SPEF's nets keep their parasitics.
# The partitions' ECOs, whose routed results pass sign-off, are left as they were built.
set full_reroute [expr {[llength $::env(BLOCKS)] > 0}]
if {$full_reroute} {
  est::set_parasitics_src placement
  set ::refresh_estimates 1
}

# Rounds of repair and routing
# Each round repairs on the last routing's extracted parasitics and routes again. A partition takes
# one round. At the top, whose clock wires run long over the partitions, routing every net again
# moved the clock's arrivals by up to 30 ps, so a second round repairs what the first one's routing left.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
puts "ECO round $round of $rounds"
set tag [expr {$round == 1 ? "" : "${round}_"}]

# Note each cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the routed parasitics
# Nets that the edits change are estimated from placement until the router has drawn them.
# A buffer in front of a single load is legalized on insertion, which needs the legalizer's rows.
# At the top, the global route is drawn again as a whole after the edits (below), so no incremental
# route is kept during them.
set_placement_padding -global -left 0 -right 0
detailed_placement
if {!$full_reroute} {
  global_route -start_incremental
}

# Split the clock wires over the limit
# Routed detours leave a few clock wires over 80 ps; a buffer halfway along the route to the slow loads
# splits each one. The limit leaves room for the typical corner's 60 ps on clock pins, which the tile's
# route-3 missed at 61.7 ps on a wire read at 67 ps at SS. The halfway point is taken on the route stage's
# guides (flow/clock_wires.tcl) at a place where a buffer can stand: route-5's ECO put its splits at the
# straight midpoints between a driver and its loads across a RAM, the legalizer took them to the far
# side, and the first halves, routed round the RAM, stayed at up to 97.8 ps, while the hold repair read
# them as straight wires and left the fill registers 55 ps late at FF. No buffer can stand over a
# partition either: the legalizer took such splits at the top up to 54 um away into a channel.
set clock_limit 60.0
set areas [placement_areas]
set slow [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $clock_limit} {
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set split 0
dict for {name pins} $slow {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set load_iterms {}
  foreach pin $pins {
    lappend load_iterms [sta::sta_to_db_pin $pin]
  }
  set found [route_midpoint [sta::sta_to_db_net [get_nets $name]] [sta::sta_to_db_pin $driver] $load_iterms $areas]
  set loads $pins
  if {[llength $found] > 0 && [lindex $found 0] >= 0} {
    lassign $found middle middle_x middle_y length path distance parent boxes
    set loads [loads_behind [get_nets $name] $middle $distance $parent $boxes]
    set how [format "%.1f um along its route" [expr {[dict get $distance $middle] / double($dbu)}]]
  } else {
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
    set load_x 0.0
    set load_y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    }
    set middle_x [expr {($x + $load_x) / 2.0}]
    set middle_y [expr {($y + $load_y) / 2.0}]
    set how "at the straight midpoint"
    set site [nearest_site $areas $middle_x $middle_y $::clock_site_radius]
    if {[llength $site] == 0} {
      puts [format "leaving clock net %s: no site on its route, and none near its straight midpoint %.1f %.1f" \
        $name [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}]]
      continue
    }
    lassign $site middle_x middle_y
  }
  if {[llength $loads] == 0} {
    puts "leaving clock net $name: no load behind its midpoint"
    continue
  }
  set location [list [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
  puts "splitting clock net $name for [llength $loads] loads at $location, $how"
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -net $name -load_pins $loads -location $location \
    -buffer_name clkbuf_eco_$tag$split -net_name clknet_eco_$tag$split
  incr split
}
puts "clock wires split: $split"

# Repair slew, setup and hold
# Slew is repaired to 20% under the limit, because every net is routed again below and a repaired net's
# new route can run longer: the tile's route-3 ECO found 29 nets over 150 ps and left 36 after routing.
set repeaters [cell_names]
repair_design -slew_margin 20 -max_wire_length $::repeater_spacing_um
size_repeaters $repeaters 90.0
repair_design -slew_margin 20 -max_wire_length $::repeater_spacing_um
size_repeaters $repeaters 90.0

# Split the long signal wires that the repair left over the limit
# repair_design judges a wire on its placement estimate, and on the top's route-4 a 248 um net between
# two of placement's repeaters (wire7398 to place5990, 35.6 fF on a BUFx10) stayed at 269.6 ps of slew
# at SS through both rounds, since its estimate was within the limit. Such a wire gets a buffer halfway
# along its route, at a place where one can stand, as the clock wires above do; the repeaters' sizing
# then sizes it for its load. The partitions, whose routed results pass sign-off, are left as built.
if {$full_reroute} {
  set signal_limit 120.0
  set long [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $signal_limit} {
      dict lappend long [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set signal_split 0
  dict for {name pins} $long {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "leaving signal net $name: [llength $driver] drivers"
      continue
    }
    set load_iterms {}
    foreach pin $pins {
      lappend load_iterms [sta::sta_to_db_pin $pin]
    }
    set found [route_midpoint [sta::sta_to_db_net $net] [sta::sta_to_db_pin $driver] $load_iterms $areas]
    if {[llength $found] == 0 || [lindex $found 0] < 0} {
      puts "leaving signal net $name: no place for a buffer on its route"
      continue
    }
    lassign $found middle middle_x middle_y length path distance parent boxes
    set loads [loads_behind $net $middle $distance $parent $boxes]
    if {[llength $loads] == 0} {
      puts "leaving signal net $name: no load behind its midpoint"
      continue
    }
    set location [list [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
    puts [format "splitting signal net %s (%.1f ps) for %d loads at %s, %.1f um along its route" $name \
      [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]] [llength $loads] $location \
      [expr {[dict get $distance $middle] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -net $name -load_pins $loads -location $location \
      -buffer_name split_eco_$tag$signal_split -net_name net_split_eco_$tag$signal_split
    incr signal_split
  }
  puts "signal wires split: $signal_split"
  if {$signal_split > 0} {
    size_repeaters $repeaters 90.0
  }
}
repair_timing -setup -setup_margin 0 -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
# The top keeps a larger margin (ECO_HOLD_MARGIN): on trial branch-2 its reroute took hold at FF from a
# repaired +5 ps to -11.0 ps, since a clock split moved tile 2's pin by 6 ps.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10
set_dont_use $delay_cells
mend_hold $hold_margin 20 eco$tag
global_connect

# Legalize the new and resized cells alone
# Unchanged cells are locked, so that their routing stays valid.
proc legalize_changed_cells {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  # Keep a site free beside each new cell, as the earlier stages do: the tile's first ECO packed a hold
  # buffer against a query queue flop, and the router found no access to the flop's D pin (DRT-1231).
  if {[llength $changed] > 0} {
    set_placement_padding -global -left 1 -right 1
    if {[catch {detailed_placement} message]} {
      puts "Legalizing without padding: $message"
      set_placement_padding -global -left 0 -right 0
      detailed_placement
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}
set changed [legalize_changed_cells $before]
puts "cells added or resized by the ECO: [llength $changed]"

# Size the new repeaters again where they were legalized
# At the top, a repeater that repair_design put over a partition is legalized into a channel, up to
# 70 um away: on trial branch-2, BUFx2 repeaters moved so drove about 96 um and left 12 pins at up to
# 196 ps after routing.
if {[size_repeaters $repeaters 90.0] > 0} {
  set changed [legalize_changed_cells $before]
}

# Note the nets at changed cells
set changed_nets 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed_nets [llength [$inst getITerms]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}

# Route every signal net again
# Routing only the nets at changed cells, and then their neighbours' nets as well, among the wires left
# in place stopped the tile's router on DRT-1231 or left it 5,490 violations after its passes (shorts and
# end-of-line keep-outs on M2 to M4, mostly among the query queue's rows), where its full route had left
# none. So every signal net loses its wires, and the router draws the block again on the repaired cells.
# Clock nets keep their wires unless a changed cell sits on them: on trial branch-1 at the top, the
# reroute of every net moved the clock's arrivals after the hold repair, and hold at FF went from -0.2
# to -19.1 ps (the router's tile 2 query registers to tile 2).
set nets [dict create]
if {$changed_nets > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || ([$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]])} {
      continue
    }
    dict set nets [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "nets to route again: [dict size $nets]"
# At the top, the incremental global route of every net stopped twice on congestion (GRT-0232, trial
# gather-4) at the row channel's mouth, where the global route stage's full route with its congestion
# iterations had left no overflow; so the top's nets are routed globally again as that stage routes them.
if {$full_reroute} {
  set_global_routing_layer_adjustment M2 0.45
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_eco_congestion.rpt
} else {
  global_route -end_incremental
}

# Route them
if {[dict size $nets] > 0} {
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  close [open $reports/5_2_eco_drc.rpt w]
  set violations 0
}
puts "ECO: $violations violations"

# Save before extraction, which drops the router's patches
# A round that changed nothing keeps the last round's database, which has them.
if {$round == 1 || [dict size $nets] > 0} {
  write_db $::env(BUILD_DIR)/5_2_eco.odb
}

# Report on extracted parasitics
if {$round > 1 && [dict size $nets] == 0} {
  puts "ECO round $round changed no cell"
  report_stage 5_2_eco
  break
}
read_extracted_parasitics $::env(BUILD_DIR)/5_2_eco.spef
read_constraints_again
if {$full_reroute} {
  est::set_parasitics_src placement
}
set stage [expr {$round == $rounds ? "5_2_eco" : "5_2_eco_round_$round"}]
report_stage $stage
set summary [open $reports/${stage}_summary.rpt a]
puts $summary "ECO cells $split clock buffers, [llength $changed] added or resized, [dict size $nets] nets routed again, $violations violations[expr {$rounds > 1 ? " (round $round)" : ""}]"
close $summary
}
