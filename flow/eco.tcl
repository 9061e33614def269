# ----------------------------------------------------------------------------
# eco.tcl    Setup and hold repair on the routed database
# ----------------------------------------------------------------------------

# The placement's SDC holds no reference pins, so the flow's SDC can be
# read again below (see the note on port budgets).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

set out       $::env(ECO_RESULTS_DIR)
set margin    $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set block     [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The SPEF is written by eco_extract.tcl in a session of its own, because
# extraction rewrites the wires that it reads. On rewritten wires the router
# met some 28 violations a net in its first iteration and then crashed.
# The kit has one extraction rule set, so both corners read one SPEF and
# differ by their libraries.
read_spef -corner slow $out/5_route_base.spef
read_spef -corner fast $out/5_route_base.spef
set_propagated_clock [all_clocks]

# Port budgets count from the register nearest the mean clock arrival, and
# 5_route.sdc holds the one chosen at the tree step. Run D2 repaired against
# it, and sign-off, which chooses again on the final wires, read the input
# ports 12 ps worse at FF (-6.3 ps). The flow's SDC is therefore read again
# here, on the extracted wires, so that the reference is chosen as sign-off
# chooses it.
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# State before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew with margin
# ----------------------------------------------------------------------------

# In R12 a route of every signal net took three high-fanout nets from 308
# to 318 ps of slew on the base wires to 337.5 ps, over the 320 ps limit,
# and a neighbour rerouted around new cells can detour the same way. A net
# whose slowest load is within ECO_SLEW_MARGIN percent of the limit on the
# base's extracted wires gets a copy of its driving buffer, on the same
# input, for the loads farther from it. repair_design would resize the
# drivers, which the frozen logic forbids.
set slew_limit  320
set slew_target [expr {$slew_limit * (1 - $slew_margin / 100.0)}]

proc worst_load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc clone_driver {driver net} {
  set block [ord::get_db_block]
  set inst  [$driver getInst]
  lassign [$inst getLocation] x0 y0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2}]
      set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
    }
  }
  set loads [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_slew"]
  set split [odb::dbNet_create $block "[$net getName]_slew"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm [[$driver getMTerm] getName]] connect $split
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + double([lindex $load 1]) / [llength $loads]}]
    set y [expr {$y + double([lindex $load 2]) / [llength $loads]}]
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $split
  }
  $clone setLocation [expr {round($x)}] [expr {round($y)}]
  $clone setPlacementStatus PLACED
  return [llength $loads]
}

set slew_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]
      || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} continue
  set slew [worst_load_slew $net]
  if {$slew <= $slew_target} continue
  if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend slew_nets [list $net $driver $slew]
  } else {
    utl::warn FLW 69 [format "%s at %.1f ps is driven by %s, which is no buffer, and is not split." \
      [$net getName] $slew [[[$driver getInst] getMaster] getName]]
  }
}
foreach item $slew_nets {
  lassign $item net driver slew
  set moved [clone_driver $driver $net]
  puts [format "ECO: %s at %.1f ps, %d of its loads to a copy of %s" [$net getName] $slew $moved [[$driver getInst] getName]]
}
puts [format "ECO: %d nets over %.0f ps of slew split" [llength $slew_nets] $slew_target]

# Hold from tck to clk
# Flat timing of the slice in a one-instance top (make flat-top) read the
# tck-launched MBIST run synchronizer 14.6 ps worse than the slice alone in
# shift at FF (R12), because the tck port net's parasitics are lost when the
# SPEF is read under the instance path. Hold from tck to clk is repaired
# with that loss added to the SDC's 8 ps of uncertainty.
set_clock_uncertainty -hold [expr {8 + 15}] -from [get_clocks tck] -to [get_clocks clk]

# Setup on the extracted wires
# repair_timing times the routed database on wire loads here (EST-0027). In
# R19 it saw -0.3 ps where the extracted wires read -12.8 ps at SS, so the
# cells of each path within 3 ps of failing on the extracted wires first take
# their SLVT twin. The twin has the same footprint and pins, so no wire moves.
# Hold is repaired after this swap, so no cell is kept for hold here, and
# eco_vt.tcl swaps again on the wires that this ECO lays.
source [file join [file dirname [info script]] vt_swap.tcl]
set swapped [vt_swap 3 -1e9 6 kept]
puts [format "ECO: %d cells on setup paths swapped to SLVT, worst setup %.1f ps" \
  [dict size $swapped] [worst_slack -max]]

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells and SLVT twins are LOCKED, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && ([lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]
          || ([dict exists $swapped $name]
              && [dict get $swapped $name] eq [[$inst getMaster] getName]))} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Nets on new, moved or resized cells
set touched [dict create]
set added   0
set buffers 0
set resized 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    incr added
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    }
  } elseif {[dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  } elseif {[lindex [dict get $cells_before $name] 2] ne $master} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets whose pins changed on cells that stayed (swapped pins, removed buffers)
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}

# Nets of the unchanged cells beside a new or changed one, in its own row
# and the rows above and below, so that the router can lay their wires anew
# around the new pins. Clock nets keep their wires, because a rerouted leaf
# moves the arrivals.
set site    [[lindex [$block getRows] 0] getSite]
set reach   [expr {2 * [$site getWidth]}]
set rise    [$site getHeight]
set changed {}
set by_row  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $box
  } elseif {![[$inst getMaster] isBlock]} {
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbours [dict create]
foreach box $changed {
  dict for {row cells} $by_row {
    if {$row < [$box yMin] - $rise || $row >= [$box yMax] + $rise} continue
    foreach cell $cells {
      lassign $cell low high inst
      if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
        dict set neighbours [$inst getName] $inst
      }
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $neighbours] unchanged cells beside changed ones"

# Kept nets ending on a pin at a gcell line
# A kept wire that ends exactly on a worker edge over one of its own pins,
# with every access point of the pin on the far side, stopped the router
# with DRT-1231 (runs R10e and R12e). The router shifts its workers by whole
# gcells from one iteration to the next, so over the iterations every gcell
# line is a worker edge, and every such net is routed again. The metal
# route of release 1.2 ran under this rule without a stop (run R15h).
proc worker_edges {lines} {
  set edges [dict create]
  foreach line $lines {
    dict set edges $line 1
  }
  return $edges
}

proc pin_shapes {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width  [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set low_x  [$box xMin]
      set high_x [$box xMax]
      set low_y  [$box yMin]
      set high_y [$box yMax]
      switch [$inst getOrient] {
        R0   { }
        MX   { lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y }
        MY   { lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x }
        R180 {
          lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x
          lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y
        }
        default { utl::error FLW 67 "Orientation [$inst getOrient] of [$inst getName] is not handled." }
      }
      lappend shapes [list [$layer getName] [expr {$x + $low_x}] [expr {$y + $low_y}] \
        [expr {$x + $high_x}] [expr {$y + $high_y}]]
    }
  }
  return $shapes
}

set grid    [$block getGCellGrid]
set edges_x [worker_edges [$grid getGridX]]
set edges_y [worker_edges [$grid getGridY]]
set walk    [odb::dbWirePathItr]
set path    [odb::dbWirePath]
set piece   [odb::dbWirePathShape]
set edge_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set ends {}
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    set point [$path cget -point]
    lappend ends [list [$point getX] [$point getY] [[$path cget -layer] getName]]
    while {[$walk getNextShape $piece]} {
      set point [$piece cget -point]
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend ends [list [$point getX] [$point getY] [$layer getName]]
        }
      } else {
        lappend ends [list [$point getX] [$point getY] [[$shape getTechLayer] getName]]
      }
    }
  }
  set on_edge {}
  foreach end $ends {
    lassign $end x y layer
    if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
      lappend on_edge $end
    }
  }
  if {$on_edge eq ""} continue
  set hit ""
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      lassign $shape layer low_x low_y high_x high_y
      foreach end $on_edge {
        lassign $end x y end_layer
        if {$end_layer eq $layer && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
          set hit "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ($x $y) $layer"
        }
      }
    }
  }
  if {$hit ne ""} {
    puts "ECO: [$net getName] ends on a gcell line over $hit, routed again"
    dict set touched [$net getName] $net
    incr edge_nets
  }
}
puts "ECO: $edge_nets nets end on a pin at a gcell line"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental

# Only the changed nets and their neighbours are routed
# (ECO_ROUTE_SCOPE = changed). With ECO_ROUTE_SCOPE = all, every other
# signal net loses its wires too and is laid anew on its guides, as in
# release 1.1. Clock nets keep their wires in both, so the arrivals that
# the repair timed stay as they are.
set scope   [env_var_or_empty ECO_ROUTE_SCOPE]
set cleared 0
if {$scope eq "all"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO: $cleared more signal nets to route again, on their guides"
} elseif {$scope ne "" && $scope ne "changed"} {
  utl::error FLW 68 "ECO_ROUTE_SCOPE must be changed or all, not $scope."
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Same arguments as the flow's detailed route step. The router keeps the
# wires of the other nets and reroutes a neighbour only where it must.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $out/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5

# Should the router still stop on a pin without access point (DRT-1231),
# the signal wires of that pin's cell are destroyed and the route is run
# again. Its clock net keeps its wires unless the named pin is on it,
# because a rerouted clock leaf changes the tree's arrivals.
proc route_eco {route_args} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 4} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
      error $message
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 65 "DRT-1231 names $pin, whose cell is not in the design."
      }
      set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_name} continue
        odb::dbWire_destroy [$net getWire]
        puts "ECO: route try $try stopped at $pin, net [$net getName] routed again"
      }
    }
    global_route -end_incremental
  }
  utl::error FLW 66 "The ECO route stopped on DRT-1231 in four tries."
}

route_eco $route_args
if {[repair_antennas]} {
  route_eco $route_args
}
check_antennas -report_file $out/eco_antennas.log

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 64 "The ECO route ended with $violations violations."
}
if {![design_is_routed]} {
  utl::error FLW 60 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/5_route.odb

# ----------------------------------------------------------------------------
# Timing of the new wires
# ----------------------------------------------------------------------------

# The database is written before this extraction, for the reason above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/5_route.spef
read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef

puts ""
puts "ECO summary, slack over the slow and fast corners"
puts [format "  %-24s %9s %9s" "" before after]
puts [format "  %-24s %9.1f %9.1f" "worst setup slack (ps)" $setup_before [worst_slack -max]]
puts [format "  %-24s %9.1f %9.1f" "worst hold slack (ps)"  $hold_before  [worst_slack -min]]
puts [format "  %-24s %9d" "cells added"       $added]
puts [format "  %-24s %9d" "buffers added"     $buffers]
puts [format "  %-24s %9d" "cells resized"     $resized]
puts [format "  %-24s %9d" "nets routed again" [expr {[dict size $touched] + $cleared}]]
puts [format "  %-24s %9d" "route violations"  $violations]
