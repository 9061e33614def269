# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched in placement order
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set chains 24

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

# Walks back from a clock pin through buffers, inverters and clock gates.
# Returns the source port, the number of inversions and the outermost gate.
proc clock_source {iterm} {
  set inversions 0
  set gate       NULL
  set net        [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inversions $gate]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
      set net  [[$inst findITerm CLK] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list {} $inversions $gate]
}

# Source port of a net seen through buffers, or an empty string
proc port_behind_buffers {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

# The SDFH and SDFL flops take SI on the cell. The asynchronous reset flops
# take it on input B1 of the AO22 mux that the scan swap put in front of D.
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]} $master]} {
    set scan_input [$inst findITerm SI]
    set enable     [[$inst findITerm SE] getNet]
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL"} {
      utl::error FLW 20 "[$inst getName] has no scan mux; run the scan swap first."
    }
    set scan_input [$mux findITerm B1]
    set enable     [[$mux findITerm B2] getNet]
  } else {
    continue
  }
  if {[port_behind_buffers $enable] ne "scan_en"} {
    utl::error FLW 21 "The scan enable of [$inst getName] does not come from scan_en."
  }

  lassign [clock_source [$inst findITerm CLK]] root inversions gate
  if {$root eq ""} {
    utl::error FLW 22 "The clock of [$inst getName] comes from no port."
  }
  if {[string match SDFL* $master]} {
    incr inversions
  }

  set box [$inst getBBox]
  set cell [dict create \
    inst      $inst \
    name      [$inst getName] \
    input     $scan_input \
    output    [$inst findITerm QN] \
    clock     [[$inst findITerm CLK] getNet] \
    root      $root \
    gate      [expr {$gate eq "NULL" ? "" : [$gate getName]}] \
    edge      [expr {$inversions % 2 ? "fall" : "rise"}] \
    x         [expr {([$box xMin] + [$box xMax]) / 2}] \
    y         [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend cells $cell
}

# Clock gate test enables
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[port_behind_buffers [[$inst findITerm SE] getNet]] ne "scan_en"} {
      utl::error FLW 23 "The test enable of clock gate [$inst getName] is not on scan_en."
    }
  }
}

# Lockups go in here only where a chain changes clock. Where it crosses a
# top-level branch of the built tree, the clock-tree hook adds them.
set population [dict create]
foreach cell $cells {
  dict incr population [dict get $cell root]
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $population] 0]

set index 0
foreach cell $cells {
  dict set cell group [dict get $cell root]
  lset cells $index $cell
  incr index
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, nor launch a lockup
# latch from one, because the crossing check then sees a second fanout.
# First stages are found by structure: a flop whose D cone reaches a flop of
# another clock within three gates, or whose D or reset comes straight from
# an asynchronous reset port.
set clock_of [dict create]
foreach cell $cells {
  dict set clock_of [dict get $cell name] [dict get $cell root]
}

proc flop_clock {inst clock_of} {
  set name [$inst getName]
  if {[dict exists $clock_of $name]} {
    return [dict get $clock_of $name]
  }
  set pin [clock_pin $inst]
  if {$pin eq "NULL"} {
    return {}
  }
  return [lindex [clock_source $pin] 0]
}

proc cone_sources {net depth} {
  set found   {}
  set pending [list [list $net 0]]
  set seen    [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 400} {
    set pending [lassign $pending item]
    lassign $item net level
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      lappend found [list port [$port getName] $level]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      lappend found [list inst $inst $level]
      continue
    }
    set next [expr {[is_buffer [[$inst getMaster] getName]] ? $level : $level + 1}]
    if {$next > $depth} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [list [$iterm getNet] $next]
      }
    }
  }
  return $found
}

set first_stages [dict create]
foreach cell $cells {
  set inst  [dict get $cell inst]
  set pins  [list [[$inst findITerm D] getNet]]
  set reset [$inst findITerm RESETN]
  if {$reset ne "NULL"} {
    lappend pins [$reset getNet]
  }
  foreach net $pins {
    foreach source [cone_sources $net 3] {
      lassign $source kind object level
      if {$kind eq "port"} {
        if {$object in {rst_n trst_n} && $level <= 1} {
          dict set first_stages [dict get $cell name] $object
        }
      } elseif {[flop_clock $object $clock_of] ni [list [dict get $cell root] {}]} {
        dict set first_stages [dict get $cell name] [$object getName]
      }
    }
  }
}
dict for {name source} $first_stages {
  puts "Scan stitch: $name is a first stage behind $source"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Falling-edge flops lead the chain that holds the side clocks, so each one
# feeds a rising-edge flop half a cycle later and is a true shift stage.
# Behind a rising-edge flop it would copy that flop in the same cycle.
set heads  {}
set side   {}
set main   {}
foreach cell $cells {
  if {[dict get $cell edge] eq "fall"} {
    lappend heads $cell
  } elseif {[dict get $cell root] ne $main_clock} {
    lappend side $cell
  } else {
    lappend main $cell
  }
}
set side [lsort -command {apply {{a b} {string compare [dict get $a root] [dict get $b root]}}} $side]

# Boustrophedon over columns from west to east, columns sqrt(3/density)
# wide, which keeps the mean hop near its minimum.
proc snake {members west_to_east} {
  if {[llength $members] < 2} {
    return $members
  }
  set xs {}
  set ys {}
  foreach cell $members {
    lappend xs [dict get $cell x]
    lappend ys [dict get $cell y]
  }
  set xs     [lsort -integer $xs]
  set ys     [lsort -integer $ys]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set column [expr {max(500, sqrt(3.0 * $width * $height / [llength $members]))}]

  set keyed {}
  foreach cell $members {
    set offset [expr {$west_to_east ? [dict get $cell x] - [lindex $xs 0] : [lindex $xs end] - [dict get $cell x]}]
    set slot   [expr {int($offset / $column)}]
    set rise   [expr {$slot % 2 ? -[dict get $cell y] : [dict get $cell y]}]
    lappend keyed [list $slot $rise $cell]
  }
  # lsort is stable, so the secondary key is sorted first
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc sort_by {members key order} {
  set keyed {}
  foreach cell $members {
    lappend keyed [list [dict get $cell $key] $cell]
  }
  return [lmap item [lsort -integer $order -index 0 $keyed] {lindex $item 1}]
}

# Half a strip: the group (ungated, or one gate's flops) of the lowest flop
# first, going up, then each other group in turn, coming down and going up
# again. The half going down is the same sequence reversed, so either way
# the half's outer end is its lowest flop.
proc strip_half {members direction} {
  set groups [dict create]
  set lowest {}
  foreach cell $members {
    dict lappend groups [dict get $cell gate] $cell
    if {$lowest eq "" || [dict get $cell y] < [dict get $lowest y]} {
      set lowest $cell
    }
  }
  if {$lowest eq ""} {
    return {}
  }
  set first    [dict get $lowest gate]
  set sequence [sort_by [dict get $groups $first] y -increasing]
  set order    -decreasing
  foreach gate [lsort [dict keys $groups]] {
    if {$gate eq $first} continue
    set sequence [concat $sequence [sort_by [dict get $groups $gate] y $order]]
    set order    [expr {$order eq "-decreasing" ? "-increasing" : "-decreasing"}]
  }
  if {$direction eq "up"} {
    return $sequence
  }
  return [lreverse $sequence]
}

# Chain lengths
set total  [llength $cells]
set base   [expr {$total / $chains}]
set extra  [expr {$total % $chains}]
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
  lappend lengths [expr {$base + ($c < $extra)}]
}
set lead_count [expr {[llength $heads] + [llength $side]}]
if {$lead_count > $base} {
  utl::error FLW 24 "$lead_count falling-edge and side-clock flops do not fit one chain of $base."
}

# The scan ports sit on the south edge, so each chain is a vertical strip of
# equal count, west to east. It runs north up the western half of its strip
# and back south down the eastern half, so that both ends lie at the strip's
# southern end, next to its chain's ports. The strip
# nearest the side clocks' flops starts with them.
set main [sort_by $main x -increasing]
set side_strip 0
if {$lead_count > 0} {
  set sum 0
  foreach cell [concat $heads $side] {
    incr sum [dict get $cell x]
  }
  set mean_x [expr {$sum / $lead_count}]
  set west 0
  foreach cell $main {
    if {[dict get $cell x] < $mean_x} {
      incr west
    }
  }
  set side_strip [expr {min($chains - 1, $west / $base)}]
}

set bands {}
set start 0
for {set c 0} {$c < $chains} {incr c} {
  set count [lindex $lengths $c]
  set band  {}
  if {$c == $side_strip} {
    set count [expr {$count - $lead_count}]
    set band  [concat $heads [snake $side 1]]
  }
  set members [lrange $main $start [expr {$start + $count - 1}]]
  incr start $count

  # Each gated branch is visited in one run, so that the chain enters and
  # leaves it once and a gate hung on another top-level branch costs two
  # lockups, not one at every step between gated and ungated neighbours.
  set half  [expr {[llength $members] / 2}]
  set north [strip_half [lrange $members 0 [expr {$half - 1}]] up]
  set south [strip_half [lrange $members $half end] down]
  lappend bands [concat $band $north $south]
}

# ----------------------------------------------------------------------------
# Lockups and chain ends
# ----------------------------------------------------------------------------

# A lockup goes between two flops of one edge whose groups differ. A chain
# end and a lockup's launching flop must not be a first stage: such a flop
# swaps places with the nearest earlier flop of its group that is free.
proc needs_lockup {from to} {
  return [expr {[dict get $from group] ne [dict get $to group] && [dict get $from edge] eq [dict get $to edge]}]
}

set repaired 0
for {set c 0} {$c < $chains} {incr c} {
  set band [lindex $bands $c]
  set last [expr {[llength $band] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set here [lindex $band $i]
    set tail [expr {$i == $last || [needs_lockup $here [lindex $band [expr {$i + 1}]]]}]
    if {!$tail || ![dict exists $first_stages [dict get $here name]]} continue
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $band $j]
      if {[dict get $other group] eq [dict get $here group]
          && [dict get $other edge] eq [dict get $here edge]
          && ![dict exists $first_stages [dict get $other name]]} {
        lset band $i $other
        lset band $j $here
        incr repaired
        break
      }
    }
    if {$j < 0} {
      utl::error FLW 25 "No flop can take the place of first stage [dict get $here name] in chain $c."
    }
  }
  lset bands $c $band
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The scan ports keep the slice's positions (flow/pins.tcl), which run west
# to east in chain order, so strip b takes the port pair of chain b and its
# ends lie south, near that pair.
set port_of [dict create]
for {set b 0} {$b < $chains} {incr b} {
  dict set port_of $b $b
}

# Each band's ports, with their distance from the chain ends
proc pin_point {port} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}] \
               [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master  [$db findMaster BUFx2_ASAP7_75t_L]
set rising_lockup  [$db findMaster DLLx1_ASAP7_75t_L]
set falling_lockup [$db findMaster DHLx1_ASAP7_75t_L]

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc output_net {cell} {
  set iterm [dict get $cell output]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[dict get $cell name]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Removes a tie net, and its tie cell, once the tie drives nothing else
proc release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set lockups  0
set records  [dict create]
set summary  [dict create]
dict for {b c} $port_of {

  # Scan input buffer
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$c"]
  set net    [odb::dbNet_create $block "scan_in_buffered_$c"]
  [$buffer findITerm A] connect [port_net "scan_in\[$c\]"]
  [$buffer findITerm Y] connect $net
  place_at $buffer [pin_point "scan_in\[$c\]"]

  set previous {}
  set position 0
  set parity   0
  set lines    {}
  foreach cell [lindex $bands $b] {
    if {$previous ne "" && [needs_lockup $previous $cell]} {
      set master  [expr {[dict get $previous edge] eq "rise" ? $rising_lockup : $falling_lockup}]
      set latch   [odb::dbInst_create $block $master "scan_lockup_$lockups"]
      set latched [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm CLK] connect [dict get $previous clock]
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $latched
      place_at $latch [list [dict get $previous x] [dict get $previous y]]
      lappend lines [list lockup $c $position [$latch getName] [dict get $previous root] \
                       [expr {[dict get $previous edge] eq "rise" ? "low" : "high"}] - $parity]
      set net $latched
      incr lockups
    }

    set input [dict get $cell input]
    set tie   [$input getNet]
    $input disconnect
    release_tie $tie
    $input connect $net
    set net [output_net $cell]

    set parity [expr {!$parity}]
    lappend lines [list flop $c $position [dict get $cell name] [dict get $cell root] \
                     [dict get $cell edge] - $parity]
    incr position
    set previous $cell
  }

  # Scan output buffer, in place of the RTL's tie. An output buffer that the
  # flow put on the port is kept and takes the chain in place of its tie.
  set pad    [port_net "scan_out\[$c\]"]
  set driver [net_driver $pad]
  if {$driver ne "NULL" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie    [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    release_tie $tie
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[llength [$pad getITerms]] > 0} {
        utl::error FLW 26 "scan_out\[$c\] drives logic as well as its port."
      }
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
    [$buffer findITerm Y] connect $pad
    place_at $buffer [pin_point "scan_out\[$c\]"]
  }
  [$buffer findITerm A] connect $net

  dict set summary $c [list $position $parity]
  dict set records $c $lines
}

# Tie nets that no scan input uses any more
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    release_tie $net
  }
}

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set path $::env(SCAN_CHAINS_FILE)
} else {
  set path $::env(RESULTS_DIR)/scan_chains.txt
}
set file [open $path w]
puts $file "# chain   index  scan_in  scan_out  length  inverting"
puts $file "# flop    chain  position  instance  clock  edge  branch  parity"
puts $file "# lockup  chain  position  instance  clock  phase  branch  parity"
puts $file "# first   instance  source (a synchronizer first stage)"
for {set c 0} {$c < $chains} {incr c} {
  lassign [dict get $summary $c] length parity
  puts $file [format "chain   %-2d  scan_in\[%d\]  scan_out\[%d\]  %d  %d" $c $c $c $length $parity]
}
for {set c 0} {$c < $chains} {incr c} {
  foreach line [dict get $records $c] {
    lassign $line kind chain position name root edge branch parity
    puts $file [format "%-7s %-2d %4d  %s  %s  %s  %s  %d" $kind $chain $position $name $root $edge $branch $parity]
  }
}
dict for {name source} $first_stages {
  puts $file [format "first   %s  %s" $name $source]
}
close $file

set counts [lsort -integer [lmap {c item} $summary {lindex $item 0}]]
puts "Scan stitch: $total flops in $chains chains of [lindex $counts 0] to [lindex $counts end],\
 $lockups lockup latches, $repaired first stages moved off chain ends and lockups"
puts "Scan stitch: chain definition in $path"
