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

# Nets of the tree above a register, from its leaf net up to the root. The
# port's own net is left out: it runs from the pin to the root buffer, and a
# load on it would see the port's slow input slew.
proc tree_path {register root} {
  set path {}
  set net  [[$register findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend path $net
    if {[$net getName] eq $root} break
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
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
# buffer of its own beside the pin, and that buffer's input climbs the tree.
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
  set paths {}
  foreach register $registers {
    lappend paths [tree_path $register $root]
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

  lappend macros [list $macro $buffer $registers $paths]
  incr index
}

# The buffer starts one level above its registers' leaves, on the net that
# feeds the most of them, and climbs a level while its lead falls short.
proc hang_buffer {buffer paths level} {
  set votes [dict create]
  foreach path $paths {
    set step [expr {min($level, [llength $path] - 1)}]
    dict incr votes [[lindex $path $step] getName]
  }
  set best  [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[ord::get_db_block] findNet $best]
}

proc macro_lead {macro registers corner} {
  set earliest {}
  foreach register $registers {
    set time [clock_arrival [sta_pin [$register findITerm CLK]] $corner]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  set own [clock_arrival [sta_pin [$macro findITerm clk]] $corner]
  if {$earliest eq "" || $own eq ""} {
    return -1e9
  }
  return [expr {$earliest - $own}]
}

set levels [dict create]
foreach item $macros {
  lassign $item macro buffer registers paths
  dict set levels [$macro getName] 1
  hang_buffer $buffer $paths 1
}

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set short 0
  foreach item $macros {
    lassign $item macro buffer registers paths
    set name  [$macro getName]
    set lead  [macro_lead $macro $registers $fast_corner]
    set level [dict get $levels $name]
    set top   [tcl::mathfunc::max {*}[lmap path $paths {expr {[llength $path] - 1}}]]
    if {$lead < $lead_target && $level < $top} {
      dict incr levels $name
      hang_buffer $buffer $paths [dict get $levels $name]
      incr short
    }
  }
  if {$short == 0} break
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $macros {
  lassign $item macro buffer registers paths
  set name [$macro getName]
  set lead [macro_lead $macro $registers $fast_corner]
  puts [format "Clock tree: %-32s from %-28s level %d, lead %6.1f ps at %s over %d registers" \
          $name [[[$buffer findITerm A] getNet] getName] [dict get $levels $name] $lead $fast_corner [llength $registers]]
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
