# ----------------------------------------------------------------------------
# eco.tcl    Hold and setup repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

set out       $::env(ECO_RESULTS_DIR)
set margin    $::env(ECO_HOLD_MARGIN)
set slew_nets [env_var_or_empty ECO_SLEW_NETS]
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

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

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

# Drive strength from the kit's cell name (x1p5 for 1.5, xp33 for 0.33)
proc drive_strength {size} {
  set value [string map {p .} $size]
  if {[string index $value 0] eq "."} {
    set value "0$value"
  }
  return $value
}

# Next stronger cell of the same function and threshold voltage (BUFx2 to
# BUFx3), skipping dont_use cells
proc stronger_cell {master} {
  if {![regexp {^(\w+?)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$} $master -> family size suffix]} {
    return ""
  }
  set drive      [drive_strength $size]
  set best       ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet */${family}x*$suffix] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x(\[0-9p\]+)f?${suffix}\$" $name -> other]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set other [drive_strength $other]
    if {!$barred && $other > $drive && ($best eq "" || $other < $best_drive)} {
      set best       $name
      set best_drive $other
    }
  }
  return $best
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

# Slew on named nets
# The driver of each net in ECO_SLEW_NETS is raised one drive strength. A
# blanket repair_design would rebuffer nets all over the die.
foreach name $slew_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 61 "ECO_SLEW_NETS: no net $name."
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 62 "ECO_SLEW_NETS: net $name has no cell driver."
  }
  set master   [[$driver getMaster] getName]
  set stronger [stronger_cell $master]
  if {$stronger eq ""} {
    utl::error FLW 63 "ECO_SLEW_NETS: no stronger cell than $master for net $name."
  }
  puts "ECO: [$driver getName] $master to $stronger for net $name"
  replace_cell [$driver getName] $stronger
}

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are LOCKED, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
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
# and the rows above and below. A new cell can take the access points of
# its neighbours' pins, and the router then stops on such a pin (DRT-1231,
# seen on R9's and R10's ECO on the SE pin of a flop near a hold buffer).
# Clock nets keep their wires, because a rerouted leaf moves the arrivals.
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

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental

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

# The router can still stop on a pin without access point (DRT-1231) on a
# net that was not touched, once its neighbour has moved. The signal wires
# of that pin's cell are then destroyed and the route is run again. Its
# clock net keeps its wires unless the named pin is on it, because a
# rerouted clock leaf changes the tree's arrivals.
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
puts [format "  %-24s %9d" "nets routed again" [dict size $touched]]
puts [format "  %-24s %9d" "route violations"  $violations]
