# The top's clock trunk along the channels
# The plan runs the top's clock from its port at the foot of the channel between the transform and
# tile 2 up the channels to each partition's clock pin, and the top's registers stand in the channels
# and the hub. The tree builder's own tree for the whole top drew its upper levels straight across the
# partitions, where no repeater can stand, and left wires of 130 um at up to 153 ps of slew and
# register arrivals 290 ps apart. Here the top's registers are split by channel, each channel's
# registers get a tap buffer at their centre and a tree of their own from the tree builder, and the
# taps and the partitions' clock pins are fed by trunks of repeaters drawn along the channels' centre
# lines, whose branches are then delayed to one arrival.

# The top routes its clock on M6 and M7 (flow/routing_layers.tcl), whose resistance is about 60% of
# M5's, so its clock wires are estimated on M6 rather than on M5 as in the partitions.
set_wire_rc -clock -layer M6

# Repeaters stand 90 um apart along a trunk. At 50 um, the trunk's delay was mostly the repeaters' own:
# twelve stages took 443 ps to tile 3's clock pin at the slow corner. A BUFx12 drives 90 um of M6 at
# about 45 ps of slew.
set ::trunk_spacing 90.0

# The SRAM's and the port registers' pairs of buffers hang from their channel's tree, at its tap at most
set ::hang_limit clkbuf_tap_*

# Port registers get a branch of their own only when later than the mean by more than this (ps): the
# taps' trees keep their registers close, and each such branch hangs on its tap's net and slows it.
set ::port_register_margin 20.0

# The top's core-clock port registers settle on the global route to within this of the mean (ps)
set ::top_settle_margin 10.0

# A clock net that its fanout slows (the hub's tap net once the settle hangs late leaves on it) is split
# into groups of at most 12 loads, the tree builder's cluster size, rather than at its midpoint
set ::clock_wire_groups 12

# Step a chain of delay buffers along its channel, one on each side in turn, two rows apart in the
# vertical channels and 1 um apart in the row channel
proc delay_location {location index} {
  if {![info exists ::channel_lines]} {
    set ::channel_lines [channel_lines]
  }
  lassign $location x y
  set side [expr {$index % 2 ? 1 : -1}]
  set step [expr {(($index + 1) / 2) * $side}]
  if {[string match row_* [channel_of $::channel_lines $x $y]]} {
    return [list [expr {$x + 1.0 * $step}] $y]
  }
  return [list $x [expr {$y + 0.54 * $step}]]
}

# Channel centre lines, from the partitions' outlines
# The south row holds the transform, tiles 2 and 3 and the hub; the north row tiles 0 and 1. The row
# channel runs between the rows, and vertical channels run between the transform and tile 2 (west),
# tiles 2 and 3 (middle), tiles 0 and 1 (north), and east of tile 3 (the hub).
proc channel_lines {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach name {u_transform u_tile0 u_tile1 u_tile2 u_tile3} {
    set box [[$block findInst $name] getBBox]
    dict set boxes $name [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set core [$block getCoreArea]
  lassign [dict get $boxes u_transform] tx0 ty0 tx1 ty1
  lassign [dict get $boxes u_tile0] ax0 ay0 ax1 ay1
  lassign [dict get $boxes u_tile1] bx0 by0 bx1 by1
  lassign [dict get $boxes u_tile2] cx0 cy0 cx1 cy1
  lassign [dict get $boxes u_tile3] dx0 dy0 dx1 dy1
  set lines [dict create]
  dict set lines south_top $cy1
  dict set lines north_bottom $ay0
  dict set lines row_y [expr {($cy1 + $ay0) / 2.0}]
  dict set lines west_x [expr {($tx1 + $cx0) / 2.0}]
  dict set lines north_x [expr {($ax1 + $bx0) / 2.0}]
  dict set lines middle_x [expr {($cx1 + $dx0) / 2.0}]
  dict set lines hub_x [expr {($dx1 + [$core xMax] / $dbu) / 2.0}]
  dict set lines tile2_x $cx0
  dict set lines tile3_x $dx0
  dict set lines core_y0 [expr {[$core yMin] / $dbu}]
  dict set lines core_y1 [expr {[$core yMax] / $dbu}]
  return $lines
}

# The channel of a point: west, middle, hub and north are vertical, row_west and row_east halves of the row
proc channel_of {lines x y} {
  if {$y >= [dict get $lines north_bottom]} {
    return north
  }
  if {$y >= [dict get $lines south_top]} {
    return [expr {$x < [dict get $lines middle_x] ? "row_west" : "row_east"}]
  }
  if {$x < [dict get $lines tile2_x]} {
    return west
  }
  if {$x < [dict get $lines tile3_x]} {
    return middle
  }
  return hub
}

# The foot of a point on its channel's centre line, and where that line meets the row channel's
proc channel_foot {lines channel x y} {
  set row_y [dict get $lines row_y]
  switch $channel {
    row_west - row_east {
      return [list [list $x $row_y] [list $x $row_y]]
    }
    north {
      set line_x [dict get $lines north_x]
      return [list [list $line_x [expr {max($y, $row_y)}]] [list $line_x $row_y]]
    }
    default {
      set line_x [dict get $lines ${channel}_x]
      return [list [list $line_x [expr {min($y, $row_y)}]] [list $line_x $row_y]]
    }
  }
}

# The path along the channels between two points, as a list of corners
proc channel_path {lines from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set a [channel_of $lines $x0 $y0]
  set b [channel_of $lines $x1 $y1]
  lassign [channel_foot $lines $a $x0 $y0] foot_a join_a
  lassign [channel_foot $lines $b $x1 $y1] foot_b join_b
  set row {row_west row_east}
  if {$a eq $b || ($a in $row && $b in $row)} {
    set points [list $from $foot_a $foot_b $to]
  } else {
    set points [list $from $foot_a $join_a $join_b $foot_b $to]
  }
  # Drop repeated corners
  set path {}
  foreach point $points {
    if {[llength $path] == 0 || [path_step [lindex $path end] $point] > 1e-3} {
      lappend path $point
    }
  }
  return $path
}

proc path_step {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc path_length {path} {
  set length 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    set length [expr {$length + [path_step [lindex $path [expr {$i - 1}]] [lindex $path $i]]}]
  }
  return $length
}

# The point at a distance along a path
proc path_point {path distance} {
  for {set i 1} {$i < [llength $path]} {incr i} {
    set a [lindex $path [expr {$i - 1}]]
    set b [lindex $path $i]
    set step [path_step $a $b]
    if {$distance <= $step || $i == [llength $path] - 1} {
      set f [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $path end]
}

proc pin_centre {pin} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Give each channel's registers a tap buffer at their centre, before the tree is built
# Returns the tap nets, for the tree builder, and notes each tap's sinks in ::clock_taps.
proc make_channel_taps {clock_net buffer_cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set lines [channel_lines]
  set sinks [dict create]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend sinks [channel_of $lines $x $y] [list $iterm $x $y]
  }
  set nets {}
  set ::clock_taps [dict create]
  foreach channel [lsort [dict keys $sinks]] {
    set members [dict get $sinks $channel]
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member iterm x y
      set sx [expr {$sx + $x / [llength $members]}]
      set sy [expr {$sy + $y / [llength $members]}]
    }
    # The tap stands on the channel's centre line, level with its registers' centre
    lassign [channel_foot $lines $channel $sx $sy] foot
    set name clkbuf_tap_$channel
    make_instance $name $buffer_cell
    set tap [$block findInst $name]
    $tap setLocation [expr {int([lindex $foot 0] * $dbu)}] [expr {int([lindex $foot 1] * $dbu)}]
    $tap setPlacementStatus PLACED
    set net [make_net clknet_tap_$channel]
    [sta::sta_to_db_net $net] setSigType CLOCK
    connect_pin $net $name/Y
    foreach member $members {
      set pin [sta::find_pin [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $net $pin
    }
    connect_pin [get_nets [$clock_net getName]] $name/A
    # make_net numbers the name it is given
    lappend nets [get_full_name $net]
    dict set ::clock_taps $channel [list $name [llength $members]]
    puts [format "tap %s: %d registers, centre %.1f %.1f, tap at %.1f %.1f" $channel [llength $members] \
      $sx $sy {*}$foot]
  }
  return $nets
}

# Feed load pins from a driver's net by a trunk of repeaters along the channels
# Every load's path starts at the driver, and paths that share their start share its repeaters: a
# repeater stands every $spacing um along each path, and two paths' repeaters at the same distance
# and place are one. Each load hangs on the last repeater of its path.
proc build_channel_trunk {name driver_pin loads spacing buffer_cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set lines [channel_lines]
  set start [pin_centre $driver_pin]
  set root_net [get_nets -of_objects $driver_pin]
  set stations [dict create]
  set count 0
  foreach load $loads {
    set path [channel_path $lines $start [pin_centre $load]]
    set length [path_length $path]
    set net $root_net
    for {set d $spacing} {$d < $length - 0.5 * $spacing} {set d [expr {$d + $spacing}]} {
      lassign [path_point $path $d] x y
      set key [format "%.0f %.1f %.1f" $d $x $y]
      if {![dict exists $stations $key]} {
        set label ${name}_$count
        make_instance $label $buffer_cell
        set repeater [$block findInst $label]
        $repeater setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $repeater setPlacementStatus PLACED
        connect_pin $net $label/A
        set out [make_net ${name}_net_$count]
        [sta::sta_to_db_net $out] setSigType CLOCK
        connect_pin $out $label/Y
        dict set stations $key $out
        incr count
      }
      set net [dict get $stations $key]
    }
    set old [get_nets -quiet -of_objects $load]
    if {[llength $old] > 0} {
      disconnect_pin $old $load
    }
    connect_pin $net $load
    puts [format "%s: %s over %.1f um of channel" $name [get_full_name $load] $length]
  }
  puts "$name: $count repeaters"
  return $count
}

# The mean slow arrival over a list of pins
proc pins_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [mid_arrival $pin]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# A tap's registers, from the tree below it
proc tap_sinks {channel} {
  lassign [dict get $::clock_taps $channel] name
  return [branch_sinks [get_nets -of_objects [get_pins $name/Y]]]
}

# Delay each tap to the latest tap's registers, and return that arrival
# Buffers in front of the tap, beside it, bring its registers' mean within 10 ps of the target.
proc balance_channel_taps {buffer_cell {target ""}} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set means [dict create]
  dict for {channel tap} $::clock_taps {
    dict set means $channel [pins_mean_arrival [tap_sinks $channel]]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  dict for {channel tap} $::clock_taps {
    lassign $tap name
    set input [get_pins $name/A]
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set sample [tap_sinks $channel]
    set before [dict get $means $channel]
    set added 0
    while {$added < 24 && [pins_mean_arrival $sample] < $target - 10.0} {
      set net [get_nets -of_objects $input]
      set label ${name}_delay_[incr ::tap_delay_count]
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $input] \
        -location [delay_location $location $added] -buffer_name $label -net_name ${label}_net
      est::estimate_parasitic_net $net
      est::estimate_parasitic_net [get_nets -of_objects $input]
      incr added
    }
    puts [format "tap %s: %d registers from %.1f to %.1f ps with %d buffers, target %.1f ps" \
      $channel [llength $sample] $before [pins_mean_arrival $sample] $added $target]
  }
  return $target
}
set ::tap_delay_count 0

# Hang the taps on the clock port's net again after the tree builder
# The tree builder's repair of long clock wires buffers the port's net, whose loads are the taps
# across the die, before the trunks are drawn. Its buffers are taken out again, since the trunks
# along the channels replace them.
proc restore_tap_inputs {clock_net} {
  set block [ord::get_db_block]
  # The buffers between the port and the taps
  set between {}
  set nets [list $clock_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
          && ![string match clkbuf_tap_* [$inst getName]]} {
        lappend between $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set port_net [get_nets [$clock_net getName]]
  dict for {channel tap} $::clock_taps {
    set pin [get_pins [lindex $tap 0]/A]
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ne [$clock_net getName]} {
      disconnect_pin $net $pin
      connect_pin $port_net $pin
    }
  }
  # Take out the buffers that now drive nothing, from the leaves up
  set removed 0
  set left $between
  while {[llength $left] > 0} {
    set kept {}
    foreach inst $left {
      set out [[$inst findITerm Y] getNet]
      set loads 0
      if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        set name [$inst getName]
        delete_instance $name
        if {$out ne "NULL"} {
          delete_net [get_nets [$out getName]]
        }
        incr removed
      } else {
        lappend kept $inst
      }
    }
    if {[llength $kept] == [llength $left]} {
      break
    }
    set left $kept
  }
  puts "taps fed from the clock port again; $removed buffers of the port's net taken out, [llength $left] left"
  if {[llength $left] > 0} {
    error "restore_tap_inputs: buffers left between the port and the taps: [llength $left]"
  }
}

# Build the trunks and balance the taps and partitions
# A partition's timing view folds its own tree into its arcs, so its clock pin must arrive its insertion
# delay, which its views give, before the top's mean arrival. The partitions' clock pins and the top's
# channel taps hang on two trunks along the channels from the port's buffer, the taps' trunk behind a
# root buffer of its own. The taps are delayed to the latest tap, the taps' root until the latest
# partition is met, and the earlier partitions to the same mean.
proc build_top_trunks {partitions} {
  global latency register_loads port_location
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vt $::env(FLOP_VT_TAG)
  set spacing $::trunk_spacing
  set lines [channel_lines]
  # insert_buffer may number the buffer's name, so the buffer is found from the port
  set port_buffer [get_cells [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] getName]]
  set port_net [get_nets -of_objects [get_pins [get_full_name $port_buffer]/Y]]
  set port_location [[sta::sta_to_db_inst $port_buffer] getLocation]
  set port_location [list [expr {[lindex $port_location 0] / double($dbu)}] [expr {[lindex $port_location 1] / double($dbu)}]]

  # The taps' trunk
  set tap_inputs {}
  dict for {channel tap} $::clock_taps {
    lappend tap_inputs [get_pins [lindex $tap 0]/A]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -net [get_full_name $port_net] -load_pins $tap_inputs \
    -location $port_location -buffer_name clkbuf_register_root -net_name clknet_register_root
  set register_root [get_pins -of_objects [get_nets -of_objects [lindex $tap_inputs 0]] -filter "direction==output"]
  set register_loads [list [get_pins [get_full_name [$register_root instance]]/A]]
  build_channel_trunk clkbuf_register_trunk $register_root $tap_inputs $spacing BUFx12_ASAP7_75t_$vt

  # The partitions' trunk, to a buffer beside each clock pin on its channel's centre line
  set near_inputs {}
  foreach name $partitions {
    set pin [get_pins $name/clk]
    set label clkbuf_block_[string map {/ _} $name]
    lassign [pin_centre $pin] px py
    lassign [channel_foot $lines [channel_of $lines $px $py] $px $py] foot
    make_instance ${label}_near BUFx8_ASAP7_75t_$vt
    set near [$block findInst ${label}_near]
    $near setLocation [expr {int([lindex $foot 0] * $dbu)}] [expr {int([lindex $foot 1] * $dbu)}]
    $near setPlacementStatus PLACED
    set pin_net [make_net ${label}_net]
    [sta::sta_to_db_net $pin_net] setSigType CLOCK
    connect_pin $pin_net ${label}_near/Y
    connect_pin $pin_net $pin
    connect_pin $port_net ${label}_near/A
    lappend near_inputs [get_pins ${label}_near/A]
    dict set latency $name [partition_latency [[[$block findInst $name] getMaster] getName]]
  }
  build_channel_trunk clkbuf_block_trunk [get_pins [get_full_name $port_buffer]/Y] $near_inputs $spacing BUFx12_ASAP7_75t_$vt
  estimate_parasitics -placement

  # Balance the taps, then delay their root until the latest partition is met
  balance_channel_taps BUFx4_ASAP7_75t_$vt
  set needed 0.0
  foreach name $partitions {
    set needed [expr {max($needed, [mid_arrival [get_pins $name/clk]] + [dict get $latency $name])}]
    puts [format "%s: clock pin at %.1f ps, insertion delay %.1f ps in its view" $name \
      [mid_arrival [get_pins $name/clk]] [dict get $latency $name]]
  }
  set mean [mean_clock_arrival clk slow]
  set added 0
  while {$added < 24 && $mean < $needed - 10.0} {
    set register_net [get_nets -of_objects [lindex $register_loads 0]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_$vt -net [get_full_name $register_net] -load_pins $register_loads \
      -location [delay_location $port_location $added] -buffer_name clkbuf_delay_$added -net_name clknet_delay_$added
    est::estimate_parasitic_net $register_net
    est::estimate_parasitic_net [get_nets -of_objects [lindex $register_loads 0]]
    set mean [mean_clock_arrival clk slow]
    incr added
  }
  puts [format "top registers delayed by %d buffers to a mean of %.1f ps, partitions need %.1f ps" $added $mean $needed]

  # Delay the earlier partitions
  foreach name $partitions {
    set pin [get_pins $name/clk]
    set label clkbuf_block_[string map {/ _} $name]
    lassign [[sta::sta_to_db_inst [get_cells ${label}_near]] getLocation] x y
    set added [delay_sink ${label}_delay $pin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      $mean [dict get $latency $name]]
    puts [format "%s: clock pin at %.1f ps with %d delay buffers, registers at %.1f ps against the top's %.1f ps" \
      $name [mid_arrival $pin] $added \
      [expr {[mid_arrival $pin] + [dict get $latency $name]}] $mean]
  }
}

# Balance the taps, the partitions and the rehung branches again after the wire splits
proc rebalance_top_branches {partitions srams clock_pins late} {
  global latency register_loads port_location
  set vt $::env(FLOP_VT_TAG)
  estimate_parasitics -placement
  balance_channel_taps BUFx4_ASAP7_75t_$vt
  set mean [mean_clock_arrival clk slow]
  set needed 0.0
  foreach name $partitions {
    set needed [expr {max($needed, [mid_arrival [get_pins $name/clk]] + [dict get $latency $name])}]
  }
  set added 0
  while {$added < 24 && $mean < $needed - 10.0} {
    set register_net [get_nets -of_objects [lindex $register_loads 0]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -net [get_full_name $register_net] -load_pins $register_loads \
      -location [delay_location $port_location [expr {$added + 24}]] -buffer_name clkbuf_later_$added \
      -net_name clknet_later_$added
    est::estimate_parasitic_net $register_net
    est::estimate_parasitic_net [get_nets -of_objects [lindex $register_loads 0]]
    set mean [mean_clock_arrival clk slow]
    incr added
  }
  puts [format "top registers delayed by %d more buffers to a mean of %.1f ps, partitions need %.1f ps" $added $mean $needed]
  foreach name $partitions {
    delay_branch clkbuf_block_[string map {/ _} $name] [get_pins $name/clk] [dict get $latency $name] $mean
  }
  foreach name $srams {
    delay_branch clkbuf_sram_[string map {/ _} $name] [lindex [get_pins [dict get $clock_pins $name]] 0] 0.0 $mean
  }
  set index 0
  dict for {leaf pins} $late {
    delay_branch clkbuf_port_$index [lindex $pins 0] 0.0 $mean
    incr index
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
}
