# ----------------------------------------------------------------------------
# floorplan.tcl    Derivative's SRAM rows, clear of the M5 straps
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
  puts [format "SRAM %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# M5 strap pairs
# flow/pdn.tcl draws a pair of M5 straps (0.312 um over both) every 5.4 um
# from 2.514 um inside the core's west edge. A pair within 0.35 um of an SRAM
# pin edge left the router no path to those pins (run R9b), and at the
# derivative's width the slice's positions put K1's pin edge under a pair.
# Each group of SRAMs is therefore moved by whole sites until every pin edge
# keeps the clearance below from the pairs. At 0.9 um the egress macro stays
# flush with the east edge. The pair is reckoned from the offset, whereas
# pdngen centres its first strap there, so the drawn clearance can be up to
# 0.06 um less.
set strap_offset    2.514
set strap_pitch     5.4
set strap_width     0.312
set strap_clearance 0.9

proc edge_clearance {x} {
  global core_lx strap_offset strap_pitch strap_width
  set phase [expr {fmod($x - $core_lx - $strap_offset, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  if {$phase <= $strap_width} {
    return 0.0
  }
  return [expr {min($phase - $strap_width, $strap_pitch - $phase)}]
}

# Smallest shift within [low, high] that clears every pin edge, where the
# edges are given as offsets from the group's position x
proc clear_shift {x edges low high} {
  global site strap_clearance
  set best ""
  for {set step -100} {$step <= 100} {incr step} {
    set shift [expr {$step * $site}]
    if {$shift < $low - 1e-6 || $shift > $high + 1e-6} continue
    set clear 1
    foreach edge $edges {
      if {[edge_clearance [expr {$x + $shift + $edge}]] < $strap_clearance} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($shift) < abs($best))} {
      set best $shift
    }
  }
  if {$best eq ""} {
    utl::error FLW 3 "No shift of the group at $x clears its pin edges from the M5 straps."
  }
  return $best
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
set halves 0
dict for {bank pair} $banks {
  incr halves [dict size $pair]
}
if {$halves != 6 || [dict size $banks] != 3 || [dict size $metadata] != 2 || [dict size $keys] != 2} {
  utl::error FLW 2 "Expected 6 data banks, 2 metadata and 2 key SRAMs."
}

# ----------------------------------------------------------------------------
# South row
# ----------------------------------------------------------------------------

# Each bank is a lo and hi pair facing across a 14 um channel for its wrapper,
# and the row is centred on the core. A pair may move off its neighbour by
# the shift that clears its two pin edges, but never onto it.
set bank_width    [width_of [dict get $banks 0 lo]]
set bank_channel  14.0
set pair_pitch    [expr {2 * $bank_width + $bank_channel}]
set row_width     [expr {3 * $pair_pitch}]
set south_x       [snap [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2}] $site]
set pair_edges    [list $bank_width [expr {$bank_width + $bank_channel}]]

set pair_end $core_lx
foreach bank {0 1 2} {
  set nominal [expr {$south_x + $bank * $pair_pitch}]
  set x [expr {$nominal + [clear_shift $nominal $pair_edges [expr {$pair_end - $nominal}] 5.4]}]
  place_sram [dict get $banks $bank lo] $x $core_ly MY
  place_sram [dict get $banks $bank hi] [expr {$x + $bank_width + $bank_channel}] $core_ly R0
  set pair_end [expr {$x + $pair_pitch}]
}

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------

# Pins face east at the ingress metadata and K1, west at K2 and the egress
# metadata. K1 and K2 flank a 24 um key channel above the middle of the
# engine row, where the expander sits. The edge macros move only inward.
set ram_width    [width_of [dict get $keys 1]]
set ram_height   [height_of [dict get $keys 1]]
set key_channel  24.0
set north_y      [expr {$core_uy - $ram_height}]
set centre       [snap [expr {($core_lx + $core_ux) / 2}] $site]
set key_x        [expr {$centre - $key_channel / 2 - $ram_width}]
set key_x        [expr {$key_x + [clear_shift $key_x [list $ram_width [expr {$ram_width + $key_channel}]] -5.4 5.4]}]
set ingress_x    [expr {$core_lx + [clear_shift $core_lx [list $ram_width] 0 5.4]}]
set egress_x     [expr {$core_ux - $ram_width}]
set egress_x     [expr {$egress_x + [clear_shift $egress_x [list 0] -5.4 0]}]

place_sram [dict get $metadata ingress] $ingress_x $north_y MY
place_sram [dict get $keys 1] $key_x $north_y MY
place_sram [dict get $keys 2] [expr {$key_x + $ram_width + $key_channel}] $north_y R0
place_sram [dict get $metadata egress] $egress_x $north_y R0
