# ----------------------------------------------------------------------------
# pdn.tcl    Power grid from the M1 rails to the M9 bump straps
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# The M5 pairs keep at least 0.35 um from every SRAM pin edge. At an offset
# of 0.3 um a pair ran along K2's pin edge, and detailed routing found no
# path to those pins.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 2.514
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000

# Mesh
# Each bump column gets a bus of four M9 straps under it, each net at a 50 um
# pitch and the two nets 25 um apart. M8 and M9 are at most 2 um wide in the
# DRC deck and their resistance is 0.4 ohm a square, so single straps of
# 1.6 um dropped 12% of the supply at R2, most of it along M9 and M8 near the
# bumps. Four 1.8 um straps a column and M8 straps every 12.5 um per net
# bring the drop along the mesh under a tenth of that. pdngen drops the
# middle straps of a bus at gaps under 2.2 um, hence the 4 um strap pitch.
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 4.450  -pitch 12.5 -offset 6.000
# The buses sit under the bump columns of flow/bumps.tcl, whose grid is in die
# coordinates, while pdngen counts offsets from the core edge.
source flow/bumps.tcl
set core_lx [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach offset $bus_offsets {
  add_pdn_stripe -grid core -layer M9 -nets VSS -width $bus_width -pitch $bump_pitch \
    -offset [expr {$bump_vss_x + $offset - $core_lx}]
  add_pdn_stripe -grid core -layer M9 -nets VDD -width $bus_width -pitch $bump_pitch \
    -offset [expr {$bump_vdd_x + $offset - $core_lx}]
}

# Vias
# V6 and V8 arrays get an explicit cut pitch, because pdngen's default spacing
# is below the DRC deck's (45 nm on V6, 114 nm pitch on V8).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars. The core's M5 to M7 straps pass over
# them, and each SRAM gets its own M4 to M5 vias.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
