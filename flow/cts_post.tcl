# ----------------------------------------------------------------------------
# cts_post.tcl    Macro clocks on the register tree, then timing repair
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
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      dict set found [$inst getName] $inst
      continue
    }
    set next [expr {[regexp {^(BUF|HB)} $master] ? $level : $level + 1}]
    if {$next > 2 || [[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [list [$input getNet] $next]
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
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || ![dict exists $existing [$inst getName]]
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

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# Each macro's clock must lead its input registers by 55 ps at FF, which
# covers the macros' input hold with the typical view's 10% derate. The
# target holds 5 ps more for the step from estimated to extracted wires.
set lead_target 60
set fast_corner fast

# A macro clock pin loads 25 fF, ten times a tree buffer's input, and would
# slow the branch it joins past the slew limit. Each macro therefore gets a
# buffer of its own beside the pin, fed from a net of the register tree.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set block  [ord::get_db_block]
set macros {}
set index  0
dict for {name root} $::macro_clock_nets {
  set macro     [$block findInst $name]
  set registers [input_registers $macro]
  if {[llength $registers] == 0} {
    utl::error FLW 41 "No register drives macro $name."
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

  lappend macros [list $macro $buffer $registers $root $x $y]
  incr index
}

proc macro_lead {macro registers corner} {
  set earliest {}
  foreach register $registers {
    set time [clock_arrival [sta_pin [$register findITerm CLK]] $corner]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 43 "The input registers of [$macro getName] have no clock."
  }
  set own [clock_arrival [sta_pin [$macro findITerm clk]] $corner]
  if {$own eq ""} {
    return [list -1e9 $earliest]
  }
  return [list [expr {$earliest - $own}] $earliest]
}

# Repeaters that a new tap has left driving nothing
proc drop_idle_repeaters {existing} {
  set block   [ord::get_db_block]
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
      if {[dict exists $existing [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set dropped 1
    }
  }
}

# Long clock wires get repeaters every 40 um. At the default of 173 um the
# root input kept over 90 ps of slew at typical, half again the limit.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40
estimate_parasitics -placement
sta::worst_slack_cmd max

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# The tap is the nearest tree net that is early enough by the lead plus an
# allowance for the macro branch. The allowance starts at 20 ps and grows by
# each shortfall, since repeaters on a long branch add delay.
set allowance [dict create]
foreach item $macros {
  dict set allowance [[lindex $item 0] getName] 20
}
for {set round 0} {$round < 5} {incr round} {
  set taps {}
  foreach tap [tree_taps [dict get $::macro_clock_nets [[lindex [lindex $macros 0] 0] getName]] $existing] {
    lassign $tap net driver x y
    set time [clock_arrival [sta_pin $driver] $fast_corner]
    if {$time ne ""} {
      lappend taps [list $net $time $x $y]
    }
  }

  foreach item $macros {
    lassign $item macro buffer registers root x y
    set name [$macro getName]
    lassign [macro_lead $macro $registers $fast_corner] lead earliest
    if {$round > 0 && $lead >= $lead_target} continue
    if {$round > 0} {
      dict set allowance $name [expr {[dict get $allowance $name] + $lead_target - $lead}]
    }
    set latest [expr {$earliest - $lead_target - [dict get $allowance $name]}]
    set best {}
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      if {$time > $latest} continue
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      set best [list [lindex [lindex [lsort -real -index 1 $taps] 0] 0] 0]
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 0]
  }

  drop_idle_repeaters $existing
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 40
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set short 0
  foreach item $macros {
    lassign $item macro buffer registers
    if {[lindex [macro_lead $macro $registers $fast_corner] 0] < $lead_target} {
      incr short
    }
  }
  if {$short == 0} break
}

foreach item $macros {
  lassign $item macro buffer registers
  set name [$macro getName]
  lassign [macro_lead $macro $registers $fast_corner] lead earliest
  puts [format "Clock tree: %-32s from %-28s lead %6.1f ps at %s over %d registers" \
          $name [[[$buffer findITerm A] getNet] getName] $lead $fast_corner [llength $registers]]
  if {$lead < $lead_target} {
    utl::warn FLW 42 "Macro $name leads its registers by [format %.1f $lead] ps, under $lead_target."
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
