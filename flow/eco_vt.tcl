# ----------------------------------------------------------------------------
# eco_vt.tcl    Setup repair on the ECO's final wires by threshold swaps
# ----------------------------------------------------------------------------

# eco.tcl repairs setup and hold before it routes, so its new cells and
# rerouted nets are timed on wire loads or on the base wires. In R19b the
# wires that the ECO laid left setup at -6.6 ps at SS. Here the routed ECO
# database is timed on the SPEF that eco.tcl extracted from its final wires,
# and the cells of each path within ECO_VT_MARGIN ps of failing take their
# SLVT twin. The twin has the same footprint, pin shapes and pin names, so
# no wire and no other cell moves, and the SPEF stays true. No extraction
# runs in this session, so the database is written with its wires as the
# router left them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set out        $::env(RESULTS_DIR)
set margin     $::env(ECO_HOLD_MARGIN)
set vt_margin  $::env(ECO_VT_MARGIN)

set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
# The hold margin of tck to clk that eco.tcl repairs to (see there).
set_clock_uncertainty -hold [expr {8 + 15}] -from [get_clocks tck] -to [get_clocks clk]

read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# A twin is up to some 10 ps faster at FF than its L or R cell, so a cell
# within that of the ECO's hold margin keeps its threshold.
source [file join [file dirname [info script]] vt_swap.tcl]
set swapped [vt_swap $vt_margin [expr {$margin + 10}] 8 kept]

dict for {name cell} $swapped {
  puts "ECO VT: $name $cell"
}
dict for {name cell} $kept {
  puts "ECO VT: $name kept at $cell for hold"
}

# No cell moved and no wire changed: the placement and route checks of the
# ECO still hold.
write_db $out/5_route.odb

puts ""
puts "ECO VT summary, slack over the slow and fast corners"
puts [format "  %-24s %9s %9s" "" before after]
puts [format "  %-24s %9.1f %9.1f" "worst setup slack (ps)" $setup_before [worst_slack -max]]
puts [format "  %-24s %9.1f %9.1f" "worst hold slack (ps)"  $hold_before  [worst_slack -min]]
puts [format "  %-24s %9d" "cells swapped to SLVT" [dict size $swapped]]
puts [format "  %-24s %9d" "cells kept for hold"   [dict size $kept]]
