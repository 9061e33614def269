# ----------------------------------------------------------------------------
# pins.tcl    Port sides by interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  2.0

set die     [$block getDieArea]
set die_lx  [expr {[$die xMin] / double($dbu)}]
set die_ly  [expr {[$die yMin] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]

# Free spans beside the SRAM rows
# Pins keep clear of the SRAMs that abut an edge, so that no port net has to
# detour around an SRAM that blocks M1 to M4.
set side_top  $die_uy
set row_x     {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx  [expr {[$box xMin] / double($dbu)}]
  set ly  [expr {[$box yMin] / double($dbu)}]
  set ux  [expr {[$box xMax] / double($dbu)}]
  set uy  [expr {[$box yMax] / double($dbu)}]
  if {$ly - $die_ly < 10} {
    lappend row_x $lx $ux
  } else {
    set side_top [expr {min($side_top, $ly - $halo)}]
  }
}
set row_x     [lsort -real $row_x]
set south_lx  [expr {[lindex $row_x 0] - $halo}]
set south_ux  [expr {[lindex $row_x end] + $halo}]
set middle    [expr {($die_ly + $die_uy) / 2}]

# ----------------------------------------------------------------------------
# West: input streams, clock and reset
# ----------------------------------------------------------------------------

set_io_pin_constraint -region left:[expr {$die_ly + 1}]-[expr {$middle - 1.5}] \
  -pin_names [get_ports {s_data_*}]
set_io_pin_constraint -region left:[expr {$middle - 1}]-[expr {$middle + 1}] \
  -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region left:[expr {$middle + 1.5}]-$side_top \
  -pin_names [get_ports {s_meta_*}]

# ----------------------------------------------------------------------------
# East: output streams
# ----------------------------------------------------------------------------

set_io_pin_constraint -region right:[expr {$die_ly + 1}]-[expr {$middle - 0.5}] \
  -pin_names [get_ports {m_data_*}]
set_io_pin_constraint -region right:[expr {$middle + 0.5}]-$side_top \
  -pin_names [get_ports {m_meta_*}]

# ----------------------------------------------------------------------------
# South: scan and TAP
# ----------------------------------------------------------------------------

# The scan stitch moves each scan_in and scan_out pin along the south edge to
# below its chain's first and last flop.

set_io_pin_constraint -region bottom:[expr {$die_lx + 1}]-$south_lx \
  -pin_names [get_ports {scan_en scan_mode scan_in[*] tck tms tdi trst_n}]
set_io_pin_constraint -region bottom:$south_ux-[expr {$die_ux - 1}] \
  -pin_names [get_ports {scan_out[*] tdo}]
