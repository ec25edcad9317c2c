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
  set ::stage_sdc $sdc
  read_sdc $::env(DRIVER_SDC)
  read_sdc $sdc
  set_dont_use $::env(DONT_USE_CELLS)

  # Clock nets are estimated on M5, where the tree is routed, and not at the platform's 51 ohm/um.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read the stage's constraints again once its parasitics are in
# The port budgets count from the register whose clock arrival is nearest the mean (at_mean_arrival),
# which the SDC picks when it is read. Read before the parasitics, the top's choice fell on wireless
# timing: the hold mend of the top's route-4 picked a register at 900.7 ps and read -76.2 ps of setup,
# where sign-off, which picks on the extracted layout, read the reference at 861.1 ps and -36.7 ps, and
# its ECO, reading -0.2 ps on its own pick, left the path as it was. Read again, the same session read
# -32.6 ps on the flow's extraction, as it did with the parasitics read first.
# The partitions' stages keep the order that they were built and signed off with.
proc read_constraints_again {} {
  if {[llength $::env(BLOCKS)] == 0} {
    return
  }
  read_sdc $::env(DRIVER_SDC)
  read_sdc $::stage_sdc
  set_propagated_clock [all_clocks]
  puts "constraints read again on the parasitics"
}
