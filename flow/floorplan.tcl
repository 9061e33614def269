# ----------------------------------------------------------------------------
# floorplan.tcl    SRAM rows along the north and south core edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  0.054

set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "SRAM [$inst getName] at $x $y $orient"
}

# Find the SRAMs
set banks {}
set metadata {}
set keys {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {u_bank([0-2])_(lo|hi)} $name -> bank half]} {
    dict set banks $bank $half $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_meta_stage} $name]} {
    dict set metadata ingress $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_egress} $name]} {
    dict set metadata egress $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_k([12])} $name -> key]} {
    dict set keys $key $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 1 "No place is planned for macro $name ($master)."
  }
}
if {[dict size $banks] != 3 || [dict size $metadata] != 2 || [dict size $keys] != 2} {
  utl::error FLW 2 "Expected 6 data banks, 2 metadata and 2 key SRAMs."
}

# ----------------------------------------------------------------------------
# South row
# ----------------------------------------------------------------------------

# Each bank is a lo and hi pair facing across a 14 um channel for its wrapper.
# Pairs abut back to back, and the row is centred on the core.
set bank_width    [width_of [dict get $banks 0 lo]]
set bank_channel  14.0
set pair_pitch    [expr {2 * $bank_width + $bank_channel}]
set row_width     [expr {3 * $pair_pitch}]
set south_x       [snap [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2}] $site]

foreach bank {0 1 2} {
  set x [expr {$south_x + $bank * $pair_pitch}]
  place_sram [dict get $banks $bank lo] $x $core_ly MY
  place_sram [dict get $banks $bank hi] [expr {$x + $bank_width + $bank_channel}] $core_ly R0
}

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------

# Pins face east at the ingress metadata and K1, west at K2 and the egress
# metadata. K1 and K2 flank a 24 um key channel above the engine row.
set ram_width    [width_of [dict get $keys 1]]
set ram_height   [height_of [dict get $keys 1]]
set key_channel  24.0
set north_y      [expr {$core_uy - $ram_height}]
set centre       [snap [expr {($core_lx + $core_ux) / 2}] $site]

place_sram [dict get $metadata ingress] $core_lx $north_y MY
place_sram [dict get $keys 1] [expr {$centre - $key_channel / 2 - $ram_width}] $north_y MY
place_sram [dict get $keys 2] [expr {$centre + $key_channel / 2}] $north_y R0
place_sram [dict get $metadata egress] [expr {$core_ux - $ram_width}] $north_y R0
