# Clock tree and timing repair
source flow/load.tcl
source flow/report.tcl
load_design $::env(BUILD_DIR)/3_place.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A clock pin's slow-corner arrival midway between early and late, as sign-off measures its mean
# (mean_clock_arrival). Read late alone, with the SDC's 5% derate, a register at the mean looked 35 ps
# late at the top, and every branch balanced to the mean came that much early.
proc mid_arrival {pin} {
  # Reading the property brings the pin's arrivals up to date, which the path walk below does not
  get_property $pin arrival_max_rise
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  error "mid_arrival: no clock reaches [get_full_name $pin] at the slow corner"
}

# Settings that flow/top_clock.tcl changes at the top
set ::hang_limit ""
# A clock net whose split point lies within ::clock_wire_reach (um) of its driver has its loads cut into
# groups of at most ::clock_wire_groups (split_clock_loads); 0 keeps the split at the midpoint
set ::clock_wire_groups 0
set ::clock_wire_reach 10.0
# Port registers later than the mean by more than this (ps) get a branch of their own
set ::port_register_margin 15.0

# Split the tie cells
# One tie cell drove 631 multiplier inputs across the transform, with 2.9 ns of slew, while one
# tie cell for each input took 6,186 cells and 2% of the transform's area. Eight inputs share one.
foreach tie [list $::env(TIE_LOW_CELL) $::env(TIE_HIGH_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 -max_fanout 8 $library/$cell/$port
}
estimate_parasitics -placement

# Buffer the scan enable
# Both modes hold scan_enable and test_mode by case analysis, so repair_design sees no slew on their nets
# and leaves the stitched enable driving every scan flop. Lift the cases for this repair only.
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]
puts "scan_enable drives [llength [[[$block findBTerm scan_enable] getNet] getITerms]] pins after buffering"

# Note the registers clocked straight from the clock port
set clock_net [[$block findBTerm clk] getNet]
set free_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_flops [$iterm getInst]
  }
}

# Take the SRAM and partition clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the registers,
# so the SRAMs are hung on the register tree once it is built, and the partitions ahead of it.
set srams {}
set partitions {}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fake* [$master getName]]} {
    lappend srams [$inst getName]
  } else {
    lappend partitions [$inst getName]
  }
  # The register files have a read and a write clock pin
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend clock_pins [$inst getName] [$inst getName]/$pin
      disconnect_pin [[$iterm getNet] getName] [get_pins [$inst getName]/$pin]
    }
  }
}

# Build the tree
set vt $::env(FLOP_VT_TAG)
# The gated branches of the contexts, lanes and queue are balanced by level against the free registers,
# and buffers stand at most 40 um apart so that no tree net passes 80 ps of slew at the slow corner.
# At the top, each channel's registers get a tap and a tree of their own (flow/top_clock.tcl).
# The tree builder's dummy loads, leaf buffers that drive nothing to balance light branches, have no
# wire to extract, so the clock slew check could not read them; they are left out.
set tree_nets {}
if {[llength $partitions] > 0} {
  source flow/top_clock.tcl
  set tree_nets [make_channel_taps $clock_net BUFx12_ASAP7_75t_$vt]
  lappend tree_nets [[[$block findBTerm fabric_clk] getNet] getName]
  set tree_nets [list -clk_nets [join $tree_nets " "]]
}
clock_tree_synthesis {*}$tree_nets -dont_use_dummy_load -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 40 -balance_levels -repair_clock_nets
if {[llength $partitions] > 0} {
  restore_tap_inputs $clock_net
}

# Buffer the clock port
# The port's driver otherwise drives the long wire to the root buffer, which broke the clock slew limit.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max([$clock_pin_box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
set port_y [expr {min(max([$clock_pin_box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -net clk -location [list $port_x $port_y] \
  -buffer_name clkbuf_port -net_name clknet_port
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each clock gate's branch to the free registers' arrival
# The tree builder hangs each clock gate high on the tree, so its registers arrived about 100 ps before
# the free registers. Buffers in front of the gate's clock pin bring them to the free registers' mean.
proc branch_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [$pin instance]
    set output [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/Y]]
    if {[regexp {^(BUF|INV)} [get_property $inst ref_name]] && [llength $output] > 0} {
      lappend sinks {*}[branch_sinks $output]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc balance_clock_gates {free_pins buffer_cell} {
  set target [mean_arrival $free_pins]
  set count 0
  foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    set name [get_full_name $gate]
    set clock_pin [get_pins $name/CLK]
    set sinks [branch_sinks [get_nets -of_objects [get_pins $name/GCLK]]]
    # Sample about 24 sinks spread over the whole branch, since the first few share one leaf net
    set step [expr {max(1, [llength $sinks] / 24)}]
    set sample {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
      lappend sample [lindex $sinks $i]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [[sta::sta_to_db_inst $gate] getLocation]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set before [mean_arrival $sample]
    set added 0
    while {$added < 8 && $target - [mean_arrival $sample] > 12.0} {
      set net [get_nets -of_objects $clock_pin]
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $clock_pin] \
        -location $location -buffer_name clkbuf_gate_$count -net_name clknet_gate_$count
      est::estimate_parasitic_net $net
      est::estimate_parasitic_net [get_nets -of_objects $clock_pin]
      incr count
      incr added
    }
    puts [format "%s: %d sinks from %.1f to %.1f ps with %d buffers, target %.1f ps" \
      $name [llength $sinks] $before [mean_arrival $sample] $added $target]
  }
}

# Balance the clock gates
set free_pins {}
foreach flop $free_flops {
  lappend free_pins [sta::find_pin [$flop getName]/CLK]
}
balance_clock_gates $free_pins BUFx4_ASAP7_75t_$vt

# Move clock sinks onto a pair of buffers of their own
# The pair climbs the sinks' branch from the net above their leaf until they arrive no later than
# the target at the slow corner, and keeps the nearer of the last two levels. The first buffer stands
# beside the driver of the net that feeds it, so that the tree net gets no long stub, and the second
# beside the sinks, so that the long wire between them carries one load.
# Only the nets that change are estimated again, because a full estimate takes half a minute.
# At the top, the climb stops at the channel's tap (::hang_limit, set in flow/top_clock.tcl), so that no
# pair draws a wire from the trunk across the partitions.
proc hang_on_tree {name sinks branch_pin target} {
  set branch {}
  set pin $branch_pin
  while {$pin ne "NULL"} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      break
    }
    lappend branch $net
    if {$::hang_limit ne "" && [string match $::hang_limit [get_full_name [$driver instance]]]} {
      break
    }
    set pin [sta::find_pin [get_full_name [$driver instance]]/A]
  }

  # Leave sinks behind a clock gate where they are
  set root [get_pins -of_objects [lindex $branch end] -filter "direction==output"]
  if {![string match BUF* [get_property [$root instance] ref_name]]} {
    puts "$name: [llength $sinks] sinks behind a clock gate, left in place"
    return
  }

  make_instance $name BUFx12_ASAP7_75t_$::env(FLOP_VT_TAG)
  set buffer [[ord::get_db_block] findInst $name]
  $buffer setPlacementStatus PLACED
  make_instance ${name}_near BUFx8_ASAP7_75t_$::env(FLOP_VT_TAG)
  set near [[ord::get_db_block] findInst ${name}_near]
  set x 0
  set y 0
  # The centroid is taken over the clock pins themselves: an SRAM's clock pin lies at its top edge,
  # about 84 um from the macro's origin, and a buffer at the origin left a long wire at 200 ps of slew.
  foreach sink $sinks {
    set box [[sta::sta_to_db_pin $sink] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
  }
  $near setLocation [expr {int($x)}] [expr {int($y)}]
  $near setPlacementStatus PLACED
  set wire_net [make_net ${name}_wire]
  connect_pin $wire_net $name/Y
  connect_pin $wire_net ${name}_near/A
  set sink_net [make_net ${name}_net]
  connect_pin $sink_net ${name}_near/Y
  foreach sink $sinks {
    set old [get_nets -quiet -of_objects $sink]
    if {[llength $old] > 0 && $old ne "NULL"} {
      disconnect_pin $old $sink
      est::estimate_parasitic_net $old
    }
    connect_pin $sink_net $sink
  }

  set first [expr {min(1, [llength $branch] - 1)}]
  set level $first
  set later inf
  set later_location {}
  while {1} {
    set net [lindex $branch $level]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set location [[sta::sta_to_db_inst [$driver instance]] getLocation]
    $buffer setLocation {*}$location
    connect_pin $net $name/A
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net $wire_net
    est::estimate_parasitic_net $sink_net
    set arrival [mid_arrival [lindex $sinks 0]]
    if {$arrival <= $target || $level == [llength $branch] - 1} {
      break
    }
    disconnect_pin $net $name/A
    est::estimate_parasitic_net $net
    set later $arrival
    set later_location $location
    incr level
  }

  # Step back where the level below was nearer
  if {$level > $first && $later - $target < $target - $arrival} {
    disconnect_pin [lindex $branch $level] $name/A
    est::estimate_parasitic_net [lindex $branch $level]
    incr level -1
    $buffer setLocation {*}$later_location
    connect_pin [lindex $branch $level] $name/A
    est::estimate_parasitic_net [lindex $branch $level]
    est::estimate_parasitic_net $wire_net
    set arrival $later
  }
  puts [format "%s: %d sinks at %.1f ps, target %.1f ps, fed from %s, slew %.1f ps" \
    $name [llength $sinks] $arrival $target [get_full_name [lindex $branch $level]] \
    [get_property [lindex $sinks 0] slew_max]]
}

# Read a partition's insertion delay from its views
proc partition_latency {master} {
  foreach lib $::env(BLOCK_LIBS) {
    if {[file tail $lib] eq "${master}_slow.lib"} {
      set file [open [string map {_slow.lib _slow.latency} $lib]]
      set latency [string trim [read $file]]
      close $file
      return $latency
    }
  }
  error "no slow timing view for $master"
}

# Buffer a long clock wire
# A trunk from the port to a partition runs up to 300 um, so repeaters stand every 60 um along it.
proc buffer_wire {name driver load_pin} {
  # insert_buffer refuses the incremental estimates that hang_on_tree leaves (EST-0104)
  estimate_parasitics -placement
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells $driver]] getLocation] x0 y0
  set box [[sta::sta_to_db_pin $load_pin] getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / 60.0)) - 1}]
  set pin $load_pin
  for {set index $count} {$index > 0} {incr index -1} {
    # Step back along the L from the load, first up the vertical leg and then along the horizontal
    set along [expr {$length * $index / ($count + 1)}]
    set horizontal [expr {abs($x1 - $x0) / double($dbu)}]
    if {$along <= $horizontal} {
      set x [expr {$x0 / double($dbu) + ($x1 > $x0 ? 1 : -1) * $along}]
      set y [expr {$y0 / double($dbu)}]
    } else {
      set x [expr {$x1 / double($dbu)}]
      set y [expr {$y0 / double($dbu) + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::env(FLOP_VT_TAG) -net [get_full_name $net] \
      -load_pins [list $pin] -location [list $x $y] -buffer_name ${name}_$index -net_name ${name}_net_$index
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set pin [get_pins [get_full_name [$driver_pin instance]]/A]
  }
  return $count
}

# Delay a clock sink with buffers in front of its pin
# A chain of delay buffers stands where delay_location puts each one: by default all at one place, and at
# the top stepped along the channel (flow/top_clock.tcl), since the legalizer took a chain of 16 stacked
# in a full channel up to 68 um apart.
if {[info procs delay_location] eq ""} {
  proc delay_location {location index} {
    return $location
  }
}
proc delay_sink {name pin location target offset} {
  set added 0
  while {$added < 24 && [mid_arrival $pin] + $offset < $target - 10.0} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(FLOP_VT_TAG) -net [get_full_name $net] \
      -load_pins [list $pin] -location [delay_location $location $added] -buffer_name ${name}_$added -net_name ${name}_net_$added
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    incr added
  }
  return $added
}

# Clock the partitions ahead of the top's registers (flow/top_clock.tcl)
if {[llength $partitions] > 0} {
  build_top_trunks $partitions
}

# Hang each SRAM on the register tree beside its nearest free register
# The SRAM's clock pin has many times a register's load, so it gets a buffer of its own.
# The incremental estimates of the gate balancing left the mean 24 ps low, so all nets are estimated again.
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
foreach name $srams {
  set pins [get_pins [dict get $clock_pins $name]]
  set pin_box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
  set nearest ""
  set distance inf
  foreach flop $free_flops {
    lassign [$flop getLocation] x y
    set d [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$d < $distance} {
      set distance $d
      set nearest $flop
    }
  }
  hang_on_tree clkbuf_sram_[string map {/ _} $name] $pins \
    [sta::find_pin [$nearest getName]/CLK] $mean
}

# Find the port registers
# Every port of a partition is registered inside, behind buffers and inverters alone. The netlist is
# walked as well as timed, so that the scan chains' ends count too: the functional mode holds the scan
# enable, so no timed path reaches them, and sign-off counts them among the port registers (the tile's
# route-3 missed port skew on a chain end, u_leaf_unit/g_lane[1].u_lane/stage2_magnitude[0][32], 96 ps
# early). The registers are sorted by name: sorted as objects, they came in the order of their addresses,
# which changes from run to run, and the groups below with it.
proc port_registers {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk scan_enable test_mode} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo] > 0} {
      set todo [lassign $todo net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend todo [$other getNet]
            }
          }
        } elseif {[string match SDFH* $master]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  # and those that the timed paths from and to the ports reach, through logic too
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_enable test_mode}} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
    set register [[$path_end pin] instance]
    if {[string match SDFH* [get_property $register ref_name]]} {
      dict set found [get_full_name $register] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
    set register [[lindex [[$path_end path] pins] end] instance]
    if {[string match SDFH* [get_property $register ref_name]]} {
      dict set found [get_full_name $register] 1
    }
  }
  return [lsort [dict keys $found]]
}

# Bring late port registers to the mean arrival
# Port budgets count from the mean, and sign-off holds the port registers to it.
set port_register_names [port_registers]
puts "port registers: [llength $port_register_names]"
set late {}
foreach name $port_register_names {
  set clock_pin [sta::find_pin $name/CLK]
  if {[mid_arrival $clock_pin] > $mean + $::port_register_margin} {
    dict lappend late [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
}
set group 0
dict for {leaf pins} $late {
  hang_on_tree clkbuf_port_$group $pins [lindex $pins 0] $mean
  incr group
}
# Split the clock wires that are still too slow
# The tree builder's upper levels and the rehung sinks leave wires of 60 to 120 um, at up to 104 ps of
# slew at the slow corner. A buffer halfway along each such wire brings it under 60 ps, which leaves
# room for the routed wires' detours under the 80 ps limit.
# Split a clock net that its fanout slows, not its length
# A buffer halfway to the loads' centre of such a net stands beside its driver and drives the same loads,
# so each round stacked one more: the scratch build of the top from synthesis on the tile's route-11
# views put four BUFx12 at one spot on the hub's tap net after each port register settle, eight stages
# ahead of the hub's 1,067 registers, and the clock stage read the registers' mean arrival at 987.6 ps
# (route-4, on route-9's views: 831.0 ps), which left the reset and score_ready budgets 76.3 and 21.7 ps
# short. The loads are cut along the wider side of their spread into groups of at most
# ::clock_wire_groups, each behind a buffer at its centre: one stage for all of them.
proc split_clock_loads {name loads tag count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach load $loads {
    set box [[sta::sta_to_db_pin $load] getBBox]
    lappend points [list $load [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set groups [expr {max(2, int(ceil(double([llength $points]) / $::clock_wire_groups)))}]
  set size [expr {int(ceil(double([llength $points]) / $groups))}]
  set added 0
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set group [lrange $points $first [expr {$first + $size - 1}]]
    set pins [lmap point $group {lindex $point 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set index [expr {$count + $added}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::env(FLOP_VT_TAG) -net $name -load_pins $pins \
      -location [list $x $y] -buffer_name clkbuf_${tag}_$index -net_name clknet_${tag}_$index
    est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
    incr added
  }
  est::estimate_parasitic_net [get_nets $name]
  puts [format "%s: %d loads in %d groups of at most %d" $name [llength $points] $added $size]
  return $added
}

proc repair_clock_wires {limit {tag wire}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set slow_nets {}
    foreach pin [get_pins -hierarchical *] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
        dict set slow_nets [get_nets -of_objects $pin] 1
      }
    }
    if {[dict size $slow_nets] == 0} {
      break
    }
    foreach net [dict keys $slow_nets] {
      set name [get_full_name $net]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 0} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction==input"]
      lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
      set load_x 0.0
      set load_y 0.0
      foreach load $loads {
        set box [[sta::sta_to_db_pin $load] getBBox]
        set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
        set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
      }
      set location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
      set reach [expr {hypot($load_x - $x, $load_y - $y) / 2.0 / $dbu}]
      if {$::clock_wire_groups > 0 && $reach < $::clock_wire_reach} {
        incr count [split_clock_loads $name $loads $tag $count]
        continue
      }
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::env(FLOP_VT_TAG) -net $name -load_pins $loads \
        -location $location -buffer_name clkbuf_${tag}_$count -net_name clknet_${tag}_$count
      est::estimate_parasitic_net $net
      est::estimate_parasitic_net [get_nets -of_objects [lindex $loads 0]]
      incr count
    }
  }
  puts "clock wires split by $count buffers"
}
estimate_parasitics -placement
repair_clock_wires 60.0
global_connect

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement

# Split the clock wires that routing lengthens
# Horizontal wires cannot cross a leaf RAM (its body blocks M1 to M4, and M5 runs vertically), so a
# tree wire drawn straight across one is routed round it, at up to four times its length. Route
# globally, and put a buffer halfway along the route to each clock pin that is still too slow.

# Find the guides under a pin
proc pin_guides {boxes iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found {}
  set index 0
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# Find the guide halfway along the route from a net's driver to its farthest given load
# The guides are joined where they touch, on one layer or on adjacent ones, and each step counts the
# distance between the boxes' centres.
proc route_midpoint {dbnet driver_iterm load_iterms} {
  set boxes {}
  foreach guide [$dbnet getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getRoutingLevel]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }

  # Join the touching guides
  set neighbours [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 alevel
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1 blevel
      if {abs($alevel - $blevel) <= 1 && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set step [expr {abs(($ax0 + $ax1 - $bx0 - $bx1) / 2) + abs(($ay0 + $ay1 - $by0 - $by1) / 2)}]
        dict lappend neighbours $i [list $j $step]
        dict lappend neighbours $j [list $i $step]
      }
    }
  }

  # Walk the guides from the driver, nearest first
  set distance [dict create]
  set parent [dict create]
  set open {}
  foreach index [pin_guides $boxes $driver_iterm] {
    dict set distance $index 0
    dict set parent $index -1
    lappend open $index
  }
  while {[llength $open] > 0} {
    set best 0
    for {set k 1} {$k < [llength $open]} {incr k} {
      if {[dict get $distance [lindex $open $k]] < [dict get $distance [lindex $open $best]]} {
        set best $k
      }
    }
    set node [lindex $open $best]
    set open [lreplace $open $best $best]
    if {![dict exists $neighbours $node]} {
      continue
    }
    foreach edge [dict get $neighbours $node] {
      lassign $edge next step
      set through [expr {[dict get $distance $node] + $step}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $node
      }
    }
  }

  # Take the farthest load and the guide halfway to it
  set far -1
  set far_distance -1
  foreach iterm $load_iterms {
    foreach index [pin_guides $boxes $iterm] {
      if {[dict exists $distance $index] && [dict get $distance $index] > $far_distance} {
        set far $index
        set far_distance [dict get $distance $index]
      }
    }
  }
  if {$far < 0} {
    return {}
  }
  set path {}
  for {set node $far} {$node >= 0} {set node [dict get $parent $node]} {
    lappend path $node
  }
  set middle $far
  foreach node $path {
    if {[dict get $distance $node] <= $far_distance / 2} {
      set middle $node
      break
    }
  }
  lassign [lindex $boxes $middle] x0 y0 x1 y1
  return [list $middle [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $far_distance $path $distance $parent $boxes]
}

proc repair_routed_clock_wires {limit rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  # A buffer in front of a single load is legalized on insertion, which needs the legalizer's rows
  detailed_placement
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing

    # Collect the slow clock pins by net
    set slow [dict create]
    foreach pin [get_pins -hierarchical *] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
        dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts "round $round: [dict size $slow] clock nets with pins over $limit ps on the global route"
    # At the top, each insertion on global-route parasitics reran the router's maze passes over the
    # whole die for minutes, since a new buffer stands over a partition until it is legalized. The
    # midpoints come from this round's guides, so the insertions need no new route until the next round.
    if {[llength $::env(BLOCKS)] > 0} {
      estimate_parasitics -placement
    }
    set added 0
    dict for {name pins} $slow {
      set net [get_nets $name]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set dbnet [sta::sta_to_db_net $net]
      set load_iterms {}
      foreach pin $pins {
        lappend load_iterms [sta::sta_to_db_pin $pin]
      }
      set found [route_midpoint $dbnet [sta::sta_to_db_pin $driver] $load_iterms]
      if {[llength $found] == 0} {
        puts "  $name: no route found"
        continue
      }
      lassign $found middle x y length path distance parent boxes
      # Leave short wires, which are slow only from the slew that reaches their driver
      if {$length < 30 * $dbu} {
        continue
      }

      # Take every load whose route runs through the midpoint
      set behind {}
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set nearest -1
        foreach index [pin_guides $boxes [sta::sta_to_db_pin $pin]] {
          if {[dict exists $distance $index] && ($nearest < 0 || [dict get $distance $index] < [dict get $distance $nearest])} {
            set nearest $index
          }
        }
        for {set node $nearest} {$node >= 0} {set node [dict get $parent $node]} {
          if {$node == $middle} {
            lappend behind $pin
            break
          }
        }
      }
      if {[llength $behind] == 0} {
        continue
      }
      set load_count [llength [get_pins -of_objects $net -filter "direction==input"]]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::env(FLOP_VT_TAG) -net $name -load_pins $behind \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_route_$count -net_name clknet_route_$count
      puts [format "  %s: %.1f um routed, buffer at %.1f %.1f for %d of %d loads" $name [expr {$length / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $behind] $load_count]
      incr count
      incr added
    }
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  puts "clock wires split on the global route by $count buffers"
}

source flow/routing_layers.tcl
repair_routed_clock_wires 60.0 4
global_connect

# Balance the rehung branches again
# The wire splits add up to 250 ps to the top's register tree, against little on the partitions' trunks
# and the rehung SRAM and port branches, so those registers were clocked that much ahead of the top's.
# Buffers in front of each branch's buffer bring its sinks back to the top's new mean.
proc delay_branch {name sink offset target} {
  set input [get_pins ${name}_near/A]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells ${name}_near]] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set before [expr {[mid_arrival $sink] + $offset}]
  set added 0
  while {$added < 24 && [mid_arrival $sink] + $offset < $target - 10.0} {
    set net [get_nets -of_objects $input]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(FLOP_VT_TAG) -net [get_full_name $net] \
      -load_pins [list $input] -location [delay_location $location $added] -buffer_name ${name}_late_$added \
      -net_name ${name}_late_net_$added
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects $input]
    incr added
  }
  puts [format "%s: sinks from %.1f to %.1f ps with %d buffers, target %.1f ps" \
    $name $before [expr {[mid_arrival $sink] + $offset}] $added $target]
}
if {[llength $partitions] > 0} {
  rebalance_top_branches $partitions $srams $clock_pins $late
}

# Clock the partition's port registers at the mean once more
# The wire splits above come after the first pass and add up to 60 ps to some branches: on the tile's
# route-3 the query registers behind clkbuf_wire_06593 and clkbuf_route_46633 were clocked 57 ps after
# the mean, and missed hold from query_data by 40.7 ps at SS. Late registers climb the tree again, and
# early ones get buffers in front of their leaf's pins, until each is within the margin of the mean.
proc delay_group {name pins target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins] / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins] / $dbu}]
  }
  set before [mid_arrival [lindex $pins 0]]
  set added 0
  while {$added < 12 && [mid_arrival [lindex $pins 0]] < $target - 10.0} {
    set net [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(FLOP_VT_TAG) -net [get_full_name $net] -load_pins $pins \
      -location [list $x $y] -buffer_name ${name}_$added -net_name ${name}_net_$added
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
    incr added
  }
  puts [format "%s: %d sinks from %.1f to %.1f ps with %d buffers, target %.1f ps" \
    $name [llength $pins] $before [mid_arrival [lindex $pins 0]] $added $target]
}
# Take a delay buffer of an earlier settle pass out of a leaf: its loads go back onto its input net
proc remove_clock_buffer {name} {
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set output_net [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $output_net -filter "direction==input"]
  foreach load $loads {
    disconnect_pin $output_net $load
    connect_pin $input_net $load
  }
  delete_instance [get_cells $name]
  delete_net $output_net
  est::estimate_parasitic_net $input_net
}

# Settle the port registers on the global route
# On the tile's route-4 this pass read placement estimates, and the result registers behind a rehung
# pair (clkbuf_port_6, whose wire runs round a RAM) looked 67 ps early there: three delay buffers went
# in, and the routed registers came 80.5 ps after the mean. Read on the global route at the clock stage,
# the same registers arrived at 433.1 ps against 432.6 ps after routing, so the arrivals are read there.
# The mean is read on placement estimates: the global route's estimates put it at 372.5 ps, the
# placement's at 356.9 ps and sign-off's routed extraction at 352.4 ps, since the router draws the
# leaf nets shorter than their global routes. Each leaf's edits are judged on placement estimates with
# the leaf's own offset between the two readings. A late leaf first loses the delay buffers of an
# earlier pass. Where it has none, and rehang is set, it climbs the tree to a target the more early by
# pair_allowance (ps), because a rehung pair's long wire read 29 to 62 ps later on the global route
# than on placement estimates (route-5's first try, which aimed at the mean and left such leaves up to
# 58 ps late); the next pass then delays it to the mean with buffers beside its sinks.
proc settle_port_registers {names margin tag rehang {pair_allowance 40.0}} {
  # The netlist walk gives a register's name as the database writes it, and the path search as the
  # timer does (with escaped brackets), so each register is taken once, by its clock pin's name
  set unique [dict create]
  foreach name $names {
    dict set unique [get_full_name [sta::find_pin $name/CLK]] [string range [get_full_name [sta::find_pin $name/CLK]] 0 end-4]
  }
  set names [dict values $unique]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set placed [dict create]
  foreach name $names {
    dict set placed $name [mid_arrival [sta::find_pin $name/CLK]]
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  set leaves [dict create]
  set offsets [dict create]
  set arrivals [dict create]
  foreach name $names {
    set pin [sta::find_pin $name/CLK]
    set routed [mid_arrival $pin]
    set leaf [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $leaf $pin
    dict lappend offsets $leaf [expr {$routed - [dict get $placed $name]}]
    dict lappend arrivals $leaf $routed
  }
  estimate_parasitics -placement
  set late 0
  set early 0
  set group 0
  dict for {leaf pins} $leaves {
    set offset [expr {[tcl::mathop::+ {*}[dict get $offsets $leaf]] / [llength $pins]}]
    set routed [expr {[tcl::mathop::+ {*}[dict get $arrivals $leaf]] / [llength $pins]}]
    set first [lindex $pins 0]
    if {$routed > $mean + $margin} {
      incr late
      set removed 0
      while {[mid_arrival $first] + $offset > $mean + $margin} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $first] -filter "direction==output"]
        if {[llength $driver] != 1 || ![string match clkbuf_port_*early_* [get_full_name [$driver instance]]]} {
          break
        }
        remove_clock_buffer [get_full_name [$driver instance]]
        incr removed
      }
      set now [expr {[mid_arrival $first] + $offset}]
      if {$rehang && $now > $mean + $margin} {
        hang_on_tree ${tag}_late_$group $pins $first [expr {$mean - $offset - $pair_allowance}]
        estimate_parasitics -placement
        set now [expr {[mid_arrival $first] + $offset}]
      }
      puts [format "%s: %d sinks late at %.1f ps on the global route, %d delay buffers removed, now %.1f ps, mean %.1f ps" \
        $leaf [llength $pins] $routed $removed $now $mean]
    } elseif {$routed < $mean - $margin} {
      incr early
      delay_group ${tag}_early_$group $pins [expr {$mean - $offset}]
    }
    incr group
  }
  puts [format "port registers against the mean of %.1f ps on the global route: %d leaves late, %d early" $mean $late $early]
}

# Report the port registers' spread on the global route
proc report_port_spread {names} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  set low inf
  set high -inf
  foreach name $names {
    set arrival [mid_arrival [sta::find_pin $name/CLK]]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "port registers on the global route: %.1f to %.1f ps against a placement mean of %.1f ps" $low $high $mean]
  estimate_parasitics -placement
}

# Keep the top's port registers of the core clock
# The fabric clock's registers have their own mean, and the top's budgets on the fabric ports leave
# them far more room. The top's core-clock ports are timed from a register at the mean, early-derated
# over about 470 ps of insertion at FF, against a late-derated capture register: on trial router-1 the
# score output's registers were clocked 45 ps after the reference at FF on the routed design, and hold
# from score_ready took three delay cells that cost 48.5 ps of setup at SS.
if {[llength $partitions] > 0} {
  set settle_names {}
  foreach name $port_register_names {
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
    if {[dict exists $arrivals clk]} {
      lappend settle_names $name
    }
  }
  set settle_margin $::top_settle_margin
  puts "core-clock port registers of the top: [llength $settle_names]"
} else {
  set settle_names $port_register_names
  set settle_margin $::port_register_margin
}

# Settle twice: the first pass may rehang late leaves, whose new wires are split on the global route,
# and the second only delays or undoes delays, with buffers beside the sinks
settle_port_registers $settle_names $settle_margin clkbuf_port_settle1 1
repair_clock_wires 60.0 settle_wire1
set_placement_padding -global -left 1 -right 1
detailed_placement
repair_routed_clock_wires 60.0 2
settle_port_registers $settle_names $settle_margin clkbuf_port_settle2 0
repair_clock_wires 60.0 settle_wire2
detailed_placement
global_connect
report_port_spread $settle_names

# Remove clock buffers that drive nothing
# A rehang can take every sink off a leaf: route-3's tile kept clkbuf_leaf_82_clk_regs without a load,
# whose net has no wire, and the clock slew check could not read it. A buffer whose only loads were such
# buffers goes in the next sweep.
proc remove_loadless_clock_buffers {} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      if {![sta::is_clock [sta::find_pin [$inst getName]/A]]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend idle [list [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
      }
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach entry $idle {
      lassign $entry name net
      puts "removing clock buffer $name, which drives nothing"
      delete_instance [get_cells $name]
      if {$net ne ""} {
        delete_net [get_nets $net]
      }
      incr removed
    }
  }
  puts "clock buffers removed for driving nothing: $removed"
}

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_stage 4_cts_before_repair

# Repair slew, setup and hold
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# Free the kit's delay cells for hold repair alone
# They give about twice a small buffer's delay for its area, so the slow corner loses less setup.
# Hold repair keeps 20 ps of setup slack: on the tile's route-4 it put an HB4 (129 ps at SS) on every
# query input, whose setup window is about 160 ps, and routing then took those paths below zero.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 8
set_dont_use $delay_cells
global_connect

# Legalize
# Retry without the cell padding where the hold buffers crowd a region too densely for it.
if {[catch {detailed_placement} message]} {
  puts "Legalizing without padding: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts

# Remove the idle clock buffers last
# Removed before the repairs, they left the resizer holding pins of deleted cells, and repair_design
# crashed (signal 11 in isTopLevelPort) on the tile.
remove_loadless_clock_buffers
write_db $::env(BUILD_DIR)/4_cts.odb
