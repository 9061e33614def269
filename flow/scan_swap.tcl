# ----------------------------------------------------------------------------
# scan_swap.tcl    Scan flops in place of plain flops
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set rising_scan   [$db findMaster SDFHx1_ASAP7_75t_L]
set falling_scan  [$db findMaster SDFLx1_ASAP7_75t_L]
set scan_mux      [$db findMaster AO22x1_ASAP7_75t_L]
set inverter      [$db findMaster INVx1_ASAP7_75t_L]
set tie_low       [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_enable   [[$block findBTerm scan_en] getNet]

# Shift enable, inverted for the reset flops' muxes
set scan_disable  [odb::dbNet_create $block scan_en_inverted]
set gate          [odb::dbInst_create $block $inverter scan_en_inverter]
[$gate findITerm A] connect $scan_enable
[$gate findITerm Y] connect $scan_disable

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SI is tied low until the chains are stitched. One tie serves 32 flops, so
# that the stitch script has few tie nets to remove.
set swapped    0
set muxed      0
set tie_net    NULL
set tie_count  0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master]} {
    utl::error FLW 10 "[$inst getName] is $master, which has no scan twin; keep it in DONT_USE_CELLS."
  }
  set rising  [string match DFFHQN* $master]
  set falling [string match DFFLQN* $master]
  set reset   [string match DFFASRHQN* $master]
  if {!$rising && !$falling && !$reset} continue

  if {$tie_count % 32 == 0} {
    set tie_net [odb::dbNet_create $block scan_tie_[expr {$tie_count / 32}]]
    set tie     [odb::dbInst_create $block $tie_low scan_tie_[expr {$tie_count / 32}]]
    [$tie findITerm L] connect $tie_net
  }
  incr tie_count

  set name [$inst getName]
  if {$reset} {
    # The asynchronous reset flop has no scan twin: an AO22 in front of D
    # selects SI while scan_en is high.
    set data   [[$inst findITerm D] getNet]
    set select [odb::dbNet_create $block ${name}_scan_data]
    set mux    [odb::dbInst_create $block $scan_mux ${name}_scan_mux]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $select
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $scan_disable
    [$mux findITerm B1] connect $tie_net
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $select
    incr muxed
    continue
  }

  # A new instance of the same name keeps the register names of synthesis.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [expr {$rising ? $rising_scan : $falling_scan}] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH or SDFL, $muxed reset flops with a scan mux"
