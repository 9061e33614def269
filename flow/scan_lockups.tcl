# ----------------------------------------------------------------------------
# scan_lockups.tcl    Lockup latches at the built tree's top branches
# ----------------------------------------------------------------------------
# Sourced by cts_post.tcl once the tree is final. Reads the placement's chain
# definition and writes scan_chains_cts.txt beside it.

set block [ord::get_db_block]
set db    [ord::get_db]

proc lockup_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CLKBUF)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Top-level branches
# ----------------------------------------------------------------------------

# Register sinks below a clock load, through repeaters and clock gates
proc lockup_sinks {load} {
  set found   {}
  set pending [list [$load getInst]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    set master [$inst getMaster]
    set output NULL
    if {[string match ICG* [$master getName]]} {
      set output [$inst findITerm GCLK]
    } elseif {[lockup_repeater $inst]} {
      set output [$inst findITerm Y]
    } elseif {![$master isBlock]} {
      lappend found [$inst getName]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend pending [$next getInst]
      }
    }
  }
  return $found
}

# From each clock port the trunk runs down while a single load of each net
# reaches registers; loads that reach none (macro taps, dummy loads, an
# emptied gate branch) do not count. Each register-reaching load of the
# first net that splits starts one top-level branch.
proc tree_branches {ports} {
  set branch_of [dict create]
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
      set live {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sinks [lockup_sinks $iterm]
        if {[llength $sinks] > 0} {
          lappend live [list $iterm $sinks]
        }
      }
      if {[llength $live] != 1} break
      set inst   [[lindex $live 0 0] getInst]
      set output NULL
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
      } elseif {[lockup_repeater $inst]} {
        set output [$inst findITerm Y]
      }
      if {$output eq "NULL"} break
      set net [$output getNet]
    }
    foreach item $live {
      lassign $item load sinks
      foreach name $sinks {
        dict set branch_of $name "$port/[[$load getInst] getName]"
      }
    }
  }
  return $branch_of
}

set branch_of [tree_branches {clk tck}]
set labels [lsort -unique [dict values $branch_of]]
puts "Scan lockups: [llength $labels] top-level branches: [join $labels {, }]"

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

set chain_in  [file join $::env(RESULTS_DIR) scan_chains.txt]
set chain_out [file join $::env(RESULTS_DIR) scan_chains_cts.txt]
set handle [open $chain_in]
set lines  [split [string trim [read $handle]] "\n"]
close $handle

set number 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_([0-9]+)$} [$inst getName] -> index]} {
    set number [expr {max($number, $index + 1)}]
  }
}

# Scan input of a flop, on the cell or on the scan mux before it
proc scan_input {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  set pin   [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [[$block findInst "${name}_scan_mux"] findITerm B1]
  }
  return $pin
}

set rising_lockup  [$db findMaster DLLx1_ASAP7_75t_L]
set falling_lockup [$db findMaster DHLx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# A link between two flops of one clock and one edge on different branches
# gets a lockup clocked with the launching flop and placed beside it, so
# that its clock pin adds little wire to the launching flop's leaf. A link from a falling-edge flop to a rising-edge one is already half a
# cycle long and needs none, and a link that has a lockup (a clock change)
# keeps it. A synchronizer first stage must not launch a lockup, so such a
# flop first trades places with the flop before it when that one is of the
# same clock, edge and branch, or else moves to a link between two flops of
# its own branch.
set chains [dict create]
set firsts [dict create]
set header {}
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    flop - lockup {
      lassign $fields kind chain position name root edge branch parity
      set here [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "-"}]
      dict lappend chains $chain [dict create kind $kind name $name root $root edge $edge branch $here]
    }
    first {
      dict set firsts [lindex $fields 1] [lindex $fields 2]
    }
    default {
      lappend header $line
    }
  }
}

proc output_net_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A link X -> Y elsewhere in the chain between two flops of the first
# stage's clock, edge and branch, where the first stage can sit without
# launching a lockup, as the index of Y, or -1
proc find_slot {elements flop firsts} {
  for {set index 1} {$index < [llength $elements]} {incr index} {
    set before [lindex $elements [expr {$index - 1}]]
    set after  [lindex $elements $index]
    if {[dict get $before name] eq [dict get $flop name] || [dict get $after name] eq [dict get $flop name]} continue
    set fits 1
    foreach element [list $before $after] {
      if {[dict get $element kind] ne "flop" || [dict get $element root] ne [dict get $flop root]
          || [dict get $element edge] ne [dict get $flop edge] || [dict get $element branch] ne [dict get $flop branch]} {
        set fits 0
      }
    }
    if {$fits && ![dict exists $firsts [dict get $before name]]} {
      return $index
    }
  }
  return -1
}

# Takes the flop at position from out of its link and puts it between the
# elements at slot - 1 and slot, rewiring the three scan inputs concerned
proc relocate {elements from slot} {
  set flop   [lindex $elements $from]
  set next   [lindex $elements [expr {$from + 1}]]
  set before [lindex $elements [expr {$slot - 1}]]
  set after  [lindex $elements $slot]

  set pin_flop  [scan_input [dict get $flop name]]
  set pin_next  [scan_input [dict get $next name]]
  set pin_after [scan_input [dict get $after name]]
  set feed      [$pin_flop getNet]
  foreach pin [list $pin_flop $pin_next $pin_after] {
    $pin disconnect
  }
  $pin_next connect $feed
  $pin_flop connect [output_net_of [dict get $before name]]
  $pin_after connect [output_net_of [dict get $flop name]]

  set elements [lreplace $elements $from $from]
  if {$slot > $from} {
    incr slot -1
  }
  return [linsert $elements $slot $flop]
}

set added   0
set swapped 0
set moves   0
dict for {chain elements} $chains {
  set index 1
  while {$index < [llength $elements]} {
    set from [lindex $elements [expr {$index - 1}]]
    set to   [lindex $elements $index]
    if {[dict get $from kind] ne "flop" || [dict get $to kind] ne "flop"
        || [dict get $from root] ne [dict get $to root] || [dict get $from edge] ne [dict get $to edge]
        || [dict get $from branch] eq [dict get $to branch]} {
      incr index
      continue
    }

    # Launching flop is a first stage: trade places with the flop before it
    if {[dict exists $firsts [dict get $from name]]} {
      set before [expr {$index >= 2 ? [lindex $elements [expr {$index - 2}]] : {}}]
      if {$before eq "" || [dict get $before kind] ne "flop" || [dict exists $firsts [dict get $before name]]
          || [dict get $before root] ne [dict get $from root] || [dict get $before edge] ne [dict get $from edge]
          || [dict get $before branch] ne [dict get $from branch]} {
        set slot [find_slot $elements $from $firsts]
        if {$slot < 0 || $moves > 20} {
          utl::warn FLW 71 "Lockup launched from synchronizer first stage [dict get $from name]."
        } else {
          set elements [relocate $elements [expr {$index - 1}] $slot]
          incr swapped
          incr moves
          set index 1
          continue
        }
      } else {
        set feed_before [[scan_input [dict get $before name]] getNet]
        set feed_to     [[scan_input [dict get $to name]] getNet]
        set pin_before  [scan_input [dict get $before name]]
        set pin_from    [scan_input [dict get $from name]]
        set pin_to      [scan_input [dict get $to name]]
        foreach pin [list $pin_before $pin_from $pin_to] {
          $pin disconnect
        }
        $pin_from connect $feed_before
        $pin_before connect $feed_to
        $pin_to connect [output_net_of [dict get $before name]]
        lset elements [expr {$index - 2}] $from
        lset elements [expr {$index - 1}] $before
        set from $before
        incr swapped
      }
    }

    set launch [$block findInst [dict get $from name]]
    set master [expr {[dict get $from edge] eq "rise" ? $rising_lockup : $falling_lockup}]
    set latch  [odb::dbInst_create $block $master "scan_lockup_$number"]
    set output [odb::dbNet_create $block "scan_lockup_${number}_q"]
    set input  [scan_input [dict get $to name]]
    set feed   [$input getNet]
    $input disconnect
    [$latch findITerm D] connect $feed
    [$latch findITerm Q] connect $output
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    $input connect $output
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set elements [linsert $elements $index [dict create kind lockup name "scan_lockup_$number" \
      root [dict get $from root] edge [expr {[dict get $from edge] eq "rise" ? "low" : "high"}] \
      branch [dict get $from branch]]]
    incr number
    incr added
    incr index 2
  }
  dict set chains $chain $elements
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

# A lockup takes the position of the flop after it, and the parity after the
# flop before it.
set written $header
dict for {chain elements} $chains {
  set position 0
  set parity   0
  foreach element $elements {
    set flop [expr {[dict get $element kind] eq "flop"}]
    if {$flop} {
      set parity [expr {!$parity}]
    }
    lappend written [format "%-7s %-2d %4d  %s  %s  %s  %s  %d" [dict get $element kind] $chain \
      $position [dict get $element name] [dict get $element root] [dict get $element edge] \
      [dict get $element branch] $parity]
    incr position $flop
  }
}
dict for {name source} $firsts {
  lappend written [format "first   %s  %s" $name $source]
}

set handle [open $chain_out w]
puts $handle [join $written "\n"]
close $handle
puts "Scan lockups: $added lockup latches added at branch crossings, $swapped first stages moved,\
 chain definition in $chain_out"
