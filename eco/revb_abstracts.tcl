# Revision B's final database at the top, on the partitions' revision B abstracts
# The ECO and its rounds edit revision A's routed database, which holds revision A's partition abstracts;
# sign-off compares the abstracts in the database with the partitions' revision B views. Each partition's
# revision B abstract is read here into a library of its own, its instances take it over (same pins, same
# place), and revision A's abstract leaves the database. scripts/check_abstracts.py has checked before
# that the pins are the same and that every revision B obstruction lies inside one of revision A's, so
# the wires drawn against revision A's obstructions keep clear of revision B's.
# The database is edited in place rather than read again from its DEF: a database read from the DEF has
# no module hierarchy, and the flow's SPEF, whose names divide the hierarchy with '/', no longer finds
# its nets there (a first try read over a thousand nets as missing in the views and clock checks).
read_db $::env(BUILD_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(BLOCK_LEFS) {
  set name [file rootname [file tail $lef]]
  set old [$db findMaster $name]
  if {$old eq "NULL"} {
    error "revision B abstracts: no abstract of $name in the database"
  }
  # read_lef names the library after the file, and revision A's library takes the partition's name. The
  # copy stays out of the DEF's folder, whose LEF files the GDS stream reads as well.
  file mkdir $::env(BUILD_DIR)/abstracts
  set copy $::env(BUILD_DIR)/abstracts/${name}_revb.lef
  file copy -force $lef $copy
  set before [llength [$db getLibs]]
  read_lef -library $copy
  if {[llength [$db getLibs]] != $before + 1} {
    error "revision B abstracts: $copy gave no library of its own"
  }
  set new [[lindex [$db getLibs] end] findMaster $name]
  if {$new eq "NULL"} {
    error "revision B abstracts: $lef has no MACRO $name"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $old} {
      continue
    }
    set place [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![$inst swapMaster $new]} {
      error "revision B abstracts: [$inst getName] does not take $name's revision B abstract"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
      error "revision B abstracts: [$inst getName] moved when it took the revision B abstract"
    }
    incr count
  }
  odb::dbMaster_destroy $old
  if {[$db findMaster $name] ne $new} {
    error "revision B abstracts: revision A's abstract of $name is still found"
  }
  puts "revision B abstracts: $count instances of $name on $lef"
}
write_db $::env(BUILD_DIR)/6_final.odb
