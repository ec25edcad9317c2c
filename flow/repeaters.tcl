# Repeater sizing

# Longest wire between repeaters (um)
# On M4 (20.3 ohm/um, 0.19 fF/um in the platform's wire estimates) a BUFx4f driving 80 um into one
# register comes to an estimated 75 ps of slew at SS, which leaves room under the 150 ps limit for a route
# that runs half as long again round a macro or along a channel (specification, Sizes and margins).
set ::repeater_spacing_um 80

# Note the cell names before a repair
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Size up the buffers that a repair added until each drives its net within the limit (ps)
# repair_design buffers a long wire with the smallest buffer that meets the slew limit on the estimate
# it has, and the top's route-3 ECO left three BUFx2 driving 18 to 23 fF of channel wire at up to 148 ps
# of slew, on the result merge's worst path. A repeater is sized for its load instead, so that the
# routed wire, which can run longer than the estimate, keeps its slew.
proc size_repeaters {before limit} {
  set sizes {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f}
  set resized 0
  set added 0
  set later {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      continue
    }
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    incr added
    set output [sta::find_pin $name/Y]
    if {$output eq "NULL" || [sta::is_clock $output]} {
      continue
    }

    # Estimate both nets from placement
    # On a routed database the split net keeps the whole old wire's parasitics and the new net has none
    # (EST-0027), so the ECO read every repeater it added as driving no wire at all.
    est::estimate_parasitic_net [get_nets -of_objects $output]
    est::estimate_parasitic_net [get_nets -of_objects [sta::find_pin $name/A]]
    if {[info exists ::refresh_estimates] && $::refresh_estimates} {
      lappend later [list $name $size $vt]
      continue
    }
    set index [lsearch $sizes $size]
    while {$index >= 0 && $index < [llength $sizes] - 1 && [net_slew $output] > $limit} {
      incr index
      replace_cell $name [lindex $sizes $index]_ASAP7_75t_$vt
      incr resized
    }
  }

  # Size the repeaters on their new estimates
  # The timer keeps the delays it has until they are invalidated, and a cell that the legalizer moved
  # invalidates none, so the estimates are timed only once every net is estimated.
  if {[llength $later] > 0} {
    sta::delays_invalid
  }
  foreach repeater $later {
    lassign $repeater name size vt
    set output [sta::find_pin $name/Y]
    set index [lsearch $sizes $size]
    while {$index >= 0 && $index < [llength $sizes] - 1 && [net_slew $output] > $limit} {
      incr index
      replace_cell $name [lindex $sizes $index]_ASAP7_75t_$vt
      incr resized
    }
  }
  puts "repeaters: $resized steps up over $added new buffers, to $limit ps"
  return $resized
}

# The worst slew on a driver's net, at the driver and its loads
proc net_slew {driver} {
  set worst [get_property $driver slew_max]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}
