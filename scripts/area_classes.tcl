# ----------------------------------------------------------------------------
# area_classes.tcl    Standard-cell area by class and by unit
# ----------------------------------------------------------------------------
# openroad -exit area_classes.tcl, with AREA_DB (a stage database) and
# AREA_NETLIST (the synthesized netlist of the same run). A cell whose name
# is in the netlist counts as synthesized, and a different master there
# counts its difference as upsizing by repair.

foreach variable {AREA_DB AREA_NETLIST} {
  if {![info exists ::env($variable)]} {
    puts "area_classes: $variable is not set"
    exit 1
  }
}

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Synthesized masters
set synthesized [dict create]
set netlist [open $::env(AREA_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+(\S+)\s+\($} $line -> master name]} {
    regsub {^\\} $name {} name
    dict set synthesized $name $master
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  puts "area_classes: no cells read from $::env(AREA_NETLIST)"
  exit 1
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

set db [ord::get_db]
proc named_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    puts "area_classes: no master $name"
    exit 1
  }
  return [master_area $master]
}

# Class of one cell
proc cell_class {name master} {
  if {[string match TAPCELL* $master]} { return tap }
  if {[string match spare_* $name]}    { return spare }
  if {[string match hold* $name]}      { return hold }
  if {[regexp {^(clkbuf_|clkload|clock_split_|clock_feed_|macro_clock_buffer_|delaybuf|cts)} $name]} { return clock }
  if {[regexp {^(scan_in_buffer|scan_out_buffer|scan_lockup|scan_en_inverter|scan_tie)} $name]} { return scan }
  if {[regexp {^(SDFH|DFFH|DFFASRH)} $master]} { return flop }
  if {[regexp {^(DLL|DHL|ICG)} $master]} { return latch }
  if {[dict exists $::synthesized $name]} { return logic }
  return repair
}

# Unit of one cell, from the hierarchical name where one is left
proc cell_unit {name} {
  if {[regexp {^(u_[a-z_]+[0-9]*)\.(u_[a-z_]+)} $name -> top sub]} {
    if {$top eq "u_cipher"} { return "$top.$sub" }
    return $top
  }
  if {[regexp {^(u_[a-z_]+[0-9]*)[.\[]} $name -> top]} { return $top }
  return "(flat)"
}

set area  [dict create]
set count [dict create]
set unit_flops [dict create]
set upsized 0.0
set upsized_cells 0
set scan_swap 0.0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname  [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^(FILLER|DECAP)} $mname]} {
    incr skipped
    continue
  }
  set name  [$inst getName]
  set class [cell_class $name $mname]
  set cell_area [master_area $master]
  dict incr count $class
  if {![dict exists $area $class]} { dict set area $class 0.0 }
  dict set area $class [expr {[dict get $area $class] + $cell_area}]

  if {$class eq "flop"} {
    set unit [cell_unit $name]
    if {![dict exists $unit_flops $unit]} { dict set unit_flops $unit {0 0.0} }
    lassign [dict get $unit_flops $unit] flops flop_area
    dict set unit_flops $unit [list [incr flops] [expr {$flop_area + $cell_area}]]
  }

  if {[dict exists $synthesized $name]} {
    set was [dict get $synthesized $name]
    if {$was ne $mname} {
      set delta [expr {$cell_area - [named_area $was]}]
      if {$class eq "flop" && [string match DFFHQN* $was] && [string match SDFH* $mname]} {
        set scan_swap [expr {$scan_swap + [named_area SDFHx1_ASAP7_75t_L] - [named_area $was]}]
        set delta [expr {$cell_area - [named_area SDFHx1_ASAP7_75t_L]}]
      }
      if {$delta != 0} {
        set upsized [expr {$upsized + $delta}]
        incr upsized_cells
      }
    }
  }
}

set total 0.0
foreach class [dict keys $area] {
  set total [expr {$total + [dict get $area $class]}]
}

puts [format "%-10s %8s %10s %7s" class cells um2 share]
foreach class {flop latch logic repair clock hold scan spare tap} {
  if {![dict exists $area $class]} {
    puts [format "%-10s %8d %10.1f %6.1f%%" $class 0 0 0]
    continue
  }
  puts [format "%-10s %8d %10.1f %6.1f%%" $class [dict get $count $class] [dict get $area $class] \
    [expr {100 * [dict get $area $class] / $total}]]
}
puts [format "%-10s %8s %10.1f" total "" $total]
puts [format "upsizing of synthesized logic by repair: %d cells, %+.1f um2" $upsized_cells $upsized]
puts [format "scan swap of synthesized flops: %+.1f um2 (in the flop class)" $scan_swap]
puts ""
puts [format "%-28s %7s %9s" unit flops um2]
foreach unit [lsort [dict keys $unit_flops]] {
  lassign [dict get $unit_flops $unit] flops flop_area
  puts [format "%-28s %7d %9.1f" $unit $flops $flop_area]
}
