# Port hold mend on the routed database (the tile, FINISH_FROM)
#
# Sign-off times each input from the register whose clock arrival is nearest the mean, which it picks
# on the extracted layout one corner at a time. The partitions' stages pick that register when they
# read the SDC, before any parasitics (flow/load.tcl), so on the tile's route-12 the hold mend read
# +5.7 ps at FF on scan_in[0] to fill_addr_q[10] where sign-off read -6.9 ps in both modes, and the
# mend's delay cell had been taken out again for setup. A delay cell needs new routing; a buffer swapped
# to a slower flavour of the same footprint does not. So this stage reads the hold mend's extraction,
# reads each mode's constraints again on it, and swaps the buffers of an input's path, from the port
# inward, to slower flavours (SL, then L, then R) while the path misses the port margin at FF and every
# path through the buffer keeps the setup reserve at SS. Placement and wires stay as they are.
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
set source_stage $::env(PORT_HOLD_FROM)
load_design $::env(BUILD_DIR)/$source_stage.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BUILD_DIR)/$source_stage.spef
read_spef -corner fast $::env(BUILD_DIR)/$source_stage.spef

# Margins (ps)
# The swaps change no wire, so the extraction read here stays exact and the setup reserve only keeps a
# slowed path clear of the block's worst setup. On route-12 a reserve of 20 ps kept the last swap on
# scan_in[0]'s path out at 16.0 ps of functional setup, with the block's worst at +6.2 ps.
set port_margin 10.0
set setup_reserve 10.0

# Read one mode's constraints over the other's, after the parasitics
proc read_mode {mode} {
  unset_case_analysis [all_inputs]
  read_sdc $::env(DRIVER_SDC)
  read_sdc $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
}

# The slower flavour of a cell, or nothing at the slowest
proc slower_master {cell} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set found [get_lib_cells -quiet */$stem$next]
  if {[llength $found] == 0} {
    return ""
  }
  return [get_full_name [lindex $found 0]]
}

# Buffers of a path from an input port, in order from the port
proc path_buffers {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

# Slow one buffer of a path that misses the port margin at FF, keeping the setup reserve of the mode
proc mend_mode {mode margin reserve} {
  set swaps {}
  for {set pass 1} {$pass <= 10} {incr pass} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] [path_buffers $path_end]]
    }
    set changed 0
    foreach end $ends {
      lassign $end pin slack cells
      set done 0
      foreach cell $cells {
        set slower [slower_master [get_cells $cell]]
        if {$slower eq ""} {
          continue
        }
        set old [get_full_name [get_lib_cells -of_objects [get_cells $cell]]]
        replace_cell [get_cells $cell] $slower
        set setup [get_property [get_pins $cell/Y] slack_max]
        if {$setup < $reserve} {
          replace_cell [get_cells $cell] $old
          continue
        }
        puts [format "port hold (%s): %s at %.1f ps, %s from %s to %s, %.1f ps of setup through it" \
          $mode $pin $slack $cell [file tail $old] [file tail $slower] $setup]
        lappend swaps [list $cell $old $slower]
        set done 1
        incr changed
        break
      }
      if {!$done} {
        puts [format "port hold (%s): %s at %.1f ps, no buffer on its path can slow down" $mode $pin $slack]
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

# Shift first, where setup is loose, then functional mode, which takes back any shift swap that costs
# its setup reserve before it mends its own misses.
read_mode shift
set swaps [mend_mode shift $port_margin $setup_reserve]
read_mode func
set kept {}
foreach swap $swaps {
  lassign $swap cell old slower
  set setup [get_property [get_pins $cell/Y] slack_max]
  if {$setup < $setup_reserve} {
    replace_cell [get_cells $cell] $old
    puts [format "port hold: %s back to %s, %.1f ps of functional setup through it" $cell [file tail $old] $setup]
  } else {
    lappend kept $swap
  }
}
set swaps [concat $kept [mend_mode func $port_margin $setup_reserve]]

# Report both modes
foreach mode {shift func} {
  read_mode $mode
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "port hold: %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 5 -endpoint_path_count 1] {
    puts [format "port hold: %s worst input hold %s %.1f ps" $mode [get_full_name [$path_end pin]] \
      [sta::time_sta_ui [$path_end slack]]]
  }
}
puts "port hold: [llength $swaps] flavour swaps"

# Save; wires and placement are unchanged, so the hold mend's extraction still holds
write_db $::env(BUILD_DIR)/5_6_ports.odb
file copy -force $::env(BUILD_DIR)/$source_stage.spef $::env(BUILD_DIR)/5_6_ports.spef
report_stage 5_6_ports
set summary [open $reports/5_6_ports_summary.rpt a]
puts $summary "port hold mend: [llength $swaps] flavour swaps"
foreach swap $swaps {
  lassign $swap cell old slower
  puts $summary "$cell  [file tail $old] -> [file tail $slower]"
}
close $summary
