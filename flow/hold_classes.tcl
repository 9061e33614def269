# ----------------------------------------------------------------------------
# hold_classes.tcl    Hold-buffer area by path class
# ----------------------------------------------------------------------------
# Reads HOLD_DB and sorts every hold buffer (instances named hold*) by the
# path it serves: macro inputs, input ports, scan shift (SI pins) and the
# rest. Exits 1 when a class or the total is over its share of cell area.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Shares of the cell area, in percent
set shares [dict create macro 3.0 port 1.0 scan 2.0 other 2.0]
set total_share 8.0

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc instance_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [instance_area $inst]}]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# A hold chain is followed forward to the pins it feeds and backward to the
# pin that drives it. The class is taken from those ends, macro first.
proc chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_hold $next]} {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend pending $next
          }
        } else {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

proc chain_source_is_port {inst} {
  set current $inst
  for {set step 0} {$step < 64} {incr step} {
    set input [$current findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} {
      return 0
    }
    set current $driver
  }
  return 0
}

set areas  [dict create macro 0.0 port 0.0 scan 0.0 other 0.0]
set counts [dict create macro 0 port 0 scan 0 other 0]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set class other
  set loads [chain_loads $inst]
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      set class macro
    }
  }
  if {$class eq "other" && [chain_source_is_port $inst]} {
    set class port
  }
  if {$class eq "other"} {
    foreach load $loads {
      if {[[$load getMTerm] getName] eq "SI"} {
        set class scan
      }
    }
  }
  dict set areas  $class [expr {[dict get $areas $class] + [instance_area $inst]}]
  dict incr counts $class
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures 0
set sum 0.0
puts [format "%-8s %8s %10s %8s %8s" class buffers "area um2" "% cells" limit]
foreach class {macro port scan other} {
  set area [dict get $areas $class]
  set sum  [expr {$sum + $area}]
  set percent [expr {100.0 * $area / $cell_area}]
  set limit [dict get $shares $class]
  set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-8s %8d %10.1f %8.2f %7.1f%%  %s" $class [dict get $counts $class] $area $percent $limit $verdict]
}
set percent [expr {100.0 * $sum / $cell_area}]
set verdict [expr {$percent <= $total_share ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "%-8s %8s %10.1f %8.2f %7.1f%%  %s" total "" $sum $percent $total_share $verdict]
puts [format "cell area %.1f um2" $cell_area]

if {$failures} {
  puts "hold_classes: $failures over their share"
  exit 1
}
puts "hold_classes: every class within its share"
