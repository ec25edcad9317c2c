# Timing ECO on the routed database
source flow/load.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_route.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
set vt $::env(FLOP_VT_TAG)
set_propagated_clock [all_clocks]
source flow/routing_layers.tcl

# Read the routed parasitics at both corners
read_spef -corner slow $::env(BUILD_DIR)/5_route.spef
read_spef -corner fast $::env(BUILD_DIR)/5_route.spef

# Note each cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the routed parasitics
# Nets that the edits change are estimated from placement until the router has drawn them.
# A buffer in front of a single load is legalized on insertion, which needs the legalizer's rows.
set_placement_padding -global -left 0 -right 0
detailed_placement
global_route -start_incremental

# Split the clock wires over the limit
# Routed detours leave a few clock wires over 80 ps; a buffer halfway between the driver and the
# slow loads' centre splits each one.
set clock_limit 70.0
set slow [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $clock_limit} {
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set split 0
dict for {name pins} $slow {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
  set load_x 0.0
  set load_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
  puts "splitting clock net $name for [llength $pins] loads at $location"
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -net $name -load_pins $pins -location $location \
    -buffer_name clkbuf_eco_$split -net_name clknet_eco_$split
  incr split
}
puts "clock wires split: $split"

# Repair slew, setup and hold
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
global_connect

# Legalize the new and resized cells alone
# Unchanged cells are locked, so that their routing stays valid.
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
puts "cells added or resized by the ECO: [llength $changed]"
# Keep a site free beside each new cell, as the earlier stages do: the tile's first ECO packed a hold
# buffer against a query queue flop, and the router found no access to the flop's D pin (DRT-1231).
if {[llength $changed] > 0} {
  set_placement_padding -global -left 1 -right 1
  if {[catch {detailed_placement} message]} {
    puts "Legalizing without padding: $message"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Remove the wiring of every net at a changed cell, and route those nets again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set changed_count [dict size $nets]

# Take the neighbours' nets as well
# Every pin of a net routed again needs an access point, and the wires of the cells beside it, left in
# place, can cover them all: the tile's ECO stopped three times (DRT-1231) on the D pin of a flop that
# is a load of a net that slew repair split, with no new cell near it. So the nets of the cells beside
# every cell on those nets are routed again too.
set margin [expr {1 * $dbu}]
set anchors [dict create]
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set anchors [$inst getName] $inst
    }
  }
}

# Find the cells beside them through buckets of 5 um
set bucket [expr {5 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
foreach anchor [dict values $anchors] {
  set box [$anchor getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $buckets "$i,$j"]} {
        continue
      }
      foreach inst [dict get $buckets "$i,$j"] {
        set other [$inst getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
}
puts "nets to route again: $changed_count at changed cells, [dict size $nets] with their neighbours"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route them
# The router can stop on DRT-1231, a pin without an access point on a net whose wires were kept. Its
# message reaches Tcl as the bare code, so the router's output is captured, and the nets of the pins it
# names lose their wires before the next attempt.
proc route_eco {} {
  detailed_route -output_drc $::env(BUILD_DIR)/reports/5_2_eco_drc.rpt -verbose 1
}
if {[dict size $nets] > 0} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    puts "detailed route, attempt $attempt"
    set route_log ""
    if {![catch {tee -variable route_log route_eco} message]} {
      break
    }
    set pins [lsort -unique [regexp -all -inline -- {Pin \S+ does not have access point} $route_log]]
    if {$attempt == 4 || [llength $pins] == 0} {
      error "detailed route failed: $message"
    }

    # Take the named pins' nets
    foreach line $pins {
      set pin_name [lindex [split $line " "] 1]
      set split_at [string last "/" $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route failed on $pin_name, a pin that the database does not hold"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route failed on $pin_name, a pin without a net"
      }
      set net [$iterm getNet]
      puts "routing again with net [$net getName] of pin $pin_name"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set violations [drt::detailed_route_num_drvs]
} else {
  close [open $reports/5_2_eco_drc.rpt w]
  set violations 0
}
puts "ECO: $violations violations"

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/5_2_eco.odb

# Report on extracted parasitics
read_extracted_parasitics $::env(BUILD_DIR)/5_2_eco.spef
report_stage 5_2_eco
set summary [open $reports/5_2_eco_summary.rpt a]
puts $summary "ECO cells $split clock buffers, [llength $changed] added or resized, [dict size $nets] nets routed again, $violations violations"
close $summary
