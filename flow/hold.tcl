# Hold mending

# A path timed from a reference pin begins at that register's clock pin, so the port is found among
# the path's pins: a top-level pin other than a clock's source.
proc path_from_port {path_end} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0 && $name ni $sources} {
      return 1
    }
  }
  return 0
}

# Mend the hold misses that repair_timing leaves
# On the tile's route-3, repair_timing -hold stopped on RSZ-0064 without a cell and left all 92 endpoints
# behind query_data. A delay cell goes straight in front of each such data pin, as long as setup keeps its
# reserve. Paths from an input port get a margin of their own (port_margin, ps), because sign-off launches
# them from the register nearest the mean that it picks itself, and on route-3 its pick arrived 19.6 ps
# earlier at SS than the flow's (u_stack_unit/stage6_second_node against fill_data_q[13]).
proc mend_hold {margin port_margin tag {setup_reserve 20.0}} {
  set block [ord::get_db_block]
  set cells {}
  foreach size {1 2 3 4} {
    lappend cells [get_full_name [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_$::env(FLOP_VT_TAG)] 0]]
  }
  set worst [expr {max($margin, $port_margin)}]
  set count 0
  set left 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set added 0
    set left 0
    # Read every path before the first edit, which invalidates them
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $worst] {
      lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] [path_from_port $path_end]]
    }
    foreach end $ends {
      lassign $end name slack from_port
      set pin [sta::find_pin $name]
      set target [expr {$from_port ? $port_margin : $margin}]
      if {$slack >= $target} {
        continue
      }
      # Only a register's data pin takes a delay cell in front of it
      if {[string first / $name] < 0 || $pin eq "NULL"} {
        incr left
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_reserve} {
        incr left
        continue
      }
      set net [get_nets -of_objects $pin]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell [lindex $cells end] -net [get_full_name $net] -load_pins [list $pin] \
        -location $location -buffer_name holdcell_${tag}_$count -net_name holdnet_${tag}_$count
      est::estimate_parasitic_net $net
      est::estimate_parasitic_net [get_nets -of_objects $pin]
      # insert_buffer adds a number to the name it is given
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set name [get_full_name [$driver instance]]

      # Step down to a shorter delay cell while setup misses the reserve
      # A delay cell is about 2.3 times slower at SS than at FF, and setup is read at SS.
      set size [expr {[llength $cells] - 1}]
      while {[get_property $pin slack_max] < $setup_reserve && $size > 0} {
        incr size -1
        replace_cell [get_cells $name] [lindex $cells $size]
      }
      if {[get_property $pin slack_max] < $setup_reserve} {
        remove_buffers $name
        puts [format "hold: %s at %.1f ps left, with %.1f ps of setup slack" $name $slack $setup]
        incr left
        continue
      }
      incr count
      incr added
    }
    puts "hold pass $pass: $added delay cells added, $left endpoints left under margin"
    if {$added == 0} {
      break
    }
  }
  puts "hold: $count delay cells added ($tag), $left endpoints left"
  return $count
}
