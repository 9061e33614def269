# ----------------------------------------------------------------------------
# metal_wires.tcl    Changed nets' wires into the edited database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_edit.odb 6_1_fill.sdc

set out   $::env(METAL_RESULTS_DIR)
set block [ord::get_db_block]

# Wires of the changed nets
# Each changed net's routing in the route's DEF is encoded into the edited
# database, which keeps every other wire as it was. The route writes
# segments with or without an end extension, tech vias and patch
# rectangles, and anything else stops the stage.
set names [dict create]
set file [open $out/metal_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set names $name 1
}
close $file

set file [open $out/metal_route.def]
set text [read $file]
close $file
set nets_at [string first "\nNETS " $text]
set end_at  [string first "\nEND NETS" $text]
if {$nets_at < 0 || $end_at < 0} {
  utl::error FLW 92 "Metal wires: no NETS section in $out/metal_route.def."
}

set tech    [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
set encoded 0
foreach entry [lrange [split [string range $text $nets_at $end_at] ";"] 0 end-1] {
  if {![regexp {^\s*(?:NETS\s+\d+\s+)?-\s+(\S+)} $entry -> name] || ![dict exists $names $name]} continue
  dict unset names $name
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 94 "Metal wires: net $name is missing or already has a wire."
  }
  set routed [string first "+ ROUTED" $entry]
  if {$routed < 0} {
    utl::error FLW 95 "Metal wires: net $name has no routing in the route's DEF."
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set body [string map {"+ ROUTED" "NEW"} [string range $entry $routed end]]
  foreach statement [lrange [split [string map {NEW \x01} $body] \x01] 1 end] {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      utl::error FLW 96 "Metal wires: unknown layer in '$statement' of net $name."
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] px py third fourth
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {$third eq ")"} {
          $encoder addPoint $x $y
          incr index 4
        } elseif {[string is integer -strict $third] && $fourth eq ")"} {
          $encoder addPoint $x $y $third
          incr index 5
        } else {
          utl::error FLW 97 "Metal wires: point not understood in '$statement' of net $name."
        }
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          utl::error FLW 98 "Metal wires: '$token' in '$statement' of net $name is no tech via."
        }
        $encoder addTechVia $via
        incr index
      }
    }
  }
  $encoder end
  incr encoded
}
if {[dict size $names] > 0} {
  utl::error FLW 93 "Metal wires: [dict size $names] changed nets are missing from the route's DEF: [dict keys $names]"
}
puts "METAL: wires of $encoded changed nets taken from the route"

if {![design_is_routed -verbose]} {
  utl::error FLW 89 "The metal ECO left nets unrouted."
}
check_placement -verbose
write_db $out/6_1_fill.odb
