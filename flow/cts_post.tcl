# ----------------------------------------------------------------------------
# cts_post.tcl    Macro taps, gate and port balance, timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so the SDC is read again with the
# tree marked as built. ORFS has unset SDC_FILE by this step.
if {![info exists ::env(POST_CTS_SDC_FILE)]} {
  utl::error FLW 40 "POST_CTS_SDC_FILE must name the flow's SDC."
}
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early rising arrival of the clock at a pin for one corner, in ps
proc clock_arrival {pin corner} {
  set best   {}
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] && $scene eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$best eq "" || $time < $best} {
        set best $time
      }
    }
  }
  $paths finish
  return $best
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Wrapper registers
# ----------------------------------------------------------------------------

# The registers that launch into a macro's inputs, found through at most two
# gates (the inverter after QN and a scan or BIST select).
# ----------------------------------------------------------------------------
# Wrapper registers
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The registers that launch into a macro's inputs, found through at most two
# gates (the inverter after QN and a scan or BIST select).
proc input_registers {macro} {
  set found   [dict create]
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
      continue
    }
    set next [expr {[is_repeater $inst] ? $level : $level + 1}]
    if {$next > 2 || [[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [list [$input getNet] $next]
      }
    }
  }
  return [dict values $found]
}

# The registers that capture a macro's read data, found through at most two
# gates (the scan bypass select and a buffer)
proc output_registers {macro} {
  set found   [dict create]
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] in {D SI}} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      set next [expr {[is_repeater $inst] ? $level : $level + 1}]
      if {$next > 2 || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    }
  }
  return [dict values $found]
}

# Buffer outputs of the ungated tree below a port, with their locations,
# leaving out the macro branches built here
proc tree_taps {port existing} {
  set block   [ord::get_db_block]
  set taps    {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater $inst] || ![dict exists $existing [$inst getName]]
          || [string match macro_clock_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend taps [list $output [$inst findITerm Y] $x $y]
      lappend pending $output
    }
  }
  return $taps
}

# Taps with their early arrival at one corner
proc timed_taps {port existing corner} {
  set timed {}
  foreach tap [tree_taps $port $existing] {
    lassign $tap net driver x y
    set time [clock_arrival [sta_pin $driver] $corner]
    if {$time ne ""} {
      lappend timed [list $net $time $x $y]
    }
  }
  return $timed
}

# Earliest and latest clock arrival over a list of registers
proc arrival_range {registers corner} {
  set earliest {}
  set latest   {}
  foreach register $registers {
    set time [clock_arrival [sta_pin [$register findITerm CLK]] $corner]
    if {$time eq ""} continue
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return [list $earliest $latest]
}

# Repeaters that a moved pin has left driving nothing. Spare buffers drive
# nothing too, and are dont_touch.
proc drop_idle_repeaters {} {
  set block   [ord::get_db_block]
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set dropped 1
    }
  }
}

# No repeaters go into the builder's nets after CTS. repair_clock_nets at
# 40 um put 19 of them into the H-tree's upper levels and spread the
# register arrivals from 45 to 165 ps at SS.
proc settle_clock_nets {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The builder hangs the roots of its register tree and its gate tree on one
# net from the west clk pin to the core centre, about 100 um unbuffered,
# which left 88 ps of slew at TT at the roots. That net becomes the trunk:
# repeaters at most 40 um apart from the pin to the roots, which delays both
# roots alike and so keeps the tree's balance.
set ::repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_spacing     40
set macro_spacing     60

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters from (x0, y0) to (x1, y1), at most spacing um apart, fed from a
# net; returns the net that the last one drives
proc repeater_chain {feed x0 y0 x1 y1 spacing prefix} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}]
  set count  [expr {max(1, int(ceil($length / $spacing)))}]
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {double($k) / $count}]
    set repeater [odb::dbInst_create $block $::repeater_master "${prefix}_$k"]
    set output   [odb::dbNet_create $block "${prefix}_${k}_net"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $repeater setPlacementStatus PLACED
    set feed $output
  }
  return $feed
}

set trunk_net [[[ord::get_db_block] findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set trunk_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
if {[llength [$trunk_net getBTerms]] > 0} {
  set source [[lindex [[lindex [$trunk_net getBTerms] 0] getBPins] 0] getBBox]
  set x0 [expr {([$source xMin] + [$source xMax]) / 2}]
  set y0 [expr {([$source yMin] + [$source yMax]) / 2}]
} else {
  set driver {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [location_of $driver] x0 y0
}
set x1 0
set y1 0
foreach iterm $loads {
  lassign [location_of $iterm] x y
  set x1 [expr {$x1 + $x / [llength $loads]}]
  set y1 [expr {$y1 + $y / [llength $loads]}]
}
set trunk_end [repeater_chain $trunk_net $x0 $y0 $x1 $y1 $trunk_spacing clock_trunk]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $trunk_end
}
puts "Clock tree: trunk of [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron] / $trunk_spacing)))}] repeaters to [llength $loads] roots"
settle_clock_nets

# ----------------------------------------------------------------------------
# Heavy tree nets
# ----------------------------------------------------------------------------

# The builder ends each H-tree branch on up to 15 leaf buffers. Where those
# spread over 50 um, the far leaf buffers' inputs reached 68 ps of slew at
# TT on the routed database of R12, over the 60 ps budget. The driver of a
# tree net whose slowest load is over the target here (estimated wires, slow
# corner) is cloned on its own input net, and each copy drives the loads on
# its side of the net's longer axis, so both halves keep the tree's depth.
# The split comes ahead of the macro taps, which are chosen by arrival, and
# again after the gate and port moves and the lockups, which add loads.
# The target leaves room for the step to extracted wires: on one R12 net the
# estimate at SS read 16 ps under the extracted slew at TT.
set ::tree_slew_target 42
set ::tree_split_index 0

proc tree_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc split_tree_net {net} {
  set block  [ord::get_db_block]
  set driver [[net_driver $net] getInst]
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [location_of $iterm] [list $iterm]]
    }
  }
  set box   [$net getTermBBox]
  set index [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set loads [lsort -integer -index $index $loads]
  set half  [expr {[llength $loads] / 2}]
  incr ::tree_split_index
  set clone [odb::dbInst_create $block [$driver getMaster] "clock_split_$::tree_split_index"]
  set split [odb::dbNet_create $block "clock_split_${::tree_split_index}_net"]
  $split setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $split setNonDefaultRule [$net getNonDefaultRule]
  }
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $split
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] inst [list $clone $driver] {
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + double([lindex $load 0]) / [llength $group]}]
      set y [expr {$y + double([lindex $load 1]) / [llength $group]}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  foreach load [lrange $loads 0 [expr {$half - 1}]] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $split
  }
}

# A copy lands at the centre of its loads, which on a wide core can be far
# from the tree buffer that feeds it. Every copy whose input is over the
# target at SS, on a net driven by a tree buffer, is fed through one
# BUFx12f halfway to it (run D2: 90.0 to 33.4 ps at SS from placement).
# Copies on a clock gate's net are left alone, because a repeater there
# would delay half of one gate's registers against the other half.
set ::feed_index 0

proc feed_far_copies {} {
  set block [ord::get_db_block]
  settle_clock_nets
  set far {}
  foreach inst [$block getInsts] {
    if {![string match clock_split_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set net   [$input getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        || [[$driver getInst] isDoNotTouch]} continue
    set slew [get_property [sta_pin $input] slew_max]
    if {$slew > $::tree_slew_target} {
      lappend far [list $slew $input $driver]
    }
  }
  foreach item $far {
    lassign $item slew input driver
    set net [$input getNet]
    lassign [location_of $driver] x0 y0
    lassign [location_of $input] x1 y1
    incr ::feed_index
    set repeater [odb::dbInst_create $block $::repeater_master "clock_feed_$::feed_index"]
    set output   [odb::dbNet_create $block "clock_feed_${::feed_index}_net"]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $input disconnect
    $input connect $output
    $repeater setLocation [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]
    $repeater setPlacementStatus PLACED
    puts [format "Clock tree: %s, %.1f ps at the slow corner, fed through %s" \
            [[$input getInst] getName] $slew [$repeater getName]]
  }
  settle_clock_nets
  puts "Clock tree: [llength $far] far copies fed through repeaters"
}

# The slice's script defines split_heavy_tree_nets and calls it at once, so
# the rule is attached when the definition is made: the definition is
# renamed and called first by a procedure of the same name.

# A clock gate drives its own tree's root buffer and any copies of it on
# one net, which the split leaves alone. In R17 two pins on the net of
# engine 0's gate read 70.9 and 70.3 ps at SS on the extracted wires, so a
# gate whose loads are over the target is given the next stronger ICG.
set ::gate_masters {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

proc strengthen_gates {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set index [lsearch -exact $::gate_masters [[$inst getMaster] getName]]
    if {$index < 0} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set slew [tree_slew $net]
    while {$slew > $::tree_slew_target && $index < [llength $::gate_masters] - 1} {
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $::gate_masters $index]]
      settle_clock_nets
      set next [tree_slew $net]
      puts [format "Clock tree: %s to %s, %.1f to %.1f ps at the slow corner" \
              [$inst getName] [lindex $::gate_masters $index] $slew $next]
      set slew $next
      incr count
    }
  }
  puts "Clock tree: $count clock gate swaps"
}

proc split_heavy_tree_nets {} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    settle_clock_nets
    set heavy {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
          || [[$driver getInst] isDoNotTouch]} continue
      if {[llength [$net getITerms]] < 5} continue
      set slew [tree_slew $net]
      if {$slew > $::tree_slew_target} {
        lappend heavy [list $slew $net]
      }
    }
    if {[llength $heavy] == 0} break
    foreach item $heavy {
      lassign $item slew net
      puts [format "Clock tree: %s, %.1f ps at the slow corner, split in two" [$net getName] $slew]
      split_tree_net $net
      incr count
    }
  }
  settle_clock_nets
  puts "Clock tree: $count heavy tree nets split"
  feed_far_copies
  strengthen_gates
}

split_heavy_tree_nets

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# Each macro's clock must lead its input registers by 55 ps at FF, which
# covers the macros' input hold with the typical view's 10% derate. The
# target holds 5 ps more for the step from estimated to extracted wires.
# The read data reaches its capture registers 196 ps after the macro clock at
# FF, so a lead of more than 140 ps over the latest of them costs hold
# buffers on the read path.
set lead_target   60
set read_lead_max 140
set fast_corner   fast

# A macro clock pin loads 25 fF, ten times a tree buffer's input, and would
# slow the branch it joins past the slew limit. Each macro therefore gets a
# buffer of its own beside the pin, fed from a net of the register tree.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macros {}
set index  0
dict for {name root} $::macro_clock_nets {
  set macro     [$block findInst $name]
  set registers [input_registers $macro]
  set captures  [output_registers $macro]
  if {[llength $registers] == 0 || [llength $captures] == 0} {
    utl::error FLW 41 "No register drives or captures macro $name."
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net

  # Beside the pin, one micron out from the macro edge that holds it
  set pin [[$macro findITerm clk] getBBox]
  set box [$macro getBBox]
  set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 1000 - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 1000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend macros [list $macro $buffer $registers $captures $root $x $y]
  incr index
}

# Lead of a macro's clock over its earliest input register, and over its
# latest capture register
proc macro_leads {macro registers captures corner} {
  set earliest [lindex [arrival_range $registers $corner] 0]
  set latest   [lindex [arrival_range $captures $corner] 1]
  if {$earliest eq "" || $latest eq ""} {
    utl::error FLW 43 "The registers of [$macro getName] have no clock."
  }
  set own [clock_arrival [sta_pin [$macro findITerm clk]] $corner]
  if {$own eq ""} {
    return [list -1e9 1e9 $earliest $latest]
  }
  return [list [expr {$earliest - $own}] [expr {$latest - $own}] $earliest $latest]
}

# Long clock wires get repeaters every 40 um. At the default of 173 um the
# root input kept over 90 ps of slew at typical, half again the limit.
settle_clock_nets

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# The tap must be early enough for the input lead and late enough for the
# read lead, each with an allowance for the macro branch. The allowance
# starts at 20 ps. For a macro that falls short it becomes the larger of the
# old allowance plus the shortfall and the delay that the branch from the
# tap just tried has shown, so that tap is not taken again. In trial R13a
# a growth by the shortfall alone chose the same tap in all five rounds and
# left u_bank2_hi 5 ps short. Inside the window the nearest tap wins. With
# no tap in it, the input lead wins and the latest early-enough tap is
# taken, with one picosecond counted against ten microns of distance.
set allowance [dict create]
set tried     [dict create]
foreach item $macros {
  dict set allowance [[lindex $item 0] getName] 20
}
for {set round 0} {$round < 8} {incr round} {
  set taps [timed_taps clk $existing $fast_corner]

  foreach item $macros {
    lassign $item macro buffer registers captures root x y
    set name [$macro getName]
    lassign [macro_leads $macro $registers $captures $fast_corner] lead read_lead earliest latest
    if {$round > 0 && $lead >= $lead_target} continue
    if {$round > 0} {
      set branch [expr {$earliest - $lead - [dict get $tried $name]}]
      dict set allowance $name [expr {max([dict get $allowance $name] + $lead_target - $lead, $branch + 1)}]
    }
    set ceiling [expr {$earliest - $lead_target - [dict get $allowance $name]}]
    set floor   [expr {$latest - $read_lead_max - [dict get $allowance $name]}]
    set best    {}
    set fallback {}
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      if {$time > $ceiling} continue
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
      if {$time >= $floor && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $net $distance $tap_x $tap_y $time]
      }
      set cost [expr {$ceiling - $time + $distance / 10.0}]
      if {$fallback eq "" || $cost < [lindex $fallback 1]} {
        set fallback [list $net $cost $tap_x $tap_y $time]
      }
    }
    if {$best eq ""} {
      set best $fallback
    }
    if {$best eq ""} {
      lassign [lindex [lsort -real -index 1 $taps] 0] net time
      set best [list $net 0 $x $y $time]
    }
    dict set tried $name [lindex $best 4]
    # A repeater at the tap takes the wire off the tree net, and more every
    # 60 um carry it to the macro's own buffer beside the pin. At 40 um the
    # five repeaters to the far corner left the egress macro 52.9 ps ahead
    # of its registers at FF, under the 55 ps it needs.
    regsub -all {[^A-Za-z0-9]+} $name _ prefix
    set prefix "macro_clock_repeater_$prefix"
    foreach inst [$block getInsts] {
      if {[string match "${prefix}_*" [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [repeater_chain [lindex $best 0] [lindex $best 2] [lindex $best 3] $x $y $macro_spacing $prefix]
  }

  drop_idle_repeaters
  settle_clock_nets

  set short 0
  foreach item $macros {
    lassign $item macro buffer registers captures
    if {[lindex [macro_leads $macro $registers $captures $fast_corner] 0] < $lead_target} {
      incr short
    }
  }
  if {$short == 0} break
}

foreach item $macros {
  lassign $item macro buffer registers captures
  set name [$macro getName]
  lassign [macro_leads $macro $registers $captures $fast_corner] lead read_lead
  puts [format "Clock tree: %-32s from %-28s lead %6.1f ps, read lead %6.1f ps at %s" \
          $name [[[$buffer findITerm A] getNet] getName] $lead $read_lead $fast_corner]
  if {$lead < $lead_target} {
    utl::warn FLW 42 "Macro $name leads its registers by [format %.1f $lead] ps, under $lead_target."
  }
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The builder puts the clock gates on a tree of their own, so the engines,
# the expander, the tweak unit and the MBIST sequencers were clocked 80 to
# 110 ps ahead of the other registers at SS, and every short path out of
# them took hold buffers. Each gate's clock pin moves to the tree net within
# 45 um whose arrival puts the mean of its registers nearest the mean of the
# ungated ones.
set slow_corner slow
set gate_reach  45

# Clock gate that a register's clock comes through, or the clk port
proc clock_source {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return clk
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![is_repeater $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_arrivals {corner} {
  set block    [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [$inst findITerm CLK] eq "NULL"} continue
    set source [clock_source $inst]
    if {$source eq ""} continue
    set time [clock_arrival [sta_pin [$inst findITerm CLK]] $corner]
    if {$time ne ""} {
      dict lappend arrivals $source $time
    }
  }
  return $arrivals
}

# The repeaters that the macro rounds added are taps too from here on.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

set arrivals [register_arrivals $slow_corner]
set target   [mean_of [dict get $arrivals clk]]
set taps     [timed_taps clk $existing $slow_corner]
dict for {name times} $arrivals {
  if {$name eq "clk"} continue
  set gate  [$block findInst $name]
  set pin   [$gate findITerm CLK]
  set own   [clock_arrival [sta_pin $pin] $slow_corner]
  set wish  [expr {$target - ([mean_of $times] - $own)}]
  lassign [$gate getLocation] x y
  set best {}
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
    if {$distance > $gate_reach} continue
    set miss [expr {abs($time - $wish)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss $time]
    }
  }
  if {$best eq ""} continue
  puts [format "Clock tree: %-44s own %6.1f ps, wish %6.1f ps, tap %6.1f ps" $name $own $wish [lindex $best 2]]
  $pin disconnect
  $pin connect [lindex $best 0]
}
drop_idle_repeaters
settle_clock_nets

set arrivals [register_arrivals $slow_corner]
dict for {name times} $arrivals {
  puts [format "Clock tree: %-44s %5d registers, mean %6.1f ps at %s" \
          $name [llength $times] [mean_of $times] $slow_corner]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival over the registers at the
# ports, and each of those must lie within 5% of the period of that mean.
# A port register more than 30 ps from the mean at SS moves to the nearest
# leaf net within 40 um whose registers arrive within 15 ps of the mean, at
# most four to a leaf so that its arrival stays put, else to the nearest
# tree net within 40 um that arrives that close to the mean. Tighter
# windows moved 200 to 400 registers and left the worst further out (51 to
# 105 ps), because the added loads and repeaters moved the leaves.
set port_window 30
set leaf_window 15
set leaf_reach  40

# Registers whose data or scan input a port reaches, or which drive an
# output port, through at most eight gates
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|tck|rst_n|trst_n|scan_en|scan_mode|tms|tdi|tdo)$} $name]} continue
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set input   [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [list [$bterm getNet] 0]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending item]
      lassign $item net level
      if {[dict exists $seen [$net getName]] || $level > 8} continue
      dict set seen [$net getName] 1
      if {$input} {
        set steps {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend steps $iterm
          }
        }
      } else {
        set steps [list [net_driver $net]]
      }
      foreach iterm $steps {
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          if {!$input || [[$iterm getMTerm] getName] ne "CLK"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next getNet] eq "NULL"} continue
          if {($input && [$next isOutputSignal]) || (!$input && [$next isInputSignal])} {
            lappend pending [list [$next getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Leaf nets of the ungated tree with the mean arrival of their registers and
# the place of their driver
proc leaf_nets {corner} {
  set block  [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [clock_source $inst] ne "clk"} continue
    set net    [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set time [clock_arrival [sta_pin [$inst findITerm CLK]] $corner]
    if {$time eq ""} continue
    dict lappend leaves [$net getName] $time
  }
  set result {}
  dict for {name times} $leaves {
    set net [$block findNet $name]
    lassign [[[net_driver $net] getInst] getLocation] x y
    lappend result [list $net [mean_of $times] $x $y]
  }
  return $result
}

proc port_spread {registers corner} {
  set times {}
  foreach register $registers {
    set time [clock_arrival [sta_pin [$register findITerm CLK]] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean  [mean_of $times]
  set worst 0.0
  foreach time $times {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  return [list $mean $worst]
}

set ports_registers [port_registers]
lassign [port_spread $ports_registers $slow_corner] mean worst
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set leaves [leaf_nets $slow_corner]
set taps   [timed_taps clk $existing $slow_corner]
set added  [dict create]
set moved  0
foreach register $ports_registers {
  if {[clock_source $register] ne "clk"} continue
  set time [clock_arrival [sta_pin [$register findITerm CLK]] $slow_corner]
  if {$time eq "" || abs($time - $mean) <= $port_window} continue
  lassign [$register getLocation] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_time leaf_x leaf_y
    if {abs($leaf_time - $mean) > $leaf_window} continue
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} continue
    set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $micron}]
    if {$distance > $leaf_reach} continue
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    foreach tap $taps {
      lassign $tap net tap_time tap_x tap_y
      if {abs($tap_time - $mean) > $leaf_window} continue
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
      if {$distance > $leaf_reach} continue
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  if {$best eq ""} continue
  set net [lindex $best 0]
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  dict incr added [$net getName]
  incr moved
}
drop_idle_repeaters
settle_clock_nets

lassign [port_spread $ports_registers $slow_corner] mean worst
puts [format "Clock tree: %d port registers, %d moved, mean %.1f ps, worst %.1f ps from it at %s" \
        [llength $ports_registers] $moved $mean $worst $slow_corner]
set outliers {}
foreach register $ports_registers {
  set time [clock_arrival [sta_pin [$register findITerm CLK]] $slow_corner]
  if {$time ne ""} {
    lappend outliers [list [expr {$time - $mean}] [$register getName] [clock_source $register]]
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $outliers] 0 2] {
  puts [format "Clock tree: port register %+6.1f ps  %s (%s)" {*}$item]
}
foreach item [lrange [lsort -real -increasing -index 0 $outliers] 0 2] {
  puts [format "Clock tree: port register %+6.1f ps  %s (%s)" {*}$item]
}

# ----------------------------------------------------------------------------
# Lockups at the tree's branches
# ----------------------------------------------------------------------------

source flow/scan_lockups.tcl
split_heavy_tree_nets


# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
