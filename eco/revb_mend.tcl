# Revision B slew mend on the ECO's routed database
# The ECO (eco/revb.tcl) repairs slew on its estimates, and its routed nets can run longer: the tile's third
# try read no pin over 110 ps on its estimates and 14 after routing (up to 138.0 ps at SS), from two HB4
# delay cells of revision A's hold repair that drive 22 um of wire (5.3 fF) and a BUFx3 of placement in RVT
# that drives 22 query queue registers (18.5 fF). This stage mends them (flow/slew_mend.tcl), routes the
# nets it changed and writes revision B's final database.
source flow/load.tcl
source flow/report.tcl
source flow/slew_mend.tcl
source eco/revb_modes.tcl
source eco/revb_swaps.tcl
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Read the ECO's routed database and its extraction
read_db $::env(BUILD_DIR)/5_eco.odb
read_spef -corner slow $::env(BUILD_DIR)/5_eco.spef
read_spef -corner fast $::env(BUILD_DIR)/5_eco.spef
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source flow/routing_layers.tcl
# Nets that the mend changes are estimated from placement until they are routed (EST-0027 otherwise).
est::set_parasitics_src placement
read_mode func
report_mode func

# Nets that the ECO left without wires
# The ECO's incremental global route gives no guides to some nets of its own, and its detailed route
# then leaves them open: on the tile's route-12 the ECO's database had holdnet_revb_final_110751, from
# a delay cell of its final hold pass to reset_registered_n's scan input 0.2 um away, without wires,
# and the revb-5 sign-off read it as open. The mend routes such nets with the nets that it changes.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [pin_count $net] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "revision B mend: [llength $unrouted] nets without wires from the ECO: [join $unrouted {, }]"

# Mend target
# Revision B's SDC sets 110 ps on signal nets. The mend takes every net over 10 ps lower, because a net
# that it changes is routed again and can come out longer than its estimate, and sign-off extracts the
# layout itself.
set limit 110.0
set target [expr {$limit - 10.0}]
set before [cell_places]

# Swap flavours on the setup paths under revision A's figure plus 2 ps, in each mode
# The ECO repairs setup on placement estimates for the nets that it changes, and its routed nets can come
# out longer: the tile's ECO with the slew repaired to 5% under the limit read +8.2 ps on its estimates and
# -2.7 ps after routing, under revision A's +5.0 ps. A flavour swap keeps the cell's footprint and wires, so
# these swaps come before the incremental route starts, as the slew swaps below do.
set setup_swaps [swap_setup [expr {[revb_goal setup_slack_func_SS_ns] + 2.0}] 5.0 func]
read_mode shift
incr setup_swaps [swap_setup [expr {[revb_goal setup_slack_shift_SS_ns] + 2.0}] 5.0 shift]
read_mode func
report_mode func
set drivers [slew_drivers $target]

# Clear the fill, so that new and larger cells find free sites, and mend
remove_fillers
lassign [swap_slew_drivers $drivers $target] swapped swapped_cells
set swapped_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    lappend swapped_cells $inst
  }
}
check_swapped_wires $swapped_cells
global_route -start_incremental
# Delay cells that setup paths still cannot carry, in either mode
set taken_out [take_out_delay_cells [expr {[revb_goal setup_slack_func_SS_ns] + 2.0}] 5.0]
lassign [mend_slew_drivers $drivers $target] sized inserted left
lassign [route_mended_cells $before $reports/revb_mend_drc.rpt [lsort -unique [concat $taken_out $unrouted]]] placed routed violations
if {[llength $taken_out] > 0 && $routed == 0} {
  error "revision B mend: the nets of the delay cells taken out were not routed again"
}
check_swapped_wires $swapped_cells

# Fill the rows
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# Report both modes on extracted parasitics
read_extracted_parasitics $::env(BUILD_DIR)/6_final.spef
set edits "$setup_swaps setup flavour swaps; [llength $taken_out] delay cells taken out; slew mend $swapped flavour swaps, $sized size steps, $inserted buffers, $routed nets routed again, $violations violations"
if {[llength $left] > 0} {
  append edits "; left over the target on their estimates: [join $left {, }]"
}
report_revb revb $edits
