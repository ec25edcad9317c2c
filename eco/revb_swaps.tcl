# Revision B: flavour swaps for setup in the partitions' slew mend (eco/revb_mend.tcl)
# The top's second round (eco/revb_repair.tcl) holds the same two procedures inline, as its run revb-4 was
# built with them.

# Revision A's setup figure (ps) that revision B keeps, from the goals of revision B's sign-off configuration
proc revb_goal {figure} {
  set file [open signoff/$::env(DESIGN)_revb.toml]
  set text [read $file]
  close $file
  if {![regexp "figure = \"$figure\"\\s*\nmin = (\[-0-9.e\]+)" $text -> value]} {
    error "revision B: no goal on $figure in signoff/$::env(DESIGN)_revb.toml"
  }
  return [expr {1000.0 * $value}]
}

# Flavour swaps on the setup paths under a margin (ps), keeping each cell's footprint, place and wires
# Each cell on a path under the margin, worst stage first, goes one step to a faster flavour (RVT to
# LVT to SLVT) where that raises the endpoint's slack and leaves the cell's own hold slack at the hold
# margin or more; otherwise it goes back. Flops, clock gates, latches and partitions are left alone. A delay
# cell may swap too, within its hold margin: on the tile's ECO with the slew repaired to 5% under the limit,
# the worst path ran from query_data[21] through a revision B HB1 in LVT that drove 4.4 fF at 83.2 ps into
# query_q[21], whose setup time then took 34.2 ps. At the top, a
# second round that repaired setup with sizing and buffering routed the changed cells' nets again, and
# setup fell from +13.1 ps on their estimates to -5.3 ps, where one swap of the result merge's OR4x2 from
# RVT to LVT alone took the same path from -1.1 to +31.8 ps (runs/top_revision_b.rst).
# Returns the number of swaps.
proc swap_setup {margin hold_margin tag} {
  set flavours {R L SL}
  set swaps 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
          continue
        }
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
          continue
        }
        lappend cells [list [get_full_name $inst] [get_full_name $pin]]
      }
      lappend ends [list [get_full_name [$path_end pin]] $cells]
    }
    if {[llength $ends] == 0} {
      break
    }
    set done 0
    foreach end $ends {
      lassign $end endpoint cells
      set end_pin [get_pins $endpoint]
      # Worst stage first: the output pins' slews stand in for their stage delays
      set ranked {}
      foreach cell $cells {
        lassign $cell name output
        lappend ranked [list $name $output [get_property [get_pins $output] slew_max]]
      }
      foreach cell [lsort -real -decreasing -index 2 $ranked] {
        if {[get_property $end_pin slack_max] >= $margin} {
          break
        }
        lassign $cell name output
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
          continue
        }
        set faster [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]]
        if {[llength $faster] == 0} {
          continue
        }
        set slack [get_property $end_pin slack_max]
        replace_cell $name [get_full_name [lindex $faster 0]]
        if {[get_property $end_pin slack_max] > $slack + 0.5 && [get_property [get_pins $output] slack_min] >= $hold_margin} {
          incr swaps
          incr done
        } else {
          replace_cell $name [get_full_name [lindex [get_lib_cells */$master] 0]]
        }
      }
    }
    puts "setup swaps ($tag) pass $pass: $done swaps on [llength $ends] endpoints under $margin ps"
    if {$done == 0} {
      break
    }
  }
  return $swaps
}

# Take out revision B's delay cells on setup paths that flavour swaps leave under a margin (ps)
# A delay cell goes where both modes keep the hold margin at its loads without it; otherwise it goes back
# where it stood. On the tile's revb-5 the ECO put two delay cells (holdcell_revb_func_*, an HB1 in SLVT,
# and holdcell_revb_shift_*, a BUFx4) in front of query_valid_q for hold on its estimates; on the routed
# extraction the path read -11.6 ps of setup and every cell on it was SLVT already, while its hold read
# +47.2 ps in func and +23.0 ps in shift at FF with both in place. Run inside the incremental global
# route: the net that takes over a removed cell's loads loses its wires and is routed again, with
# guides of its own where the incremental global route gives it none (route_mended_cells,
# flow/slew_mend.tcl).
# Returns the names of the nets to route again.
proc take_out_delay_cells {margin hold_margin} {
  set block [ord::get_db_block]
  read_mode func
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $inst]
      if {[string match holdcell_revb_* [file tail $name]] && $name ni $names} {
        lappend names $name
      }
    }
  }
  set routed {}
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set output_name [$output getName]
    set loads {}
    set load_pins {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
        lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set setup_before [get_property [get_pins [lindex $load_pins 0]] slack_max]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    # est::estimate_parasitic_net crashed here (in computeAverageCutResistance) on the tile's revb-5; the
    # placement source estimates the changed net when timing is next read.
    sta::delays_invalid
    set worst_hold {}
    foreach mode {shift func} {
      read_mode $mode
      foreach pin $load_pins {
        set hold [get_property [get_pins $pin] slack_min]
        if {$worst_hold eq "" || $hold < $worst_hold} {
          set worst_hold $hold
        }
      }
    }
    set setup_after [get_property [get_pins [lindex $load_pins 0]] slack_max]
    if {$worst_hold >= $hold_margin && $setup_after > $setup_before} {
      puts [format "delay cell %s (%s) taken out: setup %.1f to %.1f ps, hold %.1f ps in both modes" \
        $name $master $setup_before $setup_after $worst_hold]
      lappend routed [list [[[lindex $loads 0] getInst] getName] [[[lindex $loads 0] getMTerm] getName]]
      set wire [$input getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    } else {
      insert_buffer -buffer_cell [get_full_name [lindex [get_lib_cells */$master] 0]] -net [$input getName] \
        -load_pins $load_pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $output_name
      sta::delays_invalid
      puts [format "delay cell %s (%s) kept: hold %.1f ps without it" $name $master $worst_hold]
    }
  }
  read_mode func
  # A later cell's edit can replace the net that took over a removed cell's loads (a kept cell goes back
  # on new nets), so the nets are found from the loads at the end.
  set nets {}
  foreach load $routed {
    lassign $load inst_name pin_name
    set load_inst [$block findInst $inst_name]
    if {$load_inst eq "NULL"} {
      # a delay cell taken out or put back later, whose nets are routed as a changed cell's
      continue
    }
    set net [[$load_inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
