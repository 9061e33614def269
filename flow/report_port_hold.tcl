# ----------------------------------------------------------------------------
# report_port_hold.tcl    Hold and setup slack of the paths from one input port
# ----------------------------------------------------------------------------
# One mode's SDC at one corner, on a routed database with its extracted
# wires. The SPEF is read before the SDC, so that the budget's reference
# register is picked on the final wires, as in sign-off. Prints the worst
# hold and setup slack, the number of endpoints and of negative ones, and
# the worst hold path. Stops with an error where the port has no timed path.
#
#   PORT_HOLD_DB      routed database
#   PORT_HOLD_SDC     mode constraints, e.g. flow/constraints/capture.sdc
#   PORT_HOLD_SPEF    SPEF of the same corner
#   PORT_HOLD_CORNER  slow, typical or fast
#   PORT_HOLD_PORT    input port, e.g. rst_n

foreach name {PORT_HOLD_DB PORT_HOLD_SDC PORT_HOLD_SPEF PORT_HOLD_CORNER PORT_HOLD_PORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_port_hold: $name is not set"
  }
}
foreach name {PORT_HOLD_DB PORT_HOLD_SDC PORT_HOLD_SPEF} {
  if {![file readable $::env($name)]} {
    error "report_port_hold: $name $::env($name) cannot be read"
  }
}

set corner $::env(PORT_HOLD_CORNER)
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "PORT_HOLD_CORNER must be slow, fast or typical, not $corner" }
}

read_db $::env(PORT_HOLD_DB)
foreach library $libraries {
  read_liberty $library
}
read_spef $::env(PORT_HOLD_SPEF)
set ::clock_tree_built 1
source $::env(PORT_HOLD_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

set port [get_ports $::env(PORT_HOLD_PORT)]
if {[llength $port] != 1} {
  error "report_port_hold: no port $::env(PORT_HOLD_PORT)"
}
set label "$::env(PORT_HOLD_PORT), [file rootname [file tail $::env(PORT_HOLD_SDC)]], $corner"

# Slack of every endpoint that the port reaches, one path each
proc endpoint_slacks {port side} {
  set slacks {}
  foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [$path slack]
    if {$slack > 1e20 || $slack < -1e20} continue
    lappend slacks [expr {$slack * 1e12}]
  }
  return $slacks
}

foreach side {min max} check {hold setup} {
  set slacks [endpoint_slacks $port $side]
  if {![llength $slacks]} {
    error "report_port_hold: $label: no $check check on any path from the port"
  }
  set worst    [tcl::mathfunc::min {*}$slacks]
  set negative [llength [lsearch -all -inline -exact -not [lmap slack $slacks {expr {$slack < 0}}] 0]]
  puts [format "port-%s: %s: worst %.1f ps over %d endpoints, %d below 0" \
          $check $label $worst [llength $slacks] $negative]
}

report_checks -from $port -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
