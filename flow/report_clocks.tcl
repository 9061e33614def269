# ----------------------------------------------------------------------------
# report_clocks.tcl    Clock skew, insertion and macro lead at one corner
# ----------------------------------------------------------------------------

# One corner is loaded per session, because with several the arrivals of a
# pin mix the corners' early and late paths.
set corner $::env(CLOCK_REPORT_CORNER)
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "CLOCK_REPORT_CORNER must be slow, fast or typical, not $corner" }
}

read_db $::env(CLOCK_REPORT_DB)
foreach library $libraries {
  read_liberty $library
}

set ::clock_tree_built 1
source $::env(CLOCK_REPORT_SDC)

if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "extracted, $::env(CLOCK_REPORT_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max
suppress_message STA 1010

# Limits
set lead_limit  55
set slew_limit  60

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late latency of the clock at a pin's rising input, in ps
proc latency {pin} {
  set found  {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {![dict exists $found $side] || ($side eq "min" ? $time < [dict get $found $side] : $time > [dict get $found $side])} {
        dict set found $side $time
        dict set found clock $clock
      }
    }
    $paths finish
  }
  return $found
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
# Clock network
# ----------------------------------------------------------------------------

# Every input pin that a clock reaches, through buffers, inverters and gates
set block      [ord::get_db_block]
set tree_pins  {}
set sinks      {}
foreach port {clk tck} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* $master]} {
        if {$pin ne "CLK"} continue
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {$pin ni {CLK clk}} {
        continue
      } else {
        lappend sinks [list $port $iterm]
      }
      lappend tree_pins $iterm
    }
  }
}

# ----------------------------------------------------------------------------
# Skew and insertion
# ----------------------------------------------------------------------------

puts "Clock report at the $corner corner, parasitics $parasitics"
puts ""
puts [format "%-6s %9s %10s %10s %10s %10s" clock registers "early ps" "late min" "late max" "skew ps"]
set registers [dict create]
foreach item $sinks {
  lassign $item port iterm
  set master [[[$iterm getInst] getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} continue
  set times [latency [sta_pin $iterm]]
  if {![dict exists $times max]} continue
  dict lappend registers $port [list [dict get $times min] [dict get $times max]]
}
dict for {port times} $registers {
  set early [lsort -real [lmap time $times {lindex $time 0}]]
  set late  [lsort -real [lmap time $times {lindex $time 1}]]
  puts [format "%-6s %9d %10.1f %10.1f %10.1f %10.1f" $port [llength $times] \
          [lindex $early 0] [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
}

# Late latency by the clock gate above each clk register, which shows how
# far the gated branches sit from the ungated tree
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

set groups [dict create]
foreach item $sinks {
  lassign $item port iterm
  if {$port ne "clk" || ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
  set times [latency [sta_pin $iterm]]
  if {[dict exists $times max]} {
    dict lappend groups [gate_above $iterm] [dict get $times max]
  }
}
puts ""
puts [format "%-44s %9s %8s %8s %8s" "clk registers by gate" registers "min ps" "mean ps" "max ps"]
dict for {gate times} $groups {
  set sorted [lsort -real $times]
  puts [format "%-44s %9d %8.1f %8.1f %8.1f" $gate [llength $times] [lindex $sorted 0] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}

# Launch-to-capture skew of the worst setup paths between clk registers,
# late latency at both ends, against the 30 ps of the stage budget. The
# spread over all clk registers is held to 5% of the period, the window of
# the port registers.
set local_limit  30
set global_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set local_skews  {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set from [get_property $path startpoint]
  set to   [get_property $path endpoint]
  if {[get_property $from direction] ne "output" || [get_property [get_property $path endpoint_clock] name] ne "clk"} continue
  set launch  [sta::sta_to_db_inst [get_cells -of_objects $from]]
  set capture [sta::sta_to_db_inst [get_cells -of_objects $to]]
  if {[$launch findITerm CLK] eq "NULL" || [$capture findITerm CLK] eq "NULL"} continue
  set early [latency [sta_pin [$launch findITerm CLK]]]
  set late  [latency [sta_pin [$capture findITerm CLK]]]
  if {![dict exists $early max] || ![dict exists $late max] || [dict get $early clock] ne "clk"} continue
  lappend local_skews [list [expr {[dict get $early max] - [dict get $late max]}] \
    [get_property $path slack] [get_full_name $from] [get_full_name $to]]
}
set local_skews [lsort -real -decreasing -index 0 $local_skews]
puts ""
puts [format "Launch after capture on the %d worst setup paths between clk registers, the worst:" [llength $local_skews]]
foreach item [lrange $local_skews 0 4] {
  puts [format "  %6.1f ps  slack %7.1f ps  %s -> %s" {*}$item]
}

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

# The registers that launch into a macro's inputs, through at most two gates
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

puts ""
puts [format "%-32s %10s %10s %10s %10s %10s" macro "clock ps" "registers" "earliest" "lead ps" "hold ps"]
set short {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set own [latency [sta_pin [$inst findITerm clk]]]
  set earliest {}
  set inputs [input_registers $inst]
  foreach register $inputs {
    set times [latency [sta_pin [$register findITerm CLK]]]
    if {[dict exists $times min] && ($earliest eq "" || [dict get $times min] < $earliest)} {
      set earliest [dict get $times min]
    }
  }
  if {$earliest eq "" || ![dict exists $own min]} {
    puts "[$inst getName]: clock or input registers not timed"
    lappend short [$inst getName]
    continue
  }
  set lead [expr {$earliest - [dict get $own min]}]
  set path [find_timing_paths -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
  set hold [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "nan"}]
  puts [format "%-32s %10.1f %10d %10.1f %10.1f %10.1f" [$inst getName] [dict get $own min] [llength $inputs] $earliest $lead $hold]
  if {$lead < $lead_limit} {
    lappend short [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

set slews {}
foreach iterm $tree_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend slews [list [get_property [sta_pin $iterm] slew_max] $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over  0
foreach item $slews {
  if {[lindex $item 0] > $slew_limit} {
    incr over
  }
}
puts ""
puts [format "Clock tree pins %d, %d over %d ps of slew, the worst:" [llength $slews] $over $slew_limit]
foreach item [lrange $slews 0 [expr {max(4, min($over, 20) - 1)}]] {
  puts [format "  %6.1f ps  %s" {*}$item]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The lead is judged at the fast corner and the skew at the slow one, where
# the specification sets them. The slew is judged at every corner, since
# the tree is built to meet it at the slow one.
set failures 0
if {$corner eq "slow"} {
  set clk_times [lsort -real [lmap time [dict get $registers clk] {lindex $time 1}]]
  set global    [expr {[lindex $clk_times end] - [lindex $clk_times 0]}]
  set local     [expr {[llength $local_skews] ? [lindex $local_skews 0 0] : 1e9}]
  if {$global > $global_limit} {
    puts [format "CLOCK REPORT FAIL: clk skew %.1f ps over %.1f ps" $global $global_limit]
    incr failures
  }
  if {$local > $local_limit} {
    puts [format "CLOCK REPORT FAIL: launch after capture by %.1f ps on a worst setup path, over %d ps" $local $local_limit]
    incr failures
  }
}
if {$corner eq "fast" && [llength $short] > 0} {
  puts "CLOCK REPORT FAIL: [llength $short] macros lead their registers by under $lead_limit ps: [join $short {, }]"
  incr failures
}
if {$over > 0} {
  puts "CLOCK REPORT FAIL: $over clock tree pins over $slew_limit ps of slew"
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "CLOCK REPORT PASS at the $corner corner"
