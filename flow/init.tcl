# Floorplan initialization
source flow/load.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(DRIVER_SDC)
read_sdc $::env(FUNC_SDC)

# Size the die
# The top is an L around the partitions' own outlines, with the notch for the CPU cluster's L2 at the northeast.
# The south row starts a port strip east of the west edge, where the points' port buffers stand.
if {[llength $::env(BLOCKS)] > 0} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set tile [$db findMaster search_tile]
  set transform [$db findMaster pose_transform]
  set tile_width [expr {[$tile getWidth] / double($dbu)}]
  set row [expr {max([$tile getHeight], [$transform getHeight]) / double($dbu)}]
  set channel $::env(CHANNEL_UM)
  set north_width [expr {2 * $tile_width + $channel}]
  set south_width [expr {$::env(PORT_STRIP_UM) + [$transform getWidth] / double($dbu) + 2 * $tile_width + 2 * $channel + $::env(HUB_WIDTH_UM)}]
  set height [expr {2 * $row + $channel}]
  set outline [list 0 0 $south_width 0 $south_width [expr {$row + $channel}] \
    $north_width [expr {$row + $channel}] $north_width $height 0 $height]
} else {
  set outline [list 0 0 $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}
set outline [lmap value $outline {format %.3f $value}]
puts "Die outline: $outline"

# Inset the core by eight rows, on the M4 pitch, so that the rails stay inside the die.
set margin 2.16
if {[llength $outline] == 4} {
  lassign $outline x0 y0 x1 y1
  set core [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
} else {
  set core [list]
  foreach {x y} $outline {
    lappend core [expr {$x == 0 ? $margin : $x - $margin}] [expr {$y == 0 ? $margin : $y - $margin}]
  }
}
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/2_1_init.odb
