# ----------------------------------------------------------------------------
# vt_swap.tcl    SLVT twins for the cells of near-failing setup paths
# ----------------------------------------------------------------------------

# Sourced by eco.tcl and eco_vt.tcl. Each pass reads the setup paths within
# slack_max ps of failing, one per endpoint, and gives each L or R cell on
# them its SLVT twin, which has the same footprint, pin shapes and pin names,
# so that no wire and no cell moves. Flip-flops, latches, clock gates and
# every cell that drives a clock net keep their threshold, so the clock tree
# keeps its arrivals. A cell whose worst hold slack is under hold_guard ps
# keeps its threshold too, since its twin is faster at FF as well. Returns a
# dict of the swapped cells (name -> new cell) and sets kept_var to a dict of
# those kept for hold.

# Worst hold slack through any output pin of a cell
proc vt_cell_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc vt_drives_clock {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_swap {slack_max hold_guard passes kept_var} {
  upvar $kept_var kept
  set kept    [dict create]
  set swapped [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    # The paths are read whole before any hold query, which updates the
    # timing and invalidates the path objects.
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $slack_max \
                   -group_path_count 2000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        dict set cells [get_full_name $inst] [get_property $inst ref_name]
      }
    }
    set twins [dict create]
    dict for {name cell} $cells {
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell] || [dict exists $kept $name]} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem]} continue
      if {[vt_drives_clock $name]} continue
      if {[vt_cell_hold_slack [get_cells $name]] < $hold_guard} {
        dict set kept $name $cell
        continue
      }
      dict set twins $name ${stem}SL
    }
    if {![dict size $twins]} break
    dict for {name cell} $twins {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      dict set swapped $name $cell
    }
    puts [format "VT swap: pass %d, %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps" \
      $pass [dict size $twins] [worst_slack -max] [worst_slack -min]]
  }
  return $swapped
}
