# ----------------------------------------------------------------------------
# check_placed.tcl    Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
# Run by flow.mk in the environment of the ORFS run (its vars.sh).

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $placed

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.002}]
}

lassign [microns [$block getDieArea]]  die_lx die_ly die_ux die_uy
lassign [microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

proc same_box {box setting} {
  foreach a $box b $setting {
    if {![near $a $b]} { return 0 }
  }
  return 1
}

check [same_box [list $die_lx $die_ly $die_ux $die_uy] $::env(DIE_AREA)] "die is DIE_AREA ($::env(DIE_AREA))"
check [same_box [list $core_lx $core_ly $core_ux $core_uy] $::env(CORE_AREA)] "core is CORE_AREA ($::env(CORE_AREA))"

set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
check [expr {abs($aspect - 1.2) < 0.005}] [format "die aspect %.4f is 1.2:1" $aspect]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
set slvt_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]

  # Fill and decap cells take the space that utilization leaves free.
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# The specification's 56% holds after routing, within half a point below and
# one above. Placement sits below it by the growth still to come from the
# tree, hold buffers and repair (up to 8 points).
set stage       [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set lowest      [expr {$stage eq "final" ? 0.555 : 0.48}]
check [expr {$utilization >= $lowest && $utilization <= 0.57}] \
  [format "%s utilization %.1f%% within %.1f%% to 57%% (cells %.0f um2, SRAMs %.0f um2)" \
    $stage [expr {100 * $utilization}] [expr {100 * $lowest}] $cell_area $macro_area]

# The specification allows SLVT on at most a quarter of the cells.
set slvt_limit [expr {[info exists ::env(CHECK_SLVT_LIMIT)] ? $::env(CHECK_SLVT_LIMIT) : 0.25}]
set slvt_share [expr {double($slvt_cells) / $logic_cells}]
check [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT share %.1f%% of %d cells, at most %.0f%%" \
    [expr {100 * $slvt_share}] $logic_cells [expr {100 * $slvt_limit}]]

# ----------------------------------------------------------------------------
# SRAM placement and orientation
# ----------------------------------------------------------------------------

# Expected pin side of each SRAM: the kit's pins lie on the west edge in R0.
set planned {
  {u_bank[0-2]_lo}  MY  south
  {u_bank[0-2]_hi}  R0  south
  {u_meta_stage}    MY  north
  {u_k1}            MY  north
  {u_k2}            R0  north
  {u_egress}        R0  north
}

check [expr {[llength $macros] == 10}] "ten SRAMs ([llength $macros] found)"

set sram_boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box  [microns [$inst getBBox]]
  lassign $box lx ly ux uy
  lappend sram_boxes $box

  set found 0
  foreach {pattern orient row} $planned {
    if {![regexp $pattern $name]} continue
    set found 1
    check [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient] is $orient"
    if {$row eq "south"} {
      check [near $ly $core_ly] "$name flush with the south core edge"
    } else {
      check [near $uy $core_uy] "$name flush with the north core edge"
    }
  }
  check $found "$name has a planned place"
  check [$inst isFixed] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {$lx >= $core_lx - 0.001 && $ux <= $core_ux + 0.001 && $ly >= $core_ly - 0.001 && $uy <= $core_uy + 0.001}] \
    "$name inside the core"
}

foreach inst $macros {
  if {[regexp {u_meta_stage} [$inst getName]]} {
    check [near [lindex [microns [$inst getBBox]] 0] $core_lx] "[$inst getName] flush with the west core edge"
  }
  if {[regexp {u_egress} [$inst getName]]} {
    check [near [lindex [microns [$inst getBBox]] 2] $core_ux] "[$inst getName] flush with the east core edge"
  }
}

set overlaps {}
for {set i 0} {$i < [llength $sram_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $sram_boxes]} {incr j} {
    lassign [lindex $sram_boxes $i] alx aly aux auy
    lassign [lindex $sram_boxes $j] blx bly bux buy
    if {min($aux, $bux) - max($alx, $blx) > 0.001 && min($auy, $buy) - max($aly, $bly) > 0.001} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
check [expr {[llength $overlaps] == 0}] "SRAMs overlap nothing $overlaps"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set rows_inside 0
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] rlx rly rux ruy
  foreach box $sram_boxes {
    lassign $box lx ly ux uy
    if {$rlx < $ux + $halo_x - 0.001 && $rux > $lx - $halo_x + 0.001 && $rly < $uy + $halo_y - 0.001 && $ruy > $ly - $halo_y + 0.001} {
      incr rows_inside
    }
  }
}
check [expr {$rows_inside == 0}] "no row within the SRAM halo ($rows_inside found)"

set cells_inside 0
foreach inst $cells {
  lassign [microns [$inst getBBox]] lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  foreach box $sram_boxes {
    lassign $box mlx mly mux muy
    if {$x > $mlx && $x < $mux && $y > $mly && $y < $muy} {
      incr cells_inside
    }
  }
}
# Global placement is not legal yet, so a few cells may still sit over an SRAM
# edge. Detailed placement moves them into the rows.
check [expr {$cells_inside <= 0.02 * [llength $cells]}] \
  "at most 2% of cells over an SRAM ($cells_inside of [llength $cells])"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set sides {
  {^(s_data_|s_meta_|clk$|rst_n$)}       west
  {^(m_data_|m_meta_)}                   east
  {^(scan_|tck$|tms$|tdi$|tdo$|trst_n$)} south
}

set misplaced {}
set unplaced  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  lassign [microns [$bterm getBBox]] lx ly ux uy
  set side ""
  if {[near $lx $die_lx]} { set side west }
  if {[near $ux $die_ux]} { set side east }
  if {[near $ly $die_ly]} { set side south }
  if {[near $uy $die_uy]} { set side north }
  set wanted none
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side, not $wanted)"
  }
}
check [expr {[llength $unplaced] == 0}] "every port placed ([llength $unplaced] unplaced)"
check [expr {[llength $misplaced] == 0}] "every port on its interface's side [lrange $misplaced 0 4]"

# The slice's slot takes the block only with every pin where the slice has
# it. Each port's layer and rectangle are held to flow/slice_pins.txt, to
# the database unit.
set table [open flow/slice_pins.txt]
set wanted_pins [dict create]
while {[gets $table line] >= 0} {
  if {[regexp {^(west|east|south|north)\s} $line]} {
    lassign $line side name direction use layer lx ly ux uy
    dict set wanted_pins $name [list $layer [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
                                         [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  }
}
close $table
set moved {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  if {![dict exists $wanted_pins $name]} {
    lappend moved "$name (not in the table)"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  lassign [dict get $wanted_pins $name] layer lx ly ux uy
  if {[llength $boxes] != 1} {
    lappend moved "$name ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  if {[[$box getTechLayer] getName] ne $layer || [$box xMin] != $lx || [$box yMin] != $ly
      || [$box xMax] != $ux || [$box yMax] != $uy} {
    lappend moved $name
  }
}
check [expr {$ports == [dict size $wanted_pins] && [llength $moved] == 0}] \
  "every port at the slice's position ([dict size $wanted_pins] in the table, $ports ports, [llength $moved] off) [lrange $moved 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech      [ord::get_db_tech]
set top_layer [[$tech findLayer M7] getRoutingLevel]

check [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is M7 ($::env(MAX_ROUTING_LAYER))"
foreach setting {IO_PLACER_H IO_PLACER_V} {
  check [expr {[[$tech findLayer $::env($setting)] getRoutingLevel] <= $top_layer}] \
    "$setting $::env($setting) at or below M7"
}

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above M7 [lrange $high_pins 0 4]"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set on_top 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M9"} {
          incr on_top
        }
      }
    }
  }
  check [expr {$on_top > 0}] "$supply has M9 straps ($on_top shapes)"
}

# Every supply pin of every instance, macros and taps included, on its net
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $unpowered] == 0}] "every supply pin connected ([llength $unpowered] open) [lrange $unpowered 0 4]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The scan_en tree: the port's net and every net that buffers drive from it
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create $scan_enable 1]
set frontier    [list $scan_enable]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $enable_nets [$output getNet]]} {
            dict set enable_nets [$output getNet] 1
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set scan_flops  0
set plain       {}
set loose       {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^SDF[HL]x} $master]} {
    incr scan_flops
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {^DFFASRHQN} $master]} {
    # The scan mux ahead of D, through any repair buffers. Timing repair may
    # swap the mux's like pins, so scan_en may sit on either pin of a pair.
    set driver ""
    set data [[$inst findITerm D] getNet]
    while {$data ne "NULL" && $driver eq ""} {
      set next "NULL"
      foreach iterm [$data getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[regexp {^BUF} [[$source getMaster] getName]]} {
          set next [[$source findITerm A] getNet]
        } else {
          set driver $source
        }
      }
      if {$driver eq ""} { set data $next }
    }
    set muxed 0
    if {$driver ne "" && [regexp {^AO22} [[$driver getMaster] getName]]} {
      foreach pin {A1 A2 B1 B2} {
        if {[dict exists $enable_nets [[$driver findITerm $pin] getNet]]} { set muxed 1 }
      }
    }
    if {$muxed} {
      incr scan_flops
    } else {
      lappend plain [$inst getName]
    }
  } elseif {[regexp {^DFF|^DH|^DL} $master] && ![regexp {^(DLLx|DHLx)} $master]} {
    lappend plain [$inst getName]
  }
}
check [expr {$scan_flops > 0}] "scan flops present ($scan_flops)"
check [expr {[llength $plain] == 0}] "no flop without a scan path ([llength $plain]) [lrange $plain 0 4]"
check [expr {[llength $loose] == 0}] "every SE pin on scan_en ([llength $loose] off it)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The stitch writes the chain definition beside the database, and the clock
# tree step writes it again with its lockups. Each chain must run from its
# scan_in to its scan_out along SI pins, and the lengths may differ by one
# flop at most.
set chain_name [expr {$stage in {cts final} ? "scan_chains_cts.txt" : "scan_chains.txt"}]
set chain_file [file join [file dirname $placed] $chain_name]
set lengths  {}
set ports    [dict create]
set elements [dict create]
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      chain {
        lappend lengths [lindex $fields 4]
        dict set ports [lindex $fields 1] [lrange $fields 2 3]
      }
      flop - lockup {
        dict lappend elements [lindex $fields 1] [list [lindex $fields 0] [lindex $fields 3] [lindex $fields 5]]
      }
    }
  }
  close $handle
}
check [expr {[llength $lengths] == 24}] "24 scan chains in [file tail $chain_file] ([llength $lengths] found)"
if {[llength $lengths] > 0} {
  set sorted [lsort -integer $lengths]
  check [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1}] \
    "chain lengths within one flop ([lindex $sorted 0] to [lindex $sorted end])"
  set chained 0
  foreach length $lengths { incr chained $length }
  check [expr {$chained >= $scan_flops}] "every scan flop on a chain ($chained chained, $scan_flops scan flops)"
}
set tied {}
for {set c 0} {$c < 24} {incr c} {
  set port [$block findBTerm "scan_out\[$c\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set driven 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
  }
  if {!$driven} {
    lappend tied "scan_out\[$c\]"
  }
}
check [expr {[llength $tied] == 0}] "every scan_out driven by its chain [lrange $tied 0 4]"

# ----------------------------------------------------------------------------
# Chain ends against their ports
# ----------------------------------------------------------------------------

# Each chain starts and ends next to its own ports on the south edge, so no
# scan wire crosses the corridor to reach them. Over the bank row the first
# flops lie 44 um up at best, and the strip over the east bank's wrapper
# logic has none below 94 um. The bound is 60% of the core height, against
# up to the whole of it for chains cut in horizontal bands.
proc pin_centre {name} {
  lassign [microns [[[ord::get_db_block] findBTerm $name] getBBox]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

proc inst_centre {name} {
  lassign [microns [[[ord::get_db_block] findInst $name] getBBox]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

set end_limit [expr {0.6 * ($core_uy - $core_ly)}]
set far_ends  {}
set longest   0.0
dict for {chain list} $elements {
  lassign [dict get $ports $chain] scan_in scan_out
  set flops {}
  foreach item $list {
    if {[lindex $item 0] eq "flop"} { lappend flops [lindex $item 1] }
  }
  foreach {port flop} [list $scan_in [lindex $flops 0] $scan_out [lindex $flops end]] {
    lassign [pin_centre $port] px py
    lassign [inst_centre $flop] fx fy
    set distance [expr {abs($px - $fx) + abs($py - $fy)}]
    set longest  [expr {max($longest, $distance)}]
    if {$distance > $end_limit} {
      lappend far_ends [format "%s %.0f um" $port $distance]
    }
  }
  lassign [pin_centre $scan_in] ix iy
  lassign [pin_centre $scan_out] ox oy
  puts [format "chain %2d  head %6.1f um from %s, tail %6.1f um from %s" $chain \
    [expr {abs($ix - [lindex [inst_centre [lindex $flops 0]] 0]) + abs($iy - [lindex [inst_centre [lindex $flops 0]] 1])}] $scan_in \
    [expr {abs($ox - [lindex [inst_centre [lindex $flops end]] 0]) + abs($oy - [lindex [inst_centre [lindex $flops end]] 1])}] $scan_out]
}
check [expr {[dict size $elements] == 24 && [llength $far_ends] == 0}] \
  [format "chain heads and tails within %.0f um of their ports (longest %.1f um) %s" $end_limit $longest [lrange $far_ends 0 3]]

# ----------------------------------------------------------------------------
# Lockups against the built tree
# ----------------------------------------------------------------------------

# From the clock tree on, each chain is followed pin by pin through the
# netlist, and every link between flops of different clocks or different
# top-level branches of the built tree must pass a lockup latch, unless it
# runs from a falling-edge flop to a rising-edge one, which is half a cycle
# long already. The branches
# are read from the tree: below each clock port the single-load repeaters are
# the trunk, and each load of the first net that fans out starts a branch.
proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV|CLKBUF)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm GCLK] }
  if {[passes_through $inst]} { return [$inst findITerm Y] }
  return NULL
}

# Register sinks below a clock pin
proc sinks_below {load} {
  set found   {}
  set pending [list [$load getInst]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    set output [clock_output $inst]
    if {$output eq "NULL"} {
      if {![[$inst getMaster] isBlock]} { lappend found [$inst getName] }
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} { lappend pending [$next getInst] }
    }
  }
  return $found
}

# Loads that reach no register (macro taps, dummy loads) are left out, so
# the trunk ends at the first net with two loads that reach registers.
proc tree_of {port} {
  set found [dict create]
  set net   [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set live {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sinks [sinks_below $iterm]
      if {[llength $sinks] > 0} { lappend live [list $iterm $sinks] }
    }
    if {[llength $live] != 1} break
    set output [clock_output [[lindex $live 0 0] getInst]]
    if {$output eq "NULL"} break
    set net [$output getNet]
  }
  foreach item $live {
    lassign $item load sinks
    foreach name $sinks {
      dict set found $name "$port/[[$load getInst] getName]"
    }
  }
  return $found
}

# Instance that drives a pin through buffers and inverters, or the port name
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![passes_through $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Scan input pins of an element: SI, D of a lockup, or the scan mux inputs
proc scan_inputs {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} { return {} }
  if {[$inst findITerm SI] ne "NULL"} { return [list [$inst findITerm SI]] }
  if {[regexp {^DLL|^DHL} [[$inst getMaster] getName]]} { return [list [$inst findITerm D]] }
  set mux [$block findInst "${name}_scan_mux"]
  if {$mux eq "NULL"} { return {} }
  return [lmap pin {A1 A2 B1 B2} {$mux findITerm $pin}]
}

if {$stage in {cts final}} {
  set branch_of [dict merge [tree_of clk] [tree_of tck]]
  set branches  [lsort -unique [dict values $branch_of]]
  puts "top-level branches of the built tree: [join $branches {, }]"

  set broken    {}
  set unlatched {}
  set crossings 0
  dict for {chain list} $elements {
    lassign [dict get $ports $chain] scan_in scan_out
    set source  $scan_in
    set last    {}
    set latched 0
    foreach item $list {
      lassign $item kind name edge
      set linked [lmap pin [scan_inputs $name] {scan_source $pin}]
      if {$source ni $linked} {
        lappend broken "$name (not after $source)"
      }
      if {$kind eq "lockup"} {
        set latched 1
      } else {
        set here [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "none"}]
        set half [expr {[lindex $last 2] eq "fall" && $edge eq "rise"}]
        if {$last ne "" && $here ne [lindex $last 1]} {
          incr crossings
          if {!$latched && !$half} {
            lappend unlatched "[lindex $last 0] -> $name"
          }
        }
        set last    [list $name $here $edge]
        set latched 0
      }
      set source $name
    }
    set pad [[[ord::get_db_block] findBTerm $scan_out] getNet]
    set tail_source {}
    foreach iterm [$pad getITerms] {
      if {[$iterm isOutputSignal]} {
        set tail_source [scan_source [[$iterm getInst] findITerm A]]
        if {![passes_through [$iterm getInst]]} { set tail_source [[$iterm getInst] getName] }
      }
    }
    if {$tail_source ne $source} {
      lappend broken "$scan_out (not after $source)"
    }
  }
  check [expr {[llength $branches] > 1 && [llength $broken] == 0}] \
    "chain definition matches the netlist link by link ([llength $broken] broken) [lrange $broken 0 3]"
  check [expr {[llength $unlatched] == 0}] \
    "every link across clocks or top-level branches passes a lockup ($crossings crossings, [llength $unlatched] without) [lrange $unlatched 0 3]"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every group holds its full set of kinds, every spare input sits on the
# group's tie-low net, no spare output is connected, and every flop lies
# within SPARE_REACH of a group's centre. The spares that a metal ECO has
# taken, listed one per line in SPARES_USED, are wired and must be.
set taken [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      dict set taken [lindex $line 0] 0
    }
  }
  close $file
}
set groups     [dict create]
set members_of [dict create]
set spare_area 0.0
set wired      {}
foreach inst $cells {
  if {![regexp {^(spare_g[0-9]+)_([a-z]+)[0-9]*$} [$inst getName] -> group kind]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  dict lappend groups $group $kind
  dict lappend members_of $group $inst
  if {[dict exists $taken [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      dict set taken [$inst getName] 1
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL"} {
      lappend wired [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {![$iterm isOutputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
      lappend wired [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set kinds   {ao aoi buf buf flop inv inv nand nand nor nor oai tie xnor}
set partial {}
dict for {group members} $groups {
  if {[lsort $members] ne $kinds} {
    lappend partial $group
  }
}
check [expr {[dict size $groups] > 0 && [llength $partial] == 0}] \
  "spare groups complete ([dict size $groups] groups, [llength $partial] partial) [lrange $partial 0 3]"
check [expr {[llength $wired] == 0}] "spare inputs tied low and outputs open ([llength $wired] pins off) [lrange $wired 0 3]"
if {[dict size $taken] > 0} {
  set idle [dict keys [dict filter $taken value 0]]
  check [expr {[llength $idle] == 0}] \
    "spares taken by the metal ECO drive logic ([dict size $taken] taken, [llength $idle] idle) [lrange $idle 0 3]"
}

set centres {}
dict for {group members} $members_of {
  set lx Inf; set ly Inf; set ux -Inf; set uy -Inf
  foreach inst $members {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  lappend centres [list [expr {($lx + $ux) / 2 / $dbu}] [expr {($ly + $uy) / 2 / $dbu}]]
}
set reach    $::env(SPARE_REACH)
set farthest 0.0
set far_flop ""
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set nearest Inf
  foreach centre $centres {
    lassign $centre gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_flop [$inst getName]
  }
}
check [expr {[llength $centres] > 0 && $farthest <= $reach}] \
  [format "every flop within %.1f um of a spare group (farthest %.1f um, %s); spares %.1f um2, %.2f%% of cell area" \
    $reach $farthest $far_flop $spare_area [expr {100 * $spare_area / $cell_area}]]

puts ""
if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed, $scan_flops scan flops"
