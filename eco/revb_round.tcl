# Revision B at the top: procedures shared by its second round on the ECO's routing (eco/revb_repair.tcl)
# and its rounds on the routed extraction (eco/revb_slew.tcl)

# Revision A's setup figure (ps) from the goals of revision B's sign-off configuration
# Revision B keeps revision A's setup at SS in each mode: the goals in revision B's sign-off
# configuration hold revision A's signed-off figures. The round repairs to 5 ps over them, since the
# nets that it routes again can come out longer than their estimates.
proc revb_goal {figure} {
  set file [open signoff/$::env(DESIGN)_revb.toml]
  set text [read $file]
  close $file
  if {![regexp "figure = \"$figure\"\\s*\nmin = (\[-0-9.e\]+)" $text -> value]} {
    error "revision B repair: no goal on $figure in signoff/$::env(DESIGN)_revb.toml"
  }
  return [expr {1000.0 * $value}]
}

# Flavour swaps on the setup paths under a margin (ps), keeping each cell's footprint, place and wires
# Each cell on a path under the margin, worst stage first, goes one step to a faster flavour (RVT to
# LVT to SLVT) where that raises the endpoint's slack and leaves the cell's own hold slack at the hold
# margin or more; otherwise it goes back. Delay cells, flops and partitions are left alone. On the ECO's
# layout the first try of this round had repaired setup with sizing and buffering as well: the nets at
# the changed cells were routed again, and setup fell from +13.1 ps on their estimates to -5.3 ps, where one
# swap of the result merge's OR4x2 from RVT to LVT alone took the same path from -1.1 to +31.8 ps.
# With from, only the paths from those pins or ports are taken. Returns the number of swaps.
proc swap_setup {margin hold_margin tag {from {}}} {
  set flavours {R L SL}
  set swaps 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set ends {}
    set from_args [expr {[llength $from] > 0 ? [list -from $from] : {}}]
    foreach path_end [find_timing_paths {*}$from_args -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
          continue
        }
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
          continue
        }
        lappend cells [list [get_full_name $inst] [get_full_name $pin]]
      }
      lappend ends [list [get_full_name [$path_end pin]] $cells]
    }
    if {[llength $ends] == 0} {
      break
    }
    set done 0
    foreach end $ends {
      lassign $end endpoint cells
      set end_pin [get_pins $endpoint]
      # Worst stage first: the output pins' slews stand in for their stage delays
      set ranked {}
      foreach cell $cells {
        lassign $cell name output
        lappend ranked [list $name $output [get_property [get_pins $output] slew_max]]
      }
      foreach cell [lsort -real -decreasing -index 2 $ranked] {
        if {[get_property $end_pin slack_max] >= $margin} {
          break
        }
        lassign $cell name output
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour] || [regexp {^(HB|SDF|DFF|ICG|DHL|DLL)} $base]} {
          continue
        }
        set faster [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]]
        if {[llength $faster] == 0} {
          continue
        }
        set slack [get_property $end_pin slack_max]
        replace_cell $name [get_full_name [lindex $faster 0]]
        if {[get_property $end_pin slack_max] > $slack + 0.5 && [get_property [get_pins $output] slack_min] >= $hold_margin} {
          incr swaps
          incr done
        } else {
          replace_cell $name [get_full_name [lindex [get_lib_cells */$master] 0]]
        }
      }
    }
    puts "setup swaps ($tag) pass $pass: $done swaps on [llength $ends] endpoints under $margin ps"
    if {$done == 0} {
      break
    }
  }
  return $swaps
}

# Each signal net's pins, by net name
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Whether a driver's net runs across a partition with no site for a buffer on its route
# The caller sets ::split_areas from placement_areas (flow/clock_wires.tcl).
proc crosses_without_site {driver} {
  set net [get_nets -of_objects $driver]
  set load_iterms {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    lappend load_iterms [sta::sta_to_db_pin $pin]
  }
  set found [route_midpoint [sta::sta_to_db_net $net] [sta::sta_to_db_pin $driver] $load_iterms $::split_areas]
  return [expr {[llength $found] > 0 && [lindex $found 0] < 0}]
}

# Step a flop up in size until its net is within the target (ps); returns the number of steps
# On the ECO's layout the result buffers' SDFHx1 and SDFHx2 flops in SLVT drove their long QN wires
# at up to 120.2 ps, and the slew mend has no size step for a flop.
# On the ECO's layout the result buffers' SDFHx1 and SDFHx2 flops in SLVT drove their long QN wires
# at up to 120.2 ps, and the slew mend has no size step for a flop.
proc flop_size_step {driver target} {
  set inst [$driver instance]
  set master [get_property $inst ref_name]
  if {![regexp {^(SDFH|SDFL|DFFHQN|DFFLQN)x([0-9])_ASAP7_75t_(L|R|SL)$} $master -> kind size flavour]} {
    return 0
  }
  set steps 0
  while {[driver_net_slew $driver] > $target && $size < 4} {
    incr size
    set bigger [get_lib_cells -quiet */${kind}x${size}_ASAP7_75t_$flavour]
    if {[llength $bigger] == 0} {
      continue
    }
    replace_cell [get_full_name $inst] [get_full_name [lindex $bigger 0]]
    incr steps
  }
  return $steps
}
# Split the wires that stay over the target at their route's midpoint
# A channel wire between two repeaters stayed at 100 to 118 ps on a BUFx24 after the ECO's mend: its
# resistance, not the driver, sets its slew. As the top's ECO splits its long wires (flow/eco.tcl), a
# buffer goes on the guide nearest halfway along the route to the farthest slow load, at a site where one
# can stand, and takes the loads behind it; the new repeaters are then sized for their load.
proc split_slew_wire {driver target index {prefix split_revb}} {
  set net [get_nets -of_objects $driver]
  set pins {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $load slew_max] > $target} {
      lappend pins $load
    }
  }
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet -of_objects $net -filter "direction==input"]
  }
  set load_iterms {}
  foreach pin $pins {
    lappend load_iterms [sta::sta_to_db_pin $pin]
  }
  set found [route_midpoint [sta::sta_to_db_net $net] [sta::sta_to_db_pin $driver] $load_iterms $::split_areas]
  if {[llength $found] == 0 || [lindex $found 0] < 0} {
    # No buffer can stand on the way across a partition, so the wire is drawn wider on M6 and M7
    assign_ndr -ndr revb_wide -net [get_full_name $net]
    lappend ::wide_nets [get_full_name $net]
    puts "slew split: no place for a buffer on the route of [get_full_name $net], drawn on the wide rule"
    return 0
  }
  lassign $found middle middle_x middle_y length path distance parent boxes
  set loads [loads_behind $net $middle $distance $parent $boxes]
  if {[llength $loads] == 0} {
    puts "slew split: leaving [get_full_name $net]: no load behind its midpoint"
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
  puts [format "slew split: %s (%.1f ps) for %d loads at %s, %.1f um along its route of %.1f um" [get_full_name $net] \
    [driver_net_slew $driver] [llength $loads] $location [expr {[dict get $distance $middle] / double($dbu)}] \
    [expr {$length / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$::env(FLOP_VT_TAG) -net [get_full_name $net] -load_pins $loads \
    -location $location -buffer_name ${prefix}_$index -net_name net_${prefix}_$index
  return 1
}

# The port budgets' reference register as sign-off picks it, against the flow's pick (ps, at SS)
# The SDC takes its port budgets from the register whose clock arrives nearest the mean (at_mean_arrival).
# Sign-off times one corner a session and picks the register nearest the mean at SS alone; the flow, with
# the slow and the fast corner loaded, picks the one whose arrival is nearest at both. On the top's revb-5
# sign-off took u_score_output/drain_hypothesis[3], 8.3 ps later at SS than the flow's pick,
# u_score_output/queue[3][1], and read +7.7 ps of func setup from score_ready where the flow read +16.1 ps
# on the same extraction. The offset is the later arrival of sign-off's pick at SS (mid of early and late,
# as at_mean_arrival measures), so that a path from a port reads that much less at sign-off; it is 0 where
# both pick the same register. The current mode's constraints must have been read.
proc signoff_reference_offset {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    error "signoff_reference_offset: no arrival of $clock at the slow corner"
  }
  set signoff {}
  set flow {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set label [sta::get_full_name $pin]
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    set slow [dict get $rising $name slow]
    lappend flow [list $off $label $slow]
    lappend signoff [list [expr {abs($slow - [dict get $means slow])}] $label $slow]
  }
  if {[llength $signoff] == 0} {
    error "signoff_reference_offset: no register takes $clock upright"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $signoff]] 0] signoff_off signoff_pin signoff_time
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $flow]] 0] flow_off flow_pin flow_time
  set offset [sta::time_sta_ui [expr {$signoff_time - $flow_time}]]
  puts [format "port reference of %s: sign-off's pick %s, the flow's %s, %+.1f ps at SS" $name $signoff_pin $flow_pin $offset]
  return $offset
}

# The largest such offset over the clocks that reach registers, and 0 where sign-off's picks come earlier
proc port_setup_offset {} {
  set worst 0.0
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set worst [expr {max($worst, [signoff_reference_offset [sta::get_name $clock]])}]
  }
  return $worst
}
