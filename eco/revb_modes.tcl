# Revision B: modes and reports, shared by the ECO (eco/revb.tcl) and its slew mend (eco/revb_mend.tcl)

# Read one mode's constraints over the other's
# Both modes' files set the same clocks, delays and limits, so each read replaces the last one's values.
# Case analysis is cleared first, because the top's shift file holds the reset pins, which the
# functional file leaves free.
proc read_mode {mode} {
  unset_case_analysis [all_inputs]
  read_sdc $::env(DRIVER_SDC)
  read_sdc $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  puts "constraints of mode $mode"
}

# Print the worst slack of the mode at both corners
proc report_mode {mode} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, hold %.1f ps (tns %.1f ps)" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts "$mode: [sta::max_slew_violation_count] pins over the slew limit"
}

# Report both modes on extracted parasitics, with a line on the stage's edits
# The constraints are read again after the parasitics, so that the port budgets count from this layout's registers.
proc report_revb {stage edits} {
  read_mode shift
  report_mode shift
  set shift_figures [list]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend shift_figures [format "shift  %-5s setup %9.1f ps  hold %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  read_mode func
  report_stage $stage
  set summary [open $::env(BUILD_DIR)/reports/${stage}_summary.rpt a]
  puts $summary [join $shift_figures "\n"]
  puts $summary $edits
  close $summary
}
