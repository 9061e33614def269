# ----------------------------------------------------------------------------
# report_placed.tcl    Placed timing, stage-A endpoints and SLVT share
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc flow/constraints/$::env(REPORT_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "=== mode $::env(REPORT_MODE)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "--- worst paths (slow)"
report_checks -path_delay max -corner slow -group_path_count 1 -format end -endpoint_path_count 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
puts "--- top 20 endpoints (slow)"
report_checks -path_delay max -corner slow -group_path_count 20 -format end
set stage_a [get_pins -hierarchical *u_engine*state_b*/D]
puts "--- stage A endpoints: [llength $stage_a]"
set worst 1e9
set negative 0
set tns 0
foreach pin $stage_a {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} continue
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} { incr negative; set tns [expr {$tns + $slack}] }
}
puts "stage A worst slack $worst, failing $negative, tns $tns"
report_checks -path_delay max -corner slow -to $stage_a -digits 1
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $m]} continue
  incr cells
  if {[string match *_SL $m]} { incr slvt }
}
puts "cells $cells slvt $slvt share [format %.1f [expr {100.0 * $slvt / $cells}]]%"
