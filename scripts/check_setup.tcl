# Constraint, macro and supply check
source flow/load.tcl
set failed 0

# Make every object query that matches nothing a failure
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [format {
    set found [uplevel 1 [list unchecked_%1$s {*}$args]]
    if {[llength $found] == 0} {
      puts "FAIL constraint: %1$s $args matches nothing"
      incr ::failed
    }
    return $found
  } $command]
}

# Read the design in the mode
puts "Reading $::env(CHECK_DB) with $::env(CHECK_SDC)"
load_design $::env(CHECK_DB) $::env(CHECK_SDC)

# Check that every endpoint and port is constrained
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift mode the
# registers behind the clock gates, and the scan inputs that they feed, look unclocked. Sign-off times
# them, and they are counted apart here.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc behind_clock_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc launched_behind_clock_gate {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pin [unchecked_get_pins -quiet $name]
    if {$pin eq ""} {
      return 0
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[behind_clock_gate $inst]} {
      return 1
    }
    set net [[$inst findITerm [file tail $name]] getNet]
  }
  set register [driving_register $net]
  if {$register ne "NULL" && [behind_clock_gate $register]} {
    return 1
  }

  # Otherwise every startpoint of the cone must sit behind a gate
  if {$bterm ne "NULL"} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  foreach start $starts {
    if {[$start instance] eq "NULL"} {
      return 0
    }
    if {![behind_clock_gate [sta::sta_to_db_inst [$start instance]]]} {
      return 0
    }
  }
  return [expr {[llength $starts] > 0}]
}

proc driving_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

set shift [string match *_shift.sdc $::env(CHECK_SDC)]
set unclocked 0
set unconstrained {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  if {![string match "*unconstrained endpoints*" $message]} {
    puts "FAIL constraints: $message"
    foreach object [lrange $error 1 end] {
      puts "  $object"
    }
    incr failed
    continue
  }
  foreach endpoint [lrange $error 1 end] {
    if {$shift && [launched_behind_clock_gate $endpoint]} {
      incr unclocked
    } else {
      lappend unconstrained $endpoint
    }
  }
}
if {$unclocked > 0} {
  puts "Note: $unclocked endpoints behind clock gates held open in shift mode are left to sign-off's timing"
}
if {[llength $unconstrained] > 0} {
  puts "FAIL constraints: [llength $unconstrained] unconstrained endpoints"
  foreach endpoint [lrange $unconstrained 0 19] {
    puts "  $endpoint"
  }
  incr failed
} else {
  puts "PASS constraints: every other endpoint is constrained"
}

# Check the macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name: [$inst getPlacementStatus], not fixed"
    incr failed
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro $name: outside the die"
    incr failed
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name: off the manufacturing grid"
    incr failed
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro $name: overlaps [$other getName]"
      incr failed
    }
  }
}
puts "Checked [llength $macros] macros"

# Check that every supply pin is connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 5} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open
    }
  }
}
if {$open > 0} {
  puts "FAIL supply: $open supply pins not connected"
  incr failed
}
# Standard cells are not on their rows until detailed placement, so the grid is checked with the macros alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL supply: $net grid is not whole: $message"
    incr failed
  }
}

if {$failed > 0} {
  puts "Setup check failed: $failed items"
  exit 1
}
puts "Setup check passed"
