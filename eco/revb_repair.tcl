# Revision B's second round at the top, on the ECO's routed database
# The ECO (eco/revb.tcl) repairs the top on placement estimates for the nets that it changes and then
# routes every signal net again, which on route-5 moved setup by 19 ps and hold by 8 ps from its
# estimates: its routed layout read -8.2 ps of setup at SS (score_ready through revision A's delay
# cells to the score output queue), -2.7 ps of hold at FF (tile 3's result outputs into the result
# buffers) and 67 pins over 110 ps, and a slew mend alone left -8.1 ps, -2.6 ps and 11 pins, on channel
# wires that no driver size brings within the limit and on SDFHx1 and SDFHx2 result buffer flops
# (runs/top_revision_b.rst). This round repairs on that routing's extraction, as the top's own ECO
# takes a second round, and routes again only the nets at the cells that it changes, among the wires
# left in place. It then mends slew as eco/revb_mend.tcl does, splits the wires that stay over the
# target at their route's midpoint, and steps flops up in size. Its routed database goes on to the rounds
# on its own extraction (eco/revb_slew.tcl).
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
set vt $::env(FLOP_VT_TAG)

# Read the ECO's routed database and its extraction
read_db $::env(BUILD_DIR)/5_eco.odb
read_spef -corner slow $::env(BUILD_DIR)/5_eco.spef
read_spef -corner fast $::env(BUILD_DIR)/5_eco.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source flow/routing_layers.tcl
# Nets that the round changes are estimated from placement until they are routed (EST-0027 otherwise).
est::set_parasitics_src placement
set ::refresh_estimates 1

# Setup targets
# Revision B keeps revision A's setup at SS in each mode (revb_goal). The round repairs to 5 ps over
# them, since the nets that it routes again can come out longer than their estimates.
set func_margin [expr {[revb_goal setup_slack_func_SS_ns] + 5.0}]
set shift_margin [expr {[revb_goal setup_slack_shift_SS_ns] + 5.0}]
puts [format "setup repaired to %.1f ps in func and %.1f ps in shift" $func_margin $shift_margin]

read_mode shift
report_mode shift
read_mode func
report_mode func

# Swap flavours first, before the incremental route starts
# A flavour swap keeps the cell's footprint and pins, so its nets keep their wires, as long as the
# incremental global route has not started: started first, it takes the swapped cells' nets as changed,
# and the top's route-5 slew stage lost all seven nets' wires at its two swapped cells that way.
set before_swaps [cell_places]
set setup_swaps [swap_setup $func_margin 5.0 func]
read_mode shift
incr setup_swaps [swap_setup $shift_margin 5.0 shift]
read_mode func
# Paths from the ports also carry the later reference register that sign-off picks (port_setup_offset).
set port_offset [port_setup_offset]
if {$port_offset > 0} {
  incr setup_swaps [swap_setup [expr {$func_margin + $port_offset}] 5.0 func_ports [all_inputs -no_clocks]]
}
report_mode func
set limit 110.0
set target [expr {$limit - 10.0}]
set drivers [slew_drivers $target]
lassign [swap_slew_drivers $drivers $target] swapped swapped_cells
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before_swaps $name] && [lindex [dict get $before_swaps $name] 0] ne [[$inst getMaster] getName]} {
    lappend kept_cells $inst
  }
}
check_swapped_wires $kept_cells
puts "flavour swaps before routing: $setup_swaps for setup, $swapped for slew, [llength $kept_cells] cells"

# Then add and resize cells on the incremental route
# Every net at a cell that is added, resized, swapped or moved from here on loses its wires below and is
# routed again on the incremental global route; the swapped cells above keep theirs.
set before [cell_places]
set connections [net_signatures]
remove_fillers
global_route -start_incremental

# Repair setup where the swaps left it under the target
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < $func_margin} {
  repair_timing -setup -setup_margin $func_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
}

# Repair hold in both modes
# A delay cell goes in front of a register only where it leaves 20 ps of setup on its estimate: the first
# try of this round put an HB4 in front of a score output queue register with 6.2 ps left on its
# estimate, and routed it read -16.6 ps. Paths from input ports are mended to 10 ps: the constraints are
# read after the parasitics, so the port budgets count from the register that sign-off also picks on its
# own extraction, and the 20 ps of the earlier stages, which read them before, put delay cells on the
# score_ready paths that cost setup.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 20 -skip_buffer_removal
set_dont_use $delay_cells
mend_hold 5 10 revb2_func 20.0
read_mode shift
mend_hold 5 10 revb2_shift 100.0
report_mode shift
read_mode func
mend_hold 5 10 revb2_final 20.0
report_mode func

# Mend slew
# Revision B's SDC sets 110 ps on signal nets; the mend takes every net over 10 ps lower, as
# eco/revb_mend.tcl does: size steps for the drivers that the swaps left over the target.
# The nets that run across a partition with no site for a repeater on the way
# Seven wires between channel repeaters cross a search tile's 134 um on M6 with no place for a buffer
# between (the partitions' outlines are frozen), and stayed at 112 to 127 ps at SS after the ECO
# whatever their driver (BUFx16f to BUFx24); one that this round's first try routed again read 169.1 ps,
# with 38.6 fF where it had 26.0 fF. Its resistance sets the slew, so such a net is drawn on a
# non-default rule of 0.16 um on M6 and M7, the next width that the layers' width table allows,
# at the 0.072 um spacing that the layers keep for wires of that width.
create_ndr -name revb_wide -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set ::wide_nets {}
set ::split_areas [placement_areas]
set drivers [slew_drivers $target]
# A net over the target that crosses a partition is put on the wide rule before its driver is sized: sized
# on its placement estimate, such a driver looks within the target, and the net is routed again narrow.
dict for {name driver} $drivers {
  if {[crosses_without_site $driver]} {
    set net [get_full_name [get_nets -of_objects $driver]]
    assign_ndr -ndr revb_wide -net $net
    lappend ::wide_nets $net
    puts [format "slew mend: %s (%.1f ps) crosses a partition with no site on its route: wide rule" $net [driver_net_slew $driver]]
  }
}
lassign [mend_slew_drivers $drivers $target] sized inserted left

# Step the flops still over the target up in size, and split the wires that stay over it at their
# route's midpoint (flop_size_step and split_slew_wire, eco/revb_round.tcl)
set repeaters [cell_names]
set flop_steps 0
set splits 0
foreach entry $left {
  set name [lindex $entry 0]
  set driver [get_pins -quiet $name]
  if {[llength $driver] != 1 || [driver_net_slew $driver] <= $target} {
    continue
  }
  set steps [flop_size_step $driver $target]
  if {$steps > 0} {
    incr flop_steps $steps
    puts [format "slew mend: %s now %s at %.1f ps" $name [get_property [$driver instance] ref_name] [driver_net_slew $driver]]
    continue
  }
  incr splits [split_slew_wire $driver $target $splits]
}
if {$splits > 0} {
  size_repeaters $repeaters 90.0
}
puts "slew mend: $flop_steps flop size steps, $splits wires split"
global_connect

# Legalize the changed cells alone, and route their nets again
# Unchanged cells and flavour swaps, whose footprint and pins stay, are locked around legalization, so that
# only new and resized cells move. Every net at a cell that changed in any way, clock nets at resized flops
# too, loses its wires, and the router draws them among the wires left in place.
set changed {}
set rewired {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master x y
    set same_place [expr {[list $x $y] eq [$inst getLocation]}]
    if {$old_master eq $master && $same_place} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    if {$same_place && [regsub {_(L|R|SL)$} $old_master {}] eq [regsub {_(L|R|SL)$} $master {}]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      lappend rewired $inst
      continue
    }
  }
  lappend changed $inst
  lappend rewired $inst
}
puts "revision B repair: [llength $changed] cells added or resized, [expr {[llength $rewired] - [llength $changed]}] swapped in place"
if {[llength $changed] > 0} {
  set_placement_padding -global -left 1 -right 1
  if {[catch {detailed_placement} message]} {
    puts "Legalizing without padding: $message"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
  }
  set_placement_padding -global -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Size the new repeaters again where they were legalized
if {$splits > 0 && [size_repeaters $repeaters 90.0] > 0} {
  puts "revision B repair: repeaters resized after legalization"
}

# A net whose pins changed is routed again too, such as one where a delay cell went in and came out.
set nets [dict create]
foreach inst $rewired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $::wide_nets {
  dict set nets $name [$block findNet $name]
}
dict for {name terms} [net_signatures] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $terms} {
    dict set nets $name [$block findNet $name]
  }
}
# and the nets that the ECO left without wires
foreach net [$block getNets] {
  if {![$net isSpecial] && [pin_count $net] >= 2 && [$net getWire] eq "NULL"} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "revision B repair: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/revb_repair_congestion.rpt
# A net that the incremental global route leaves without guides gets guides over its pins
# (add_pin_guides, flow/slew_mend.tcl), as the detailed route leaves such a net open.
dict for {name net} $nets {
  if {[pin_count $net] >= 2 && [llength [$net getGuides]] == 0} {
    add_pin_guides $net
    puts "revision B repair: net $name given guides over its pins"
  }
}
detailed_route -output_drc $reports/revb_repair_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "revision B repair: $violations routing violations"

# Route again the nets left in violation
if {$violations > 0} {
  set report [open $reports/revb_repair_drc.rpt]
  set again [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet [string map {"\\" ""} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set again [$net getName] $net
    }
  }
  close $report
  puts "revision B repair: [dict size $again] nets left in violation"
  dict for {name net} $again {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/revb_repair_drc_again.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "revision B repair: $violations routing violations after routing them again"
}
if {$violations > 0} {
  error "revision B repair left $violations routing violations"
}
# Every signal net with more than one pin must have its wires
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "revision B repair: [llength $open] nets without wires: [lrange $open 0 19]"
}

# Count the cells against the ECO's database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_swaps $name]} {
    incr added
    continue
  }
  lassign [dict get $before_swaps $name] old_master x y
  if {$old_master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set counts "round 2: cells added $added, resized or swapped $resized, moved $moved; $setup_swaps setup flavour swaps; slew mend $swapped flavour swaps,\
  $sized size steps, $inserted buffers, $flop_steps flop size steps, $splits wires split, [llength $::wide_nets] on the wide rule; [dict size $nets] nets\
  routed again, $violations violations"
puts $counts

# Fill the rows
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/5_repair.odb

# Report both modes on extracted parasitics
read_extracted_parasitics $::env(BUILD_DIR)/5_repair.spef
report_revb revb_repair $counts
