# Taps and power grid
read_db $::env(BUILD_DIR)/2_3_scan.odb
set halo $::env(MACRO_HALO)

# Insert taps
# Rows stop a halo short of each macro, which keeps standard cells off the macro's pins.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the standard-cell grid
if {$::env(TOP_LAYER) eq "M5"} {
  define_pdn_grid -name core -pins M5
} else {
  define_pdn_grid -name core -pins M7
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Add the top's straps over the whole outline
# The drop analysis puts each partition's current into the middle of its M5 pins, so the M6 pairs are
# offset to centre 0.54 um from the mid-height of both partition rows (y 66.96 and 211.68). The SoC
# feeds every M7 strap (Pungwe-NNE integration notes, Power).
if {$::env(TOP_LAYER) eq "M7"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.668
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid core -layers {M5 M6}

  # Space the V6 cuts wider than pdngen's default, which breaks the cut spacing rule.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# Reach the SRAMs' M4 rails
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo "$halo $halo $halo $halo"
add_pdn_connect -grid sram -layers {M4 M5}

# Strap the likelihood table's RAM on M5
# Its 8 mA enter on M4 rails 8.36 um long, and with only the two core straps across them, the rails
# and their vias dropped 5.4 mV.
if {$::env(TOP_LAYER) eq "M7"} {
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Join the partitions' M5 pins from the top's M6 straps
if {[llength $::env(BLOCKS)] > 0} {
  define_pdn_grid -name partition -macro -cells $::env(BLOCKS) -grid_over_boundary
  add_pdn_connect -grid partition -layers {M5 M6}
}

pdngen
write_db $::env(BUILD_DIR)/2_floorplan.odb
