# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare cell groups for metal-only fixes
# ----------------------------------------------------------------------------
# Sourced by global_place_post.tcl after the scan stitch, so no spare joins a
# chain. Detailed placement legalizes the groups with the rest.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Group contents
# Kinds that metal-only fixes most often need, from the cells the design
# already uses. The AO22 is the scan mux of the flops with a reset.
set group_cells {
  inv   INVx1_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    2
  nand  NAND2x1_ASAP7_75t_L  2
  nor   NOR2x1_ASAP7_75t_L   2
  aoi   AOI21x1_ASAP7_75t_L  1
  oai   OAI21x1_ASAP7_75t_L  1
  xnor  XNOR2x2_ASAP7_75t_L  1
  ao    AO22x1_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L   1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set group_width [$tie_master getWidth]
set group_area  [expr {[$tie_master getWidth] * [$tie_master getHeight]}]
foreach {kind name count} $group_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 80 "Spare cells: no master $name."
  }
  set group_width [expr {$group_width + $count * [$master getWidth]}]
  set group_area  [expr {$group_area + $count * [$master getWidth] * [$master getHeight]}]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set share  $::env(SPARE_AREA_SHARE)
set wanted [expr {max(1, round($share * $std_area / $group_area))}]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Group centres are chosen among the placed flops, each next one the flop
# farthest from every centre so far. That bounds the distance from any flop
# to its nearest group, and it reaches the flops in the channels between
# the SRAMs, which a square grid over the core misses.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $wanted} {
  utl::error FLW 81 "Spare cells: [llength $flops] flops for $wanted groups."
}

set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest  {}
set first    0
set best     Inf
foreach flop $flops {
  lassign $flop x y
  set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
  if {$distance < $best} {
    set best  $distance
    set first [llength $nearest]
  }
  lappend nearest Inf
}

set sites {}
set next  $first
while {[llength $sites] < $wanted} {
  lassign [lindex $flops $next] cx cy
  lappend sites [list $cx $cy]
  set farthest 0
  set far_index 0
  set index 0
  set updated {}
  foreach flop $flops distance $nearest {
    lassign $flop x y
    set distance [expr {min($distance, hypot($x - $cx, $y - $cy))}]
    lappend updated $distance
    if {$distance > $farthest} {
      set farthest  $distance
      set far_index $index
    }
    incr index
  }
  set nearest $updated
  set next    $far_index
}
set reach [expr {$farthest / double($dbu)}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Row that holds a point, or the nearest one where the point lies off the rows
proc row_at {block x y} {
  set best     "NULL"
  set distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx  [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy  [expr {max(0, [$box yMin] - $y, $y - [$box yMax] + 1)}]
    if {hypot($dx, $dy) < $distance} {
      set distance [expr {hypot($dx, $dy)}]
      set best     $row
    }
  }
  return $best
}

# Inputs go to one tie-low cell a group and outputs stay open. Every spare but
# the flop is dont_touch, which keeps it out of repair and resizing. The flop
# is left free, because a dont_touch flop stops the clock tree builder
# (ODB-0370); with its clock tied it is no sink and no timing repair reaches it.
# global_connect skips dont_touch cells (ODB-0383), so the spares' supply
# pins are joined here.
set supply [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supply [$net getSigType] $net
  }
}
if {[dict size $supply] != 2} {
  utl::error FLW 82 "Spare cells: no single power and ground net."
}

set group 0
foreach site $sites {
  lassign $site x y
  set row [row_at $block $x $y]
  set step  [[$row getSite] getWidth]
  set span  [$row getBBox]
  set x     [expr {max([$span xMin], min([$span xMax] - $group_width, $x - $group_width / 2))}]
  set x     [expr {[$span xMin] + (($x - [$span xMin]) / $step) * $step}]
  set y     [$span yMin]
  set tag   [format "spare_g%03d" $group]

  set tie [odb::dbInst_create $block $tie_master ${tag}_tie]
  set low [odb::dbNet_create $block ${tag}_low]
  [$tie findITerm L] connect $low
  set placed [list $tie]
  foreach {kind name count} $group_cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $name] ${tag}_${kind}$i]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $low
        }
      }
      lappend placed $inst
    }
  }
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        $iterm connect [dict get $supply [$iterm getSigType]]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![regexp {_flop} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $low setDoNotTouch 1
  incr group
}

set per_group 1
foreach {kind name count} $group_cells {
  incr per_group $count
}
puts [format "Spare cells: %d groups of %d cells, every flop within %.1f um of a centre, %.1f um2 (%.2f%% of %.0f um2 of standard cells)" \
  $group $per_group $reach [expr {$group * $group_area / double($dbu * $dbu)}] \
  [expr {100.0 * $group * $group_area / $std_area}] [expr {$std_area / double($dbu * $dbu)}]]
