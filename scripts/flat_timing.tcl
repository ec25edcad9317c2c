# Flat timing across the levels

# Read the settings
foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_REPORTS FLAT_NETLISTS FLAT_SPEFS FLAT_SDCS FLAT_MACRO_LIBS SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL settings: $name is not set"
    exit 1
  }
}
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set spefs $::env(FLAT_SPEFS)
set margin 0.0
if {[info exists ::env(FLAT_SLACK_MARGIN)] && $::env(FLAT_SLACK_MARGIN) ne ""} {
  set margin $::env(FLAT_SLACK_MARGIN)
}
if {![string is double -strict $margin]} {
  puts "FAIL settings: FLAT_SLACK_MARGIN '$margin' is not a number"
  exit 1
}
switch -- $corner {
  slow {set cell_libs $::env(SLOW_LIBS)}
  fast {set cell_libs $::env(FAST_LIBS)}
  default {
    puts "FAIL settings: FLAT_CORNER '$corner' is neither slow nor fast"
    exit 1
  }
}
if {[llength $spefs] % 2} {
  puts "FAIL settings: FLAT_SPEFS must pair each module with its SPEF"
  exit 1
}
file mkdir $reports
set failures {}
set started [clock seconds]
puts "Flat timing of $top in $mode mode at the $corner corner"

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Check that every input file is there
foreach file [concat $cell_libs $::env(FLAT_MACRO_LIBS) $::env(FLAT_NETLISTS) [dict values $spefs] $::env(FLAT_SDCS)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    puts "FAIL input: $file is missing or empty"
    lappend failures "missing $file"
  }
}
if {[llength $failures] > 0} {
  puts "Flat timing failed in $mode mode at the $corner corner: [join $failures {, }]"
  exit 1
}

# Check that each module is defined once
# A module defined in two netlists is silently taken from the later one, so two levels must not share a name.
set defined {}
foreach netlist $::env(FLAT_NETLISTS) {
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
      dict lappend defined $module $netlist
    }
  }
  close $channel
}
dict for {module files} $defined {
  if {[llength $files] > 1} {
    puts "FAIL netlist: $module is defined in [join $files {, }]"
    lappend failures "$module defined twice"
  }
}
if {![dict exists $defined $top]} {
  puts "FAIL netlist: no netlist defines $top"
  exit 1
}

# Check that each SPEF was written for its module
# A SPEF read onto the wrong level can match many of its net names and warn about none.
dict for {module spef} $spefs {
  set channel [open $spef]
  set design ""
  for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $channel
  if {$design ne $module} {
    puts "FAIL parasitics: $spef is for design '$design', not $module"
    lappend failures "$spef not for $module"
  }
}

# Read the cell and SRAM views of the corner
# Each corner has a session of its own, as in sign-off, because with both loaded some fast-corner figures take slow-corner values.
suppress_msg 1111 1212
foreach lib [concat $cell_libs $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}
puts "Read [llength $cell_libs] cell and [llength $::env(FLAT_MACRO_LIBS)] SRAM views at [elapsed]"

# Read the netlists and link the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} {
    dict set partitions [get_full_name $inst] [get_property $inst ref_name]
  }
}
puts "Linked $top with [sta::network_leaf_instance_count] leaf cells at [elapsed]"
dict for {path module} $partitions {
  puts "  partition $path ($module)"
}
if {[dict size $partitions] == 0} {
  puts "FAIL link: $top holds no partition"
  lappend failures "no partition"
}

# Give the level of a pin or port
proc level_of {name} {
  foreach path [dict keys $::partitions] {
    if {[string first $path/ $name] == 0} {
      return $path
    }
  }
  return $::top
}

# Check that no connected cell lacks a timing view
# Fillers and taps have neither a view nor a pin, and stay harmless black boxes.
set black_boxes {}
foreach inst [sta::network_leaf_instances] {
  if {[[$inst cell] liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $black_boxes] > 0} {
  puts "FAIL link: [llength $black_boxes] connected cells have no timing view"
  foreach name [lrange $black_boxes 0 9] {
    puts "  $name"
  }
  lappend failures "[llength $black_boxes] cells without a view"
}

# Match the SPEFs with the levels
if {![dict exists $spefs $top]} {
  puts "FAIL parasitics: no SPEF given for $top"
  lappend failures "no SPEF for $top"
}
set instantiated [lsort -unique [dict values $partitions]]
foreach module $instantiated {
  if {![dict exists $spefs $module]} {
    puts "FAIL parasitics: no SPEF given for $module"
    lappend failures "no SPEF for $module"
  }
}
foreach module [dict keys $spefs] {
  if {$module ne $top && $module ni $instantiated} {
    puts "FAIL parasitics: $top holds no instance of $module, whose SPEF was given"
    lappend failures "$module not instantiated"
  }
}
if {[llength $failures] > 0} {
  puts "Flat timing failed in $mode mode at the $corner corner: [join $failures {, }]"
  exit 1
}

# Give what a command prints, and raise its errors
# The tool's with_output_to_variable turns an error into a return value, which would pass unseen.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    puts $text
    return -options $options $result
  }
  return $text
}

# Read the parasitics of every level
# The reader only warns about a net or pin that it can't find, so any message it prints is a failure.
proc read_level_spef {spef args} {
  set text [capture [list read_spef {*}$args $spef]]
  set lines [lsearch -all -inline -not [split $text \n] ""]
  if {[llength $lines] > 0} {
    puts "FAIL parasitics: [llength $lines] messages reading $spef $args"
    foreach line [lrange $lines 0 9] {
      puts "  $line"
    }
    lappend ::failures "messages reading $spef"
  }
}
read_level_spef [dict get $spefs $top]
dict for {path module} $partitions {
  read_level_spef [dict get $spefs $module] -path $path
}
puts "Read the parasitics of $top and [dict size $partitions] partitions at [elapsed]"

# Check that every loaded net is annotated
# Drivers without loads, such as the tree's dummy loads and unused SRAM outputs, have no net to extract.
set text [capture {report_parasitic_annotation -report_unannotated}]
set missing {}
set floating 0
set counts {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend missing "$name (partly)"
    continue
  }
  set pin [sta::find_pin $name]
  if {$section ne "unannotated" || $pin eq "NULL"} {
    lappend missing "$name (unread line)"
    continue
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads > 0} {
    lappend missing $name
  } else {
    incr floating
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
  puts "FAIL parasitics: the annotation report could not be read"
  lappend failures "annotation report unread"
} elseif {[llength $missing] > 0} {
  puts "FAIL parasitics: [llength $missing] loaded nets without parasitics"
  foreach name [lrange $missing 0 9] {
    puts "  $name"
  }
  lappend failures "[llength $missing] unannotated nets"
} else {
  puts "PASS parasitics: every loaded net annotated ($floating drivers without loads)"
}

# Hide the partitions' registers while the top's constraints are read
# The top's port budgets count from the register nearest the mean clock arrival, and in the top's own run
# the partitions are macros. Every cell on a partition's input nets is disabled meanwhile, so no clock
# reaches the partitions' registers and the budgets count from the same top register.
set entry_cells {}
dict for {path module} $partitions {
  foreach pin [get_pins $path/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
      if {[get_property $load direction] eq "input" && [level_of [get_full_name $load]] eq $path} {
        dict set entry_cells [get_full_name [get_cells -of_objects $load]] 1
      }
    }
  }
}
set entry_cells [get_cells [dict keys $entry_cells]]
if {[llength $entry_cells] > 0} {
  set_disable_timing $entry_cells
}

# Read the top's constraints on the built trees
foreach sdc $::env(FLAT_SDCS) {
  foreach module $instantiated {
    if {[string match ${module}_* [file tail $sdc]]} {
      puts "FAIL constraints: $sdc looks like the constraints of partition $module"
      lappend failures "partition constraints read"
    }
  }
}
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDCS) {
  read_sdc $sdc
}
set means {}
foreach clock [all_clocks] {
  if {![catch {mean_clock_arrival [get_name $clock]} mean]} {
    dict set means [get_name $clock] $mean
  }
}
if {[llength $entry_cells] > 0} {
  unset_disable_timing $entry_cells
}

# Propagate the clocks again
# Enabling the cells leaves the clock network found without them, and the partitions' registers unclocked, until the clocks are set again.
set_propagated_clock [all_clocks]
puts "Read the $mode constraints, with [llength $entry_cells] partition entry cells disabled meanwhile, at [elapsed]"

# Derate the partitions' SRAMs
# Only a partition's own constraints derate its SRAMs, so each SRAM view read here gets the 10% of a typical-only view.
foreach lib $::env(FLAT_MACRO_LIBS) {
  set cells [get_lib_cells -quiet */[file rootname [file tail $lib]]]
  if {[llength $cells] == 0} {
    puts "FAIL constraints: $lib holds no cell named [file rootname [file tail $lib]]"
    lappend failures "SRAM view unnamed"
    continue
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# Check that the port constraints are the top's own
# Write the constraints as read, then hold each port command to top ports and top reference pins.
write_sdc -no_timestamp $reports/constraints.sdc
set channel [open $reports/constraints.sdc]
set commands [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
set port_commands 0
set references {}
foreach command $commands {
  if {![regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_input_transition|set_port_fanout_number|set_fanout_load)\s} $command -> verb]} {
    continue
  }
  incr port_commands
  set reference ""
  regexp {\-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $command -> reference
  if {$reference ne ""} {
    dict set references $reference 1
  } elseif {[string match "*-reference_pin*" $command]} {
    puts "FAIL constraints: unread reference pin in: $command"
    lappend failures "unread reference pin"
  }
  set objects [regsub {\-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command ""]
  if {[regexp {\[get_(pins|cells|nets)\s+(\{[^\}]*\}|\S+)} $objects -> kind names]} {
    puts "FAIL constraints: $verb on $kind $names, not on a top port"
    lappend failures "$verb on $kind"
  }
}
if {$port_commands == 0} {
  puts "FAIL constraints: the constraints as read hold no port command"
  lappend failures "no port constraints"
}
# Sign-off leaves the SRAMs out of the mean clock arrival, and so must the reference pin be.
set macro_cells [lmap lib $::env(FLAT_MACRO_LIBS) {file rootname [file tail $lib]}]
foreach pin [dict keys $references] {
  set level [level_of $pin]
  set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  if {$level ne $top} {
    puts "FAIL constraints: port budgets count from $pin inside $level"
    lappend failures "reference pin in $level"
  } elseif {$cell in $macro_cells} {
    puts "FAIL constraints: port budgets count from $pin of the SRAM $cell"
    lappend failures "reference pin on an SRAM"
  } else {
    puts "PASS constraints: port budgets count from $pin at the top"
  }
}

# Check that every endpoint is constrained
set problems 0
set unconstrained [open $reports/unconstrained.rpt w]
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  puts $unconstrained $message
  foreach object $objects {
    puts $unconstrained "  $object"
  }
  puts "FAIL constraints: $message"
  foreach object [lrange $objects 0 9] {
    puts "  $object"
  }
  lappend failures $message
  incr problems
}
close $unconstrained
if {$problems == 0} {
  puts "PASS constraints: every endpoint is constrained, every register clocked"
}

# Measure slack
set summary [open $reports/summary.rpt w]
puts $summary "Flat timing of $top in $mode mode at the $corner corner, least slack accepted [format %.1f $margin] ps"
puts $summary ""
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "FAIL slack: no $check path is timed"
    lappend failures "no $check paths"
    continue
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set line [format "%-5s %-4s wns %9.1f ps  tns %11.1f ps" $check $corner $worst $total]
  puts $summary $line
  if {$worst < $margin} {
    puts "FAIL slack: $line"
    lappend failures "$check [format %.1f $worst] ps"
  } else {
    puts "PASS slack: $line"
  }
}
puts "Timed the $corner corner at [elapsed]"

# Write the worst paths of each check
puts $summary ""
puts $summary "Worst paths, with the levels of their ends"
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$check.rpt
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $summary [format "%-5s %9.1f ps  %s (%s) -> %s (%s)" $check [get_property $end slack] \
      $from [level_of $from] $to [level_of $to]]
  }
}

# Write the worst paths through each partition's pins
puts $summary ""
puts $summary "Worst slack through each partition's pins"
file delete $reports/boundary.rpt
dict for {path module} $partitions {
  set pins [get_pins $path/*]
  set figures {}
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend figures [format "%s none" $check]
      continue
    }
    lappend figures [format "%s %7.1f ps" $check [get_property [lindex $ends 0] slack]]
    report_checks -through $pins -path_delay $side -group_path_count 3 -digits 1 >> $reports/boundary.rpt
  }
  puts $summary [format "%-12s %s" $path [join $figures "  "]]
}

# Note where the port budgets count from
puts $summary ""
puts $summary "Port budgets count from"
foreach pin [dict keys $references] {
  puts $summary "  $pin ([level_of $pin])"
}
dict for {clock mean} $means {
  puts $summary [format "  %s mean arrival at the top's registers %.1f ps" $clock $mean]
}
close $summary
puts [exec cat $reports/summary.rpt]
puts "Finished at [elapsed]"

if {[llength $failures] > 0} {
  puts "Flat timing failed in $mode mode at the $corner corner: [join $failures {, }]"
  exit 1
}
puts "Flat timing passed in $mode mode at the $corner corner"
