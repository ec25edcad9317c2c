# Stage reports

# Write a stage's timing, clock, slew and area figures
proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.rpt w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Slack by corner
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $summary [format "%-6s %-5s wns %9.1f ps  tns %11.1f ps" $check $corner $worst $total]
    }
  }

  # Clock skew and latency
  file delete $reports/${stage}_clock.rpt
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_skew -hold -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_latency -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
  }

  # Worst slew on clock and data pins
  # A pin's slew property is the worst over the corners, which is the slow one.
  set clock_slew 0.0
  set data_slew 0.0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {[sta::is_clock $pin]} {
      set clock_slew [expr {max($clock_slew, $slew)}]
    } else {
      set data_slew [expr {max($data_slew, $slew)}]
    }
  }
  puts $summary [format "slew   worst clock %6.1f ps  data %6.1f ps" $clock_slew $data_slew]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/${stage}_electrical.rpt
  puts $summary "max slew violations at the slow corner: [sta::max_slew_violation_count]"

  # Cell area, hold buffers and utilization
  set cell_area 0
  set macro_area 0
  set hold_count 0
  set hold_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      # Same rule as check_targets: repair names its buffers hold<N>, inside a module too,
      # and the HB delay cells serve only hold repair.
      if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]+xp67_ASAP7_75t_} [$master getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts $summary [format "cell area %.1f um2, utilization %.1f%% of %.1f um2 free core" \
    $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$core_area - $macro_area}]]
  puts $summary [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]

  # Worst paths
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt

  close $summary
  puts "Figures after $stage"
  puts [exec cat $reports/${stage}_summary.rpt]
}

# Extract parasitics and read them at both corners
# Read at each corner by name, because one plain read left the fast corner's hold a few ps off.
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
