# ----------------------------------------------------------------------------
# handoff_sdc_read.tcl    Constraints of one SDC as OpenSTA reads them
# ----------------------------------------------------------------------------

foreach lib [lsort -unique $::env(SLOW_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(SDC_DB)
set out $::env(SDC_OUT)

# The flow's own SDC measures the mean clock arrival only on a built tree
if {$::env(SDC_TREE_BUILT)} {
  set clock_tree_built 1
}

puts "SDC READ BEGIN $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "SDC READ END"

set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out/constraints.sdc

# Every check_setup finding, one object a line
set report [open $out/check_setup.txt w]
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts $report "finding [llength [lrange $finding 1 end]] [lindex $finding 0]"
  foreach object [lrange $finding 1 end] {
    puts $report "  $object"
  }
}
close $report
puts "SDC SESSION DONE"
