# Revision B ECO
source flow/load.tcl
source flow/report.tcl
source flow/hold.tcl
source flow/repeaters.tcl
source eco/revb_modes.tcl
set ::clock_tree_built 1
set start $::env(REVB_START)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set vt $::env(FLOP_VT_TAG)

# Read revision A's routed database and parasitics
read_db $start/6_final.odb
read_spef -corner slow $start/6_final.spef
read_spef -corner fast $start/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source flow/routing_layers.tcl

# Estimate the nets that the edits change from placement
# Once a SPEF is read, the resizer times the nets it changes by wire load models, which the kit leaves
# empty (EST-0027), and new repeaters were sized on no wire at all. The SPEF's nets keep their parasitics.
est::set_parasitics_src placement
set ::refresh_estimates 1

# Give the setup target of the mode read last
# Rerouting the changed nets took 0.6 ps from the transform's worst path, so setup is repaired to
# 5 ps over revision A's figure, and to 5 ps where revision A met it by less.
proc setup_target {} {
  set target [expr {max([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]], 0.0) + 5.0}]
  puts [format "setup repaired to %.1f ps" $target]
  return $target
}

read_mode shift
report_mode shift
set shift_margin [setup_target]
read_mode func
report_mode func
set setup_margin [setup_target]

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clear the fill
# Fill goes back in after routing, so that new cells find free sites.
remove_fillers

# At the top every signal net is routed again after the edits, as the top's ECO and hold mend route
# them: the top's first revision B on route-5 routed only its 1,531 changed nets among the wires left in
# place, and its router still had 1,825 violations after six optimization passes (about 30 minutes), with the
# count falling by 2% a pass. The partitions route only their changed nets.
set full_reroute [expr {[llength $::env(BLOCKS)] > 0}]
if {!$full_reroute} {
  global_route -start_incremental
}

# Repair slew and setup
# Slew is repaired to a margin under the limit (REVB_SLEW_MARGIN, %, 15 unless the level sets it), and new
# repeaters are sized to 80 ps on their own estimates, because a repaired net's new route can run longer
# than its estimate. The tile repairs to 5%: its unchanged nets keep revision A's wires, so their extracted
# slew is exact, and the nets that the ECO changes are read again after routing by the slew mend
# (eco/revb_mend.tcl). At 15% its revb-3 repaired 234 nets with 368 buffers, where revision A's extraction
# had 37 nets over 110 ps and 138 over 104.5 ps, and its 61.6 um2 of new cells took utilization from
# 51.70% to 52.16%, over the 52% that the specification sets for tiles.
set slew_margin [expr {[info exists ::env(REVB_SLEW_MARGIN)] ? $::env(REVB_SLEW_MARGIN) : 15}]
puts "slew repaired to $slew_margin% under the limit"
set repeaters [cell_names]
repair_design -slew_margin $slew_margin -max_wire_length $::repeater_spacing_um
size_repeaters $repeaters 80.0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# Repair hold in functional mode
# Delay cells may take a path's setup slack down to the setup target. A fixed reserve of 20 ps left
# 78 of the tile's endpoints under the hold margin, most of them with 20 to 40 ps of setup slack.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -skip_buffer_removal
set_dont_use $delay_cells
mend_hold 5 20 revb_func $setup_margin
report_mode func

# Repair setup and mend hold in shift mode
# Shift setup has a target of its own, because the transform's first trial ended 95 ps under revision
# A's figure in shift mode (1424.7 against 1519.3 ps) with functional setup met. Scan inputs and the
# input ports' registers miss hold in shift alone. The delay cells go in front of the register pins,
# so the shift setup reserve that mend_hold reads is no guide: functional setup is repaired again below.
read_mode shift
report_mode shift
repair_timing -setup -setup_margin $shift_margin -repair_tns 100 -skip_buffer_removal
mend_hold 5 20 revb_shift 100.0
report_mode shift

# Recover functional setup, then hold and slew once more
# Setup repair on the tile took back 149 buffers and left one hold miss and 27 slew misses.
read_mode func
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
mend_hold 5 20 revb_final $setup_margin
repair_design -slew_margin $slew_margin -max_wire_length $::repeater_spacing_um
size_repeaters $repeaters 80.0
report_mode func
global_connect

# Legalize the new and resized cells alone
# Unchanged cells are locked, so that their wires stay valid and they count as unmoved.
set changed {}
set locked {}
foreach inst [$block getInsts] {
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
puts "cells added or resized: [llength $changed]"
# Keep a site free beside each new cell, as the earlier stages do, so that the router reaches its neighbours' pins.
set_placement_padding -global -left 1 -right 1
if {[catch {detailed_placement} message]} {
  puts "Legalizing without padding: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check functional setup again with the delay cells where the legalizer put them
# The tile's first revision B put HB4s in front of the query registers for shift hold, and the legalizer
# moved them off the packed port registers: routed, they drove 5.8 fF for 136 ps at SS, and functional
# setup read -101.7 ps. Such a cell steps down in size until its register keeps the setup target, and is
# taken out where even an HB1 leaves less.
set sizes {}
foreach size {1 2 3 4} {
  lappend sizes [get_full_name [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_$vt] 0]]
}
set delays {}
foreach inst $changed {
  if {[string match holdcell_revb_* [lindex [split [$inst getName] /] end]]} {
    lappend delays [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
}
sta::delays_invalid
unset_dont_use $delay_cells
set taken_out {}
foreach name $delays {
  set inst [$block findInst $name]
  set load NULL
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  # Setup repair may have made a delay cell a buffer, which is left as it is
  set size [lsearch $sizes "*/[[$inst getMaster] getName]"]
  if {$size < 0} {
    continue
  }
  if {$load eq "NULL"} {
    error "revision B: no register found behind delay cell $name"
  }
  set start [get_property $load slack_max]
  while {[get_property $load slack_max] < $setup_margin && $size > 0} {
    incr size -1
    replace_cell [get_cells $name] [lindex $sizes $size]
  }
  set setup [get_property $load slack_max]
  if {$setup < $setup_margin} {
    lappend taken_out $name
  }
  if {$setup != $start} {
    puts [format "delay cell %s at its legal place: setup %.1f ps, now %s with %.1f ps" $name $start [lindex $sizes $size] $setup]
  }
}
set_dont_use $delay_cells

# Take them out in the database
# remove_buffers stops on EST-0104 with extracted and estimated parasitics mixed. The register goes back
# onto the cell's input net, which kept its wires to the register from revision A.
foreach name $taken_out {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
puts "delay cells checked at their legal places: [llength $delays], taken out: [llength $taken_out]"

# Count the cells against revision A
set added 0
set resized 0
set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] old_master x y
    if {$old_master eq $master && [list $x $y] eq [$inst getLocation]} {
      continue
    }
    if {$old_master ne $master} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
set instances 0
dict for {name value} $before {
  if {[string match FILLER* [lindex $value 0]]} {
    continue
  }
  incr instances
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set counts [format "cells added %d, resized %d, moved %d (%.2f%% of %d cells other than fill), removed %d" \
  $added $resized $moved [expr {100.0 * $moved / $instances}] $instances $removed]
puts $counts

# Route the changed nets
# A net whose pins changed loses its wires, and the router draws it again among the wires left in place.
# At the top every signal net loses its wires, the clock nets keep theirs, and the global route is drawn
# again as a whole with the global route stage's settings, since the top's incremental global route of
# every net stopped on congestion (GRT-0232) where a full route with its congestion iterations did not.
if {$full_reroute} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: [dict size $nets]"
if {$full_reroute} {
  set_global_routing_layer_adjustment M2 0.45
  global_route -congestion_iterations 100 -congestion_report_file $reports/revb_congestion.rpt
} else {
  global_route -end_incremental
}

# Route them, or every signal net where that stops
# Among the wires left in place, the tile's router stopped twice on DRT-1231 in its 2nd optimization
# iteration, at the scan enable pin of a flop that neither moved nor got a new neighbour, although pin
# access had found a point on every pin. Revision A's ECO routed the whole block clean, so then every
# signal net but the clock tree's loses its wires and the router draws them again on the global routes
# it has.
if {[catch {detailed_route -output_drc $reports/revb_drc.rpt -verbose 1} message]} {
  puts "routing every signal net again: $message"
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route again: [dict size $nets]"
  detailed_route -output_drc $reports/revb_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"

# Route again the nets left in violation
if {$violations > 0} {
  set report [open $reports/revb_drc.rpt]
  set again [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet [string map {"\\" ""} $name]]
    if {$net ne "NULL"} {
      dict set again [$net getName] $net
    }
  }
  close $report
  puts "nets left in violation: [dict size $again]"
  dict for {name net} $again {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/revb_drc_repair.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "route repair: $violations violations"
}

# Fill the rows
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
# The slew mend (eco/revb_mend.tcl) reads this database and writes the final one.
write_db $::env(BUILD_DIR)/5_eco.odb

# Report both modes on extracted parasitics
read_extracted_parasitics $::env(BUILD_DIR)/5_eco.spef
report_revb revb_eco "ECO $counts, [dict size $nets] nets routed again, $violations violations"
