# Libraries and design loading

# Read timing views at both corners
# The kit's RVT fast view has more XOR and half-adder arcs than its slow view, which STA reports arc by arc.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

# Read a stage's database with its constraints and parasitics
proc load_design {database sdc} {
  read_db $database
  read_sdc $::env(DRIVER_SDC)
  read_sdc $sdc
  set_dont_use $::env(DONT_USE_CELLS)

  # Clock nets are estimated on M5, where the tree is routed, and not at the platform's 51 ohm/um.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
