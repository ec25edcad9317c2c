# Clock tree slew check
source flow/load.tcl
set database $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set spef $::env(CHECK_SPEF)
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set estimate [expr {[info exists ::env(CHECK_ESTIMATE_PARASITICS)] && $::env(CHECK_ESTIMATE_PARASITICS) eq "1"}]
if {![regexp {_([a-z]+)\.sdc$} $sdc -> mode]} {
  puts "FAIL clock slew: no mode in the constraint file name $sdc"
  exit 1
}

# Clock net slew limit of the specification, in ps
# It is set here and not read from the SDC, so that a looser SDC cannot loosen the check.
set limit 80.0
set failed 0

# Read the layout in the mode, with ports timed from the built tree
puts "Reading $database in mode $mode ($sdc)"
set ::clock_tree_built 1
set_cmd_units -time ps
load_design $database $sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics at both corners
# Placement estimates are for development on a database that has no extraction yet, and never pass.
if {$estimate} {
  puts "DEVELOPMENT RUN: parasitics estimated from placement, which no sign-off run may use"
  estimate_parasitics -placement
} elseif {$spef eq "" || ![file readable $spef]} {
  puts "FAIL clock slew: no extracted parasitics at '$spef'"
  exit 1
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "Read $spef at the slow and fast corners"
}

# Walk the clock network from each clock's source
# Buffers, inverters and other combinational cells pass the clock on, and so does an ICG from CLK to GCLK.
# Register and latch clock pins, macros and partitions end the walk, and every pin on a tree net is read.
set tree_pins {}
set tree_nets {}
set drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend drivers $source
  }
}
set seen [dict create]
while {[llength $drivers] > 0} {
  set driver [lindex $drivers end]
  set drivers [lrange $drivers 0 end-1]
  if {[$driver is_top_level_port]} {
    set net [[$driver term] net]
  } else {
    set net [$driver net]
  }
  if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  lappend tree_nets $net
  set pins [get_pins -quiet -of_objects $net]
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins [sta::get_port_pin_error port $port]
  }
  foreach pin $pins {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set combinational [expr {[$master findMTerm CLK] eq "NULL"}]
    set gate [expr {[string match ICG* [$master getName]] && [get_property $pin lib_pin_name] eq "CLK"}]
    if {$combinational || $gate} {
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        lappend drivers $output
        lappend tree_pins $output
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]
puts "Walked [llength $tree_nets] clock nets with [llength $tree_pins] pins"

# Check that the walk reached every register
set missed 0
foreach pin [all_registers -clock_pins] {
  if {[lsearch -sorted -exact $tree_pins $pin] < 0} {
    if {$missed < 5} {
      puts "  register clock pin [get_full_name $pin] is not on the walked tree"
    }
    incr missed
  }
}
if {$missed > 0} {
  puts "FAIL clock slew: the walk from the clock sources missed $missed register clock pins"
  incr failed
}

# Check that every tree net carries extracted parasitics
# A net that the SPEF lacks would be timed as a bare pin, with a slew far below the wire's.
if {!$estimate} {
  set bare 0
  foreach net $tree_nets {
    set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend driver_pins [sta::get_port_pin_error port $port]
    }
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach driver $driver_pins {
        if {![sta::parasitics_annotated $driver $scene]} {
          if {$bare < 5} {
            puts "  clock net [get_full_name $net] has no parasitics at the $corner corner"
          }
          incr bare
        }
      }
    }
  }
  if {$bare > 0} {
    puts "FAIL clock slew: $bare clock net drivers have no extracted parasitics, counted once per corner"
    incr failed
  }
}

# Read the worst slew at every tree pin in each corner
set over {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set count 0
  set unread 0
  set worst 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    set pin_worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
        if {![string is double -strict $slew]} {
          incr unread
          continue
        }
        set pin_worst [expr {max($pin_worst, $slew)}]
      }
    }

    # A driven tree pin has some slew, so zero means the timer computed none there
    if {$pin_worst == 0.0} {
      incr unread
    }
    if {$pin_worst > $worst} {
      set worst $pin_worst
      set worst_pin [get_full_name $pin]
    }
    if {$pin_worst > $limit} {
      lappend over [list $pin_worst $corner [get_full_name $pin]]
    }
    incr count
  }
  puts [format "mode %s corner %s: %d clock tree pins read, worst slew %.1f ps at %s" $mode $corner $count $worst $worst_pin]
  if {$count == 0 || $unread > 0} {
    puts "FAIL clock slew: $count pins read and $unread slews unreadable in mode $mode at the $corner corner"
    incr failed
  }
}

# List the pins over the limit, the worst 20 here and all of them in the report
set over [lsort -real -decreasing -index 0 $over]
if {$report ne ""} {
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "# clock tree pins over [format %.1f $limit] ps in mode $mode: slew (ps), corner, pin"
  foreach item $over {
    puts $stream [format "%.1f %s %s" {*}$item]
  }
  close $stream
}
foreach item [lrange $over 0 19] {
  puts [format "  %6.1f ps  %-4s  %s" {*}$item]
}
if {[llength $over] > 20} {
  puts "  and [expr {[llength $over] - 20}] more[expr {$report ne "" ? " in $report" : ""}]"
}
if {[llength $over] > 0} {
  puts "FAIL clock slew: [llength $over] pins over [format %.1f $limit] ps in mode $mode, counted once per corner"
  incr failed
} else {
  puts "Every clock tree pin is within [format %.1f $limit] ps in mode $mode at both corners"
}
if {$estimate} {
  puts "FAIL clock slew: a development run on estimated parasitics is no measurement"
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "PASS clock slew in mode $mode"
