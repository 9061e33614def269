# ----------------------------------------------------------------------------
# metal_eco.tcl    Revision 1 on spare cells, metal layers only
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set out    $::env(METAL_RESULTS_DIR)
set report $out/metal_eco.rpt
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set lines  {}

proc note {text} {
  upvar #0 lines lines
  lappend lines $text
  puts "METAL: $text"
}

# ----------------------------------------------------------------------------
# Instances by name
# ----------------------------------------------------------------------------

# Flat names keep the RTL's brackets, escaped in the database
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_cell {name} {
  upvar #0 by_name by_name
  if {![dict exists $by_name $name]} {
    utl::error FLW 80 "Metal ECO: no cell $name in the start database."
  }
  return [dict get $by_name $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 81 "Metal ECO: [$inst getName]/$pin is not connected."
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 82 "Metal ECO: net [$net getName] has no driving cell."
}

# The driver of a pin's net, which must be of the expected cell kind
proc driver_kind {inst pin kind} {
  set driver [driver_of [pin_net $inst $pin]]
  set master [[$driver getMaster] getName]
  if {![string match "${kind}x*_ASAP7*" $master]} {
    utl::error FLW 83 "Metal ECO: [$inst getName]/$pin is driven by $master, not $kind; the start database is not release 1.1's."
  }
  return $driver
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Logic that the change joins
# ----------------------------------------------------------------------------

# The ingress descriptor register holds desc_t packed, so bit 0 is the error
# flag, bit 37 the metadata encrypt flag and bits 35:34 the metadata size
# code. Each bit's D input is its next state, and with build_load the next
# state is the head record's field.
set enc_flop   [find_cell {u_ingress.desc[37]$_DFFE_PP_}]
set size1_flop [find_cell {u_ingress.desc[35]$_DFFE_PP_}]
set size0_flop [find_cell {u_ingress.desc[34]$_DFFE_PP_}]
set error_flop [find_cell {u_ingress.desc[0]$_SDFFCE_PN1P_}]

set enc_next   [pin_net $enc_flop D]
set size1_next [pin_net $size1_flop D]
set size0_next [pin_net $size0_flop D]
set error_next [pin_net $error_flop D]

# The enable mux of the encrypt bit is AOI21(QN, hold, load term), so its A2
# input is 1 exactly when build_load is 0.
set enc_mux [driver_kind $enc_flop D AOI21]
if {[pin_net $enc_mux A1] ne [pin_net $enc_flop QN]} {
  utl::error FLW 84 "Metal ECO: the enable mux of [$enc_flop getName] does not hold its own output."
}
set hold [pin_net $enc_mux A2]

# The first-beat encrypt flag is AND3(slot flag, slot flag, C), where C is
# OA21(size code bit 1, bit 0, first_beat). It feeds the packet register and
# the new sector's record. Revision 1 keeps the slot flag whatever the size,
# so C moves to first_beat and the OA21 is left driving nothing.
set packet_flop [find_cell {u_ingress.packet_enc_meta_q$_DFFE_PP_}]
set packet_mux  [driver_kind $packet_flop D AO21]
set packet_set  [driver_kind $packet_mux B AND3]
set first_flag  [driver_kind $packet_set C AND3]
set size_term   [driver_kind $first_flag C OA21]
# The change taps these two signals after their repair buffers. Taken
# ahead of them (run R15), the new load on first_beat cost 8 ps of setup at
# SS and saved no rerouted net or mask.
set first_beat  [pin_net $size_term B]
set beat_source [driver_of $first_beat]
while {[string match "BUF*" [[$beat_source getMaster] getName]]} {
  set beat_source [driver_of [pin_net $beat_source A]]
}
if {[string map {\\ {}} [$beat_source getName]] ne {u_ingress.packet_active_q$_SDFFE_PP0P_}} {
  utl::error FLW 85 "Metal ECO: OA21 input B of the first-beat flag is not first_beat."
}
set size_net [pin_net $size_term Y]

# IDCODE bit 28 is the version field's LSB. Its capture value comes from
# the term that bit 18, a 1 of IDCODE, captures with: bit 18's next state is
# OAI21(QN, hold, AO21(QN of bit 19, x, y)), and x = y = 0 exactly in
# Capture-DR with IDCODE selected.
set version_flop [find_cell {u_tap.dr_shift[28]$_DFFE_PN0P_}]
set version_scan [driver_kind $version_flop D AO22]
set version_next [pin_net $version_scan A1]
set part_flop    [find_cell {u_tap.dr_shift[18]$_DFFE_PN0P_}]
set part_scan    [driver_kind $part_flop D AO22]
set part_mux     [driver_kind $part_scan A1 OAI21]
set part_term    [driver_kind $part_mux B AO21]
set capture_x    [pin_net $part_term A2]
set capture_y    [pin_net $part_term B]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares are named spare_gNNN_KINDi, with inputs on the group's tie net
# spare_gNNN_low. Flops are never taken, since their clock would join the
# tree.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_([a-z]+)\d+$} [$inst getName] -> group kind] && $kind ni {flop tie}} {
    dict lappend spares $kind $inst
  }
}
set used  [dict create]
set picks {}

# The nearest free spare of a kind to the cells it joins
proc take_spare {kind anchors} {
  upvar #0 spares spares used used dbu dbu
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [center $anchor] ax ay
    set x [expr {$x + double($ax) / [llength $anchors]}]
    set y [expr {$y + double($ay) / [llength $anchors]}]
  }
  set best     NULL
  set distance 0
  foreach inst [dict get $spares $kind] {
    if {[dict exists $used [$inst getName]]} continue
    lassign [center $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $d < $distance} {
      set best     $inst
      set distance $d
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 86 "Metal ECO: no free spare of kind $kind."
  }
  dict set used [$best getName] [expr {double($distance) / $dbu}]
  return $best
}

proc tie_net {spare} {
  regexp {^spare_(g\d+)_} [$spare getName] -> group
  return [[ord::get_db_block] findNet "spare_${group}_low"]
}

# Connects a spare's inputs and gives its output a new net
proc use_spare {spare inputs output} {
  upvar #0 block block picks picks used used
  set tie [tie_net $spare]
  # A used spare is logic from now on, so it loses its dont_touch
  $spare setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne $tie} {
      utl::error FLW 87 "Metal ECO: [$spare getName]/$pin is not on its tie net."
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
  }
  set net [odb::dbNet_create $block $output]
  [$spare findITerm Y] connect $net
  lappend picks [list [$spare getName] [[$spare getMaster] getName] [dict get $used [$spare getName]] $output]
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The incremental global route follows every net made or changed from here
# on, and gives guides to those whose wires are destroyed. Nets made before
# it starts get none, and the router leaves them unrouted (run R15a).
global_route -start_incremental

set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# Misconfiguration flag: with build_load and size code 0 (8 bytes), the
# encrypt bit is cleared and the error bit set where the head record's
# encrypt flag is 1.
#   meta8     = NOR2(size1_next, size0_next)
#   enc_n     = OAI21(hold, !meta8, enc_next)
#   enc       = !enc_n                         to desc[37]/D
#   error     = AO22(enc_next, enc_n, error_next, error_next)   to desc[0]/D
set size1_driver [driver_of $size1_next]
set size0_driver [driver_of $size0_next]
set enc_driver   [driver_of $enc_next]
set error_driver [driver_of $error_next]
set hold_driver  [driver_of $hold]

set spare_meta8 [take_spare nor [list $size1_driver $size0_driver]]
set meta8       [use_spare $spare_meta8 [list A $size1_next B $size0_next] rev1_meta8]
set spare_wide  [take_spare inv [list $spare_meta8]]
set meta_wide   [use_spare $spare_wide [list A $meta8] rev1_meta_wide]
set spare_enc_n [take_spare oai [list $hold_driver $enc_driver $spare_wide]]
set enc_n       [use_spare $spare_enc_n [list A1 $hold A2 $meta_wide B $enc_next] rev1_enc_meta_n]
set spare_enc   [take_spare inv [list $spare_enc_n $enc_flop]]
set enc         [use_spare $spare_enc [list A $enc_n] rev1_enc_meta]
set spare_error [take_spare ao [list $enc_driver $spare_enc_n $error_driver $error_flop]]
set error       [use_spare $spare_error [list A1 $enc_next A2 $enc_n B1 $error_next B2 $error_next] rev1_error]
move_pin $enc_flop   D $enc
move_pin $error_flop D $error

# Slot flag kept whatever the size
move_pin $first_flag C $first_beat
[$size_term findITerm Y] disconnect
odb::dbNet_destroy $size_net

# IDCODE version 1
#   capture_n = INV(version_next)
#   version   = OAI21(capture_x, capture_y, capture_n)   to the scan mux
set spare_capture [take_spare inv [list [driver_of $version_next]]]
set capture_n     [use_spare $spare_capture [list A $version_next] rev1_version_n]
set spare_version [take_spare oai [list [driver_of $capture_x] [driver_of $capture_y] $spare_capture $version_scan]]
set version       [use_spare $spare_version [list A1 $capture_x A2 $capture_y B $capture_n] rev1_version]
move_pin $version_scan A1 $version

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
set changed_nets [dict size $touched]
note "$changed_nets nets changed their pins"

# Kept nets ending on a pin at a worker edge
# A kept wire that ends exactly on a worker edge over one of its own pins,
# with every access point of the pin on the far side, stopped the router
# with DRT-1231 (runs R10e and R12e). The router shifts its workers by whole
# gcells from one iteration to the next, so over the iterations every gcell
# line is a worker edge, and every such net is routed again. The scan is
# eco.tcl's, copied because that script stays as it was for release 1.1.
proc pin_shapes {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width  [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set low_x  [$box xMin]
      set high_x [$box xMax]
      set low_y  [$box yMin]
      set high_y [$box yMax]
      switch [$inst getOrient] {
        R0   { }
        MX   { lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y }
        MY   { lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x }
        R180 {
          lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x
          lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y
        }
        default { utl::error FLW 67 "Orientation [$inst getOrient] of [$inst getName] is not handled." }
      }
      lappend shapes [list [$layer getName] [expr {$x + $low_x}] [expr {$y + $low_y}] \
        [expr {$x + $high_x}] [expr {$y + $high_y}]]
    }
  }
  return $shapes
}

set grid    [$block getGCellGrid]
set lines_x [dict create]
set lines_y [dict create]
foreach x [$grid getGridX] { dict set lines_x $x 1 }
foreach y [$grid getGridY] { dict set lines_y $y 1 }
set walk  [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set edge_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set ends {}
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    set point [$path cget -point]
    lappend ends [list [$point getX] [$point getY] [[$path cget -layer] getName]]
    while {[$walk getNextShape $piece]} {
      set point [$piece cget -point]
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend ends [list [$point getX] [$point getY] [$layer getName]]
        }
      } else {
        lappend ends [list [$point getX] [$point getY] [[$shape getTechLayer] getName]]
      }
    }
  }
  set on_line {}
  foreach end $ends {
    lassign $end x y layer
    if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
      lappend on_line $end
    }
  }
  if {$on_line eq ""} continue
  set hit ""
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      lassign $shape layer low_x low_y high_x high_y
      foreach end $on_line {
        lassign $end x y end_layer
        if {$end_layer eq $layer && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
          set hit "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) $layer"
        }
      }
    }
  }
  if {$hit ne ""} {
    note "[$net getName] ends on a gcell line over $hit, routed again"
    dict set touched [$net getName] $net
    incr edge_nets
  }
}
note "$edge_nets kept nets end on a pin at a gcell line"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note "[dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every other net stays regular, so the router may move a neighbour in its
# way. Holding them as special wires routed the changed nets alone, but the
# router does not keep its corner spacing to special wires, and eight new
# corners broke it (runs R15c to R15f).

# Same arguments as the flow's detailed route step. A stop on DRT-1231 ends
# the stage, because its cause has to be read from the access points at
# that pin before another try.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $out/metal_route_drc.rpt -verbose 1 -drc_report_iter_step 5

set start [clock seconds]
detailed_route {*}$route_args
set minutes [expr {([clock seconds] - $start) / 60.0}]

global_connect
write_db $out/6_1_fill.odb

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 88 "The metal ECO route ended with $violations violations."
}
if {![design_is_routed -verbose]} {
  utl::error FLW 89 "The metal ECO left nets unrouted."
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

note [format "route %.1f min, %d violations" $minutes $violations]
note "spares used (cell, master, distance to the logic it joins in um, output net):"
foreach pick $picks {
  lassign $pick name master distance output
  note [format "  %-22s %-22s %6.2f  %s" $name $master $distance $output]
}
set left [dict create]
dict for {kind insts} $spares {
  foreach inst $insts {
    if {![dict exists $used [$inst getName]]} {
      dict incr left $kind
    }
  }
}
note "spares left: [lsort -stride 2 -index 0 $left]"
set file [open $report w]
puts $file [join $lines \n]
close $file

set file [open $out/spares_used.txt w]
foreach pick $picks {
  puts $file [lindex $pick 0]
}
close $file
