# Clock tree and timing repair
source flow/load.tcl
source flow/report.tcl
load_design $::env(BUILD_DIR)/3_place.odb $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each constant input a tie cell of its own
# One tie cell drove 631 multiplier inputs across the transform, with 2.9 ns of slew.
foreach tie [list $::env(TIE_LOW_CELL) $::env(TIE_HIGH_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# Buffer the scan enable
# Both modes hold scan_enable and test_mode by case analysis, so repair_design sees no slew on their nets
# and leaves the stitched enable driving every scan flop. Lift the cases for this repair only.
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]
puts "scan_enable drives [llength [[[$block findBTerm scan_enable] getNet] getITerms]] pins after buffering"

# Note the registers clocked straight from the clock port
set clock_net [[$block findBTerm clk] getNet]
set free_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_flops [$iterm getInst]
  }
}

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the registers,
# so the SRAMs are hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
    disconnect_pin [[[$inst findITerm clk] getNet] getName] [get_pins [$inst getName]/clk]
  }
}

# Build the tree
set vt $::env(FLOP_VT_TAG)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -sink_clustering_enable -repair_clock_nets

# Buffer the clock port
# The port's driver otherwise drives the long wire to the root buffer, which broke the clock slew limit.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max([$clock_pin_box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
set port_y [expr {min(max([$clock_pin_box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -net clk -location [list $port_x $port_y] \
  -buffer_name clkbuf_port -net_name clknet_port
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move clock sinks onto a buffer of their own
# The buffer starts on the net two levels above the branch's leaf and climbs the branch until
# the sinks arrive no later than the target at the slow corner, then keeps the nearer of the last two levels.
# It stops below a net whose wire to the buffer gives more than 60 ps of slew, since the trunk nets
# lie far from most sinks.
# Only the nets that change are estimated again, because a full estimate takes half a minute.
proc hang_on_tree {name sinks branch_pin location target} {
  set branch {}
  set pin $branch_pin
  while {$pin ne "NULL"} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      break
    }
    lappend branch $net
    set pin [sta::find_pin [get_full_name [$driver instance]]/A]
  }

  # Leave sinks behind a clock gate where they are
  set root [get_pins -of_objects [lindex $branch end] -filter "direction==output"]
  if {![string match BUF* [get_property [$root instance] ref_name]]} {
    puts "$name: [llength $sinks] sinks behind a clock gate, left in place"
    return
  }

  make_instance $name BUFx8_ASAP7_75t_$::env(FLOP_VT_TAG)
  set buffer [[ord::get_db_block] findInst $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set sink_net [make_net ${name}_net]
  connect_pin $sink_net $name/Y
  foreach sink $sinks {
    set old [get_nets -quiet -of_objects $sink]
    if {[llength $old] > 0 && $old ne "NULL"} {
      disconnect_pin $old $sink
      est::estimate_parasitic_net $old
    }
    connect_pin $sink_net $sink
  }
  est::estimate_parasitic_net $sink_net

  set first [expr {min(1, [llength $branch] - 1)}]
  set level $first
  set later inf
  while {1} {
    connect_pin [lindex $branch $level] $name/A
    est::estimate_parasitic_net [lindex $branch $level]
    set arrival [get_property [lindex $sinks 0] arrival_max_rise]
    set too_far [expr {[get_property [get_pins $name/A] slew_max] > 60.0}]
    if {$arrival <= $target || $too_far || $level == [llength $branch] - 1} {
      break
    }
    disconnect_pin [lindex $branch $level] $name/A
    est::estimate_parasitic_net [lindex $branch $level]
    set later $arrival
    incr level
  }

  # Step back where the level below was nearer, or where this one's wire is too long for the clock slew limit
  if {$level > $first && ($later - $target < $target - $arrival || $too_far)} {
    disconnect_pin [lindex $branch $level] $name/A
    est::estimate_parasitic_net [lindex $branch $level]
    incr level -1
    connect_pin [lindex $branch $level] $name/A
    est::estimate_parasitic_net [lindex $branch $level]
    set arrival $later
  }
  puts [format "%s: %d sinks at %.1f ps, target %.1f ps, fed from %s" \
    $name [llength $sinks] $arrival $target [get_full_name [lindex $branch $level]]]
}

# Hang each SRAM on the register tree beside its nearest free flop
set mean [mean_clock_arrival clk slow]
foreach name $srams {
  set pin_box [[[$block findInst $name] findITerm clk] getBBox]
  set nearest ""
  set distance inf
  foreach flop $free_flops {
    lassign [$flop getLocation] x y
    set d [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$d < $distance} {
      set distance $d
      set nearest $flop
    }
  }
  hang_on_tree clkbuf_sram_[string map {/ _} $name] [get_pins $name/clk] \
    [sta::find_pin [$nearest getName]/CLK] [$nearest getLocation] $mean
}

# Bring late port registers to the mean arrival
# Port budgets count from the mean, so a late port register needs hold buffers on its input
# that the slow corner's setup can't afford.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_enable test_mode}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_registers [[$path_end pin] instance]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_registers [[lindex [[$path_end path] pins] end] instance]
}
set late {}
foreach register [lsort -unique $port_registers] {
  if {![string match SDFH* [get_property $register ref_name]]} {
    continue
  }
  set clock_pin [sta::find_pin [get_full_name $register]/CLK]
  if {[get_property $clock_pin arrival_max_rise] > $mean + 10.0} {
    dict lappend late [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
}
set group 0
dict for {leaf pins} $late {
  set location [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getLocation]
  hang_on_tree clkbuf_port_$group $pins [lindex $pins 0] $location $mean
  incr group
}
global_connect

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_stage 4_cts_before_repair

# Repair slew, setup and hold
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 8
global_connect

# Legalize
# Retry without the cell padding where the hold buffers crowd a region too densely for it.
if {[catch {detailed_placement} message]} {
  puts "Legalizing without padding: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
write_db $::env(BUILD_DIR)/4_cts.odb
