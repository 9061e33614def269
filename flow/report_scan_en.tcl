# ----------------------------------------------------------------------------
# report_scan_en.tcl    scan_en paths in capture mode, one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc flow/constraints/capture.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "=== capture, corner $corner"
  report_checks -from [get_ports scan_en] -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -from [get_ports scan_en] -path_delay min -corner $corner -format end -group_path_count 5
  report_checks -from [get_ports scan_en] -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
}
