# Revision B's final database at the top, on the partitions' revision B abstracts
# The ECO and its rounds edit revision A's routed database, which holds revision A's partition abstracts;
# sign-off compares the abstracts in the database with the partitions' revision B views. The database is
# read again here from the final DEF, which the GDS is also streamed from, with revision B's abstracts
# (BLOCK_LEFS). scripts/check_abstracts.py has checked before that the pins are the same and that every
# revision B obstruction lies inside one of revision A's.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/6_final.def
set block [ord::get_db_block]

# The DEF must give back every cell and every routed net of the rounds' database
# eco/revb_slew.tcl writes the counts beside the DEF.
set cells [llength [$block getInsts]]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set file [open $::env(BUILD_DIR)/6_final.counts]
lassign [read $file] want_cells want_routed
close $file
puts "revision B abstracts: $cells cells and $routed routed signal nets from the DEF, against $want_cells and $want_routed"
if {$cells != $want_cells || $routed != $want_routed} {
  error "revision B abstracts: the DEF gives $cells cells and $routed routed nets, not $want_cells and $want_routed"
}
foreach name $::env(BLOCKS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "revision B abstracts: no abstract of $name"
  }
  puts "revision B abstracts: $name from [lindex [lsearch -all -inline $::env(BLOCK_LEFS) */$name.lef] 0]"
}
write_db $::env(BUILD_DIR)/6_final.odb
