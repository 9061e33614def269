# ----------------------------------------------------------------------------
# pins.tcl    Signal pins at the slice's positions
# ----------------------------------------------------------------------------

# The block takes the slice's slot in the top level, so every signal pin
# goes where release 1.2 put it: name, layer and rectangle from
# flow/slice_pins.txt, which scripts/lef_pins.py wrote from that release's
# LEF. A port missing from the table, or a table pin that is no port, stops
# the flow. The IO placer then finds no pin left to place.
set block [ord::get_db_block]
set table [open flow/slice_pins.txt]
set placed [dict create]
while {[gets $table line] >= 0} {
  if {![regexp {^(west|east|south|north)\s} $line]} continue
  lassign $line side name direction use layer lx ly ux uy
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 90 "Pin table: $name is no port of the block."
  }
  set width  [expr {$ux - $lx}]
  set height [expr {$uy - $ly}]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]] \
    -pin_size [list $width $height]
  dict set placed $name 1
}
close $table

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 91 "Pin table: port [$bterm getName] has no position."
  }
}
puts "Pins: [dict size $placed] signal pins at the slice's positions"
