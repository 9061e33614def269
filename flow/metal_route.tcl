# ----------------------------------------------------------------------------
# metal_route.tcl    Route of revision 1's nets, other wires held
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# The held nets below are special during the route, and on a database read
# from .odb the router then crashed writing its access points back (run
# R15c, in odb::dbITerm::setAccessPoint). Read from DEF, the database holds
# no access points of the earlier routes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set out $::env(METAL_RESULTS_DIR)
read_def $out/metal_edit.def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}

proc note {text} {
  upvar #0 lines lines
  lappend lines $text
  puts "METAL: $text"
}

set touched [dict create]
set file [open $out/metal_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 91 "Metal route: net $name of the change is not in the DEF."
  }
  dict set touched $name $net
}
close $file
note "[dict size $touched] nets of the change to route"

# Held nets
# The router rips up and lays anew any neighbour in its way, and in the
# first try (run R15b) 53 untouched nets moved, on masks up to M6. Every net
# that keeps its wires is therefore held for the route: its shapes are
# copied as special wires and the net is marked special, so the router
# takes them as fixed shapes and routes only the changed nets. The router
# writes no wire back for a special net, so the held nets leave this
# session without wires, and only the changed nets' wires are taken from it
# (flow/metal_wires.tcl).
proc hold_net {net} {
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  set swire [odb::dbSWire_create $net ROUTED]
  set walk  [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$piece cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net setSpecial
  $net setDoNotTouch $keep
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  hold_net $net
  lappend held $net
}
note "[llength $held] nets held as special wires for the route"

# Kept nets ending on a pin at a worker edge
# A kept wire that ends exactly on a worker edge over one of its own pins,
# with every access point of the pin on the far side, stopped the router
# with DRT-1231 (runs R10e and R12e). The router shifts its workers by whole
# gcells from one iteration to the next, so over the iterations every gcell
# line is a worker edge. With every kept net held, no regular net keeps a
# wire, so the scan must find none; it runs to show that. The scan is
# eco.tcl's, copied because that script stays as it was for release 1.1.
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
set lines_x [dict create]
set lines_y [dict create]
foreach x [$grid getGridX] { dict set lines_x $x 1 }
foreach y [$grid getGridY] { dict set lines_y $y 1 }
set walk  [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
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
  set on_line {}
  foreach end $ends {
    lassign $end x y layer
    if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
      lappend on_line $end
    }
  }
  if {$on_line eq ""} continue
  set hit ""
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      lassign $shape layer low_x low_y high_x high_y
      foreach end $on_line {
        lassign $end x y end_layer
        if {$end_layer eq $layer && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
          set hit "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) $layer"
        }
      }
    }
  }
  if {$hit ne ""} {
    note "[$net getName] ends on a gcell line over $hit"
    incr edge_nets
  }
}
note "$edge_nets kept regular nets end on a pin at a gcell line"
if {$edge_nets > 0} {
  utl::error FLW 90 "Metal ECO: $edge_nets regular nets keep wires that end on a pin at a gcell line."
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Guides for the regular nets, which are the nets of the change
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route

# Same arguments as the flow's detailed route step. A stop on DRT-1231 ends
# the stage, because its cause has to be read from the access points at
# that pin before another try.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $out/metal_route_drc.rpt -verbose 1 -drc_report_iter_step 5

set start [clock seconds]
detailed_route {*}$route_args
set minutes [expr {([clock seconds] - $start) / 60.0}]

write_def $out/metal_route.def

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 88 "The metal ECO route ended with $violations violations."
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

note [format "route %.1f min, %d violations" $minutes $violations]
set file [open $out/metal_eco.rpt a]
puts $file [join $lines \n]
close $file
