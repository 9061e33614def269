# ----------------------------------------------------------------------------
# flat_top.tcl    One view, corner and mode of the flat timing
# ----------------------------------------------------------------------------

set view     $::env(FLAT_VIEW)
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set out      $::env(FLAT_OUT)
set block    oeiras_xsf
set instance u_xsf

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

suppress_msg 1212

# The sign-off set: every Vt flavour at the corner, and the SRAM masters, which
# have a typical view only.
set library_dir $::env(FLAT_LIBRARY_DIR)
foreach vt {RVT LVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $library] != 1} {
      error "expected one $family $vt $corner library in $library_dir, found [llength $library]"
    }
    read_liberty $library
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_NETLIST)
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TOP)
  set top oeiras_xsf_top
  set prefix $instance/
} elseif {$view eq "block"} {
  set top $block
  set prefix ""
} else {
  error "FLAT_VIEW must be block or flat, not $view"
}
if {![link_design $top]} {
  error "$top did not link"
}

# Top wiring
# Every pin of the instance must sit on the net of the top port with the same
# name, and every top port must reach the instance.
if {$view eq "flat"} {
  set wired 0
  set problems {}
  set pins [get_pins $instance/*]
  foreach pin $pins {
    set name [string range [get_full_name $pin] [string length $prefix] end]
    set net [$pin net]
    if {[get_ports -quiet $name] eq ""} {
      lappend problems "$name has no top port"
    } elseif {$net eq "NULL" || [get_full_name $net] ne $name} {
      lappend problems "$name is not wired to its top port"
    } else {
      incr wired
    }
  }
  foreach port [get_ports *] {
    if {[get_pins -quiet $instance/[get_full_name $port]] eq ""} {
      lappend problems "top port [get_full_name $port] reaches no pin of $instance"
    }
  }
  if {[llength $problems]} {
    error "top wiring: [llength $problems] faults, first [lrange $problems 0 4]"
  }
  puts "top wiring: $wired pins of $instance on their top ports"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  if {$::view eq "flat"} {
    read_spef -path $::instance $::env(FLAT_SPEF)
  } else {
    read_spef $::env(FLAT_SPEF)
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode file sources the common file by a path relative to the project
# root, so it is read from there. In the flat view the names of cells, pins and
# nets in it are looked up under the instance (current_instance), while ports
# stay those of the top, which carry the block's port names.
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
if {$view eq "flat"} {
  current_instance $instance
}
source flow/constraints/$mode.sdc
current_instance
cd $here

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals part way through, and from then on the timer
# keeps reduced net models that later settings do not reach, so the SPEF is
# read again.
read_parasitics

write_sdc -no_timestamp -digits 6 $out/constraints.sdc

# Annotation
# A driver without parasitics is a fault only where it has loads (the CTS dummy
# loads have none). In the flat view the port nets come out partly annotated,
# because the SPEF ties each of them to the pin of the instance, and not to the
# top port that drives or loads it. Those are counted and reported, and any
# other partly annotated driver is a fault.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] > 1}]
}

proc is_top_port {name} {
  return [expr {$::view eq "flat" && [get_ports -quiet $name] ne ""}]
}

set unannotated {}
set port_nets 0
set partial {}
set section ""
set driver ""
set stream [open $out/annotation.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated" && [has_loads $driver]} {
      lappend unannotated $driver
    } elseif {$section eq "partially unannotated"} {
      set partial_loads($driver) {}
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && [info exists partial_loads($driver)]} {
    lappend partial_loads($driver) $load
  } elseif {[string trim $line] ne ""} {
    error "annotation report line not understood: $line"
  }
}
close $stream
foreach driver [array names partial_loads] {
  set inner 0
  foreach load $partial_loads($driver) {
    if {![is_top_port $load]} {
      incr inner
    }
  }
  if {[is_top_port $driver] || ([llength $partial_loads($driver)] && !$inner)} {
    incr port_nets
  } else {
    lappend partial $driver
  }
}
puts "annotation: [llength $unannotated] unannotated drivers with loads, $port_nets partly annotated port nets,\
      [llength $partial] other partly annotated drivers"
if {[llength $unannotated] || [llength $partial]} {
  error "drivers without full parasitics: [lrange [concat $unannotated $partial] 0 4] (see $out/annotation.rpt)"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 20 -fields $fields -digits 3 > $out/hold.rpt
report_checks -path_delay max -group_path_count 20 -fields $fields -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end -digits 3 > $out/hold_endpoints.rpt

set summary [open $out/summary.rpt w]
puts $summary "view $view corner $corner mode $mode"
puts $summary "worst slack min [format %.3f [worst_slack -min]]"
puts $summary "worst slack max [format %.3f [worst_slack -max]]"
puts $summary "partly annotated port nets $port_nets"
close $summary

puts "FLAT_TOP SESSION DONE"
