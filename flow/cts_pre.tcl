# ----------------------------------------------------------------------------
# cts_pre.tcl    Clock wire model and macro clocks off the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19, so the builder would size for a much slower wire.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The builder would give the SRAMs a branch of their own, balanced to no
# register. Their pins come off here and cts_post.tcl hangs them on the
# register tree above their wrapper registers.
set ::macro_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 30 "Macro [$inst getName] has no clock."
  }
  dict set ::macro_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "Clock tree: [dict size $::macro_clock_nets] macro clock pins taken off the tree"
