# ----------------------------------------------------------------------------
# cts_post.tcl (derivative)    The slice's clock tree step with fed copies
# ----------------------------------------------------------------------------

# The derivative runs the slice's tree step, flow/cts_post.tcl, unchanged,
# and adds one rule to its slew split. The two-engine flow does not read
# this file (POST_CTS_TCL is set to it by e3/e3.mk only).
#
# The split (flow/cts_post.tcl, "Heavy tree nets") clones the driver of a
# heavy leaf net on the driver's own input net and places the copy at the
# centre of the loads it takes over. On the derivative's wider die one copy
# landed 121 um from the H-tree buffer that feeds it: in run D2 the input
# of clock_split_19, on clknet_2_2_0_clk_regs (a net of three loads, which
# the split does not look at), read 70.5 ps of slew at TT on the extracted
# wires against the own 60 ps budget (90.0 ps at SS from placement).
#
# The rule: after each pass of the split, every copy whose input pin is over
# the split's target at the slow corner, on a net driven by a tree buffer,
# is fed through one repeater placed halfway between the driver and the
# copy, of the cell that the slice's step uses for its trunk (BUFx12f). The
# copy's half of the leaf net moves behind the repeater and the feeding net
# loses its longest wire. In a trial on D2's placement (slow corner, wires
# estimated from placement), the copy's input went from 90.0 to 33.4 ps,
# its 210 registers from 377.3..390.1 to 384.3..397.2 ps of latency and
# the other 2,079 registers under the feeding net 10 to 16 ps earlier, so
# the latest register of the clock stayed at 397 ps. A BUFx24, the driver's
# cell, put those 210 registers 7 ps later still. Copies fed by a clock
# gate are left as they are: a repeater there would delay half of one
# gate's registers against the other half, and the one such pin in D2
# (clock_split_18, on the gate of engine 0) read 48.2 ps at TT.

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
proc attach_feed_rule {command code result op} {
  if {[lindex $command 1] ne "split_heavy_tree_nets"} return
  trace remove execution proc leave attach_feed_rule
  rename split_heavy_tree_nets slice_split_heavy_tree_nets
  proc split_heavy_tree_nets {} {
    slice_split_heavy_tree_nets
    feed_far_copies
  }
}
trace add execution proc leave attach_feed_rule

source flow/cts_post.tcl

if {[info procs slice_split_heavy_tree_nets] eq ""} {
  error "cts_post.tcl (derivative): the slice's split_heavy_tree_nets was not found"
}
