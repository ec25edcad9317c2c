# Slew mend on a routed database
# Shared by the top's slew stage (flow/slew.tcl) and revision B's mend (eco/revb_mend.tcl). The ECOs repair
# slew on placement estimates, and their routed nets can run longer: revision B's tile read no pin over
# 110 ps on its estimates and 14 after routing (up to 138.0 ps at SS), and the top's route-5 kept one pin
# at 154.0 ps after its hold mend (a BUFx3 of the fill trunk in RVT driving 24 fF). The mend reads the
# routed pins, changes each driver in place where it can, and routes again only the nets it changed.
# A caller reads the database and its extraction, estimates changed nets from placement
# (est::set_parasitics_src placement), and has removed the fill.

# The worst slew on a driver's net, at the driver and its loads
proc driver_net_slew {driver} {
  set worst [get_property $driver slew_max]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# The drivers of the signal nets with a pin over the given slew (ps), by name
proc slew_drivers {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "slew mend: [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps has [llength $driver] drivers, left"
      continue
    }
    dict set drivers [get_full_name $driver] $driver
  }
  puts "slew mend: [dict size $drivers] drivers of nets over $limit ps"
  return $drivers
}

# Swap each driver to a faster threshold flavour of its own size until its net is within the target (ps)
# RVT goes to LVT and then SLVT, whose footprint and pins are the same, so that the cell's wires stay: on
# the tile's revision B an HB4 at 138.0 ps read 97.5 ps in SLVT with 59.8 ps of hold left, where a
# buffer beside it was legalized away and left its input at 126.4 ps. The swaps come before the
# incremental global route starts: started first, it took the swapped cells' nets as changed, and the top's
# route-5 lost the wires of all 7 nets at its two swapped cells, which sign-off read as open.
# Returns the number of swaps and the cells swapped.
proc swap_slew_drivers {drivers target} {
  set flavours {R L SL}
  set swapped 0
  set cells {}
  dict for {name driver} $drivers {
    set inst [$driver instance]
    set cell [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
      continue
    }
    set start [driver_net_slew $driver]
    set index [lsearch $flavours $flavour]
    while {[driver_net_slew $driver] > $target && $index < [llength $flavours] - 1} {
      incr index
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $flavours $index]]
      if {[llength $faster] == 0} {
        break
      }
      replace_cell $cell [get_full_name [lindex $faster 0]]
      incr swapped
    }
    if {[get_property $inst ref_name] ne $master} {
      lappend cells [sta::sta_to_db_inst $inst]
      puts [format "slew mend: %s (%s) at %.1f ps, now %s at %.1f ps" $name $master $start [get_property $inst ref_name] \
        [driver_net_slew $driver]]
    }
  }
  return [list $swapped $cells]
}

# Check that the swapped cells' nets keep their wires
proc check_swapped_wires {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        error "slew mend: net [$net getName] at the swapped cell [$inst getName] has lost its wires"
      }
    }
  }
}

# Mend each driver that is still over the target (ps) after the swaps
# A buffer or inverter steps up in size. A delay cell keeps its delay, and a buffer of the flops' flavour
# beside it takes over its wire. A driver that is neither, such as a partition's pin, is left and listed.
# The incremental global route must have started. Returns {size steps, buffers, drivers left over the target}.
proc mend_slew_drivers {drivers target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vt $::env(FLOP_VT_TAG)
  set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  set sized 0
  set inserted 0
  set left {}
  dict for {name driver} $drivers {
    set start [driver_net_slew $driver]
    if {$start <= $target} {
      continue
    }
    set inst [$driver instance]
    set cell [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
      lappend left [format "%s (%s, %.1f ps)" $name $master $start]
      continue
    }
    if {[string match HB* $base]} {
      set net [get_nets -of_objects $driver]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt -net [get_full_name $net] -load_pins $loads -location $location \
        -buffer_name slew_mend_$inserted -net_name net_slew_mend_$inserted
      # insert_buffer may add a number to the names it is given, so the buffer is found as the loads' driver
      set buffer_output [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
      set buffer [sta::sta_to_db_inst [$buffer_output instance]]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
        }
      }
      sta::delays_invalid
      incr inserted
      set now [tcl::mathfunc::max [driver_net_slew $driver] [driver_net_slew $buffer_output]]
      puts [format "slew mend: %s (%s) at %.1f ps: buffer %s beside it, now %.1f ps" $name $master $start [$buffer getName] $now]
      if {$now > $target} {
        lappend left [format "%s (%s, %.1f ps)" $name $master $now]
      }
      continue
    }
    set sizes [expr {[string match BUF* $base] ? $buffer_sizes : ([string match INV* $base] ? $inverter_sizes : {})}]
    set size [lsearch $sizes $base]
    while {[driver_net_slew $driver] > $target && $size >= 0 && $size < [llength $sizes] - 1} {
      incr size
      set bigger [get_lib_cells -quiet */[lindex $sizes $size]_ASAP7_75t_$flavour]
      if {[llength $bigger] == 0} {
        continue
      }
      replace_cell $cell [get_full_name [lindex $bigger 0]]
      incr sized
    }
    set now [driver_net_slew $driver]
    puts [format "slew mend: %s (%s) at %.1f ps, now %s at %.1f ps" $name $master $start [get_property $inst ref_name] $now]
    if {$now > $target} {
      lappend left [format "%s (%s, %.1f ps)" $name [get_property $inst ref_name] $now]
    }
  }
  global_connect
  return [list $sized $inserted $left]
}

# Legalize the new and resized cells alone and route their nets again
# Unchanged cells are locked, so that their wires stay valid and they count as unmoved; a flavour swap
# keeps its cell's place and wires. The incremental global route must have started before these edits
# and after the swaps.
# Nets named in extra_nets, whose cells stay, are routed again as well. The incremental global route
# gives no guides to some of the nets that it is to route: on the tile's revb-5 the net that took over a
# removed delay cell's load, 0.2 um from its driver, got none, the detailed route left it open and
# sign-off read the open. Such a net gets guides on M1 to M3 over its pins' gcells, and every net of two
# pins or more must have wires after the detailed route.
# Returns {cells placed, nets routed again, routing violations}.
proc route_mended_cells {before drc_report {extra_nets {}}} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation] && \
        [regsub {_(L|R|SL)$} [lindex [dict get $before $name] 0] {}] eq [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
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
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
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
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slew mend: no net $name to route again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set nets $name $net
  }
  puts "slew mend: [llength $changed] cells placed, [dict size $nets] nets to route again"
  global_route -end_incremental
  dict for {name net} $nets {
    if {[pin_count $net] >= 2 && [llength [$net getGuides]] == 0} {
      add_pin_guides $net
      puts "slew mend: net $name given guides over its pins"
    }
  }
  set violations 0
  if {[dict size $nets] > 0} {
    detailed_route -output_drc $drc_report -verbose 1
    set violations [drt::detailed_route_num_drvs]
  } else {
    close [open $drc_report w]
  }
  dict for {name net} $nets {
    if {[pin_count $net] >= 2 && [$net getWire] eq "NULL"} {
      error "slew mend: net $name is not routed"
    }
  }
  puts "slew mend: $violations routing violations"
  if {$violations > 0} {
    error "slew mend left $violations routing violations"
  }
  return [list [llength $changed] [dict size $nets] $violations]
}

# The number of a net's instance and block pins
proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Guides on M1 to M3 over the gcells of a net's pins
proc add_pin_guides {net} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set box {}
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    lappend box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    lappend box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set x0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]]
  # widen to the gcell grid
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set gx0 [lindex $xs 0]
  set gx1 [lindex $xs end]
  foreach x $xs {
    if {$x <= $x0} { set gx0 $x }
    if {$x >= $x1} { set gx1 $x; break }
  }
  set gy0 [lindex $ys 0]
  set gy1 [lindex $ys end]
  foreach y $ys {
    if {$y <= $y0} { set gy0 $y }
    if {$y >= $y1} { set gy1 $y; break }
  }
  if {$gx1 <= $gx0 || $gy1 <= $gy0} {
    error "slew mend: no gcells over the pins of [$net getName]"
  }
  set rect [odb::Rect]
  $rect init $gx0 $gy0 $gx1 $gy1
  foreach {layer via} {M1 M2 M2 M3 M3 M3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
  }
}

# Note each cell's master and place
proc cell_places {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}
