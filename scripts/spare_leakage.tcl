# ----------------------------------------------------------------------------
# spare_leakage.tcl    Leakage of the spare cells at TT
# ----------------------------------------------------------------------------
# Run by make spare-leakage

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $libraries/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeram7_64x256.lib
read_verilog $::env(SPARE_NETLIST)
link_design oeiras_xsf

# Leakage in uW, summed over instances
proc leakage {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
  }
  return [expr {$total * 1e6}]
}

set spares   [get_cells spare_*]
set standard {}
foreach cell [get_cells *] {
  if {![string match fakeram* [get_property $cell ref_name]]} {
    lappend standard $cell
  }
}
if {[llength $spares] == 0} {
  error "No spare cells in $::env(SPARE_NETLIST)."
}
puts [format "Spare cells %d, leakage %.2f uW at TT" [llength $spares] [leakage $spares]]
puts [format "Standard cells %d, leakage %.1f uW at TT" [llength $standard] [leakage $standard]]
