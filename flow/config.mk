# ----------------------------------------------------------------------------
# config.mk    ORFS settings for the sector framer on ASAP7
# ----------------------------------------------------------------------------
# Paths are relative to the project root, where flow.mk runs the flow.

export DESIGN_NAME     = oeiras_xsf
export DESIGN_NICKNAME = oeiras_xsf
export PLATFORM        = asap7

export VERILOG_FILES ?= rtl/xsf_pkg.sv $(filter-out rtl/xsf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE      ?= flow/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is named first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The SRAMs have one typical view, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock stage reports time the whole design at two corners, eight minutes
# at the floorplan alone. The project's own reports take their place.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = flow/synth.tcl
export CORNER             = WC

# Adders go to ABC rather than to the stock full-adder map.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ABC maps for area. With the composite-field S-box its delay script gave
# 6% more placed cell area (10,852 against 10,242 um2) and left six
# stage-A endpoints up to 16.9 ps short at placement, where the area
# script left +27.7 ps on the worst path (runs A1 and A2).
export ABC_AREA = 1

# One LVT flop library for dfflibmap, so no register is mapped to SLVT.
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die 1.2:1, 676 rows high and 507 times 0.432 um wide. The core sits
# 2.16 um inside it at the west, south and east, and is 656 rows high, so
# that its top edge (179.280 um) lies on the M4 track grid as well as on a
# row. The north SRAMs sit flush with it and so have their M4 pins on
# tracks. With 659 rows (top at 180.090 um) they sat off the tracks, and
# detailed routing found no path to the pins of two of them (DRT-0255). The
# core (38,028 um2) holds R6's routed 21,447 um2 of cells, taps and SRAMs
# at 56.4%.
export DIE_AREA  = 0 0 219.024 182.520
export CORE_AREA = 2.160 2.160 216.864 179.280

export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl
export PDN_TCL             = flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PLACE_DENSITY        = 0.60
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl

# Spare groups take 1% of the standard-cell area, and check_placed.tcl
# bounds the distance from any flop to the nearest group's centre.
export SPARE_AREA_SHARE = 0.01
export SPARE_REACH      = 20

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# R6 left five pins over the 320 ps slew limit at SS once routed wires took
# the place of the estimate, so slew and capacitance are repaired with 20% to
# spare. Hold is repaired to 4 ps past zero, which covers the step from
# estimated to extracted wires that left 94 endpoints a few ps short at FF.
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20
export HOLD_SLACK_MARGIN = 4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins come off the tree before CTS and are hung back on it
# after, ahead of their wrapper registers. Timing is repaired in the post
# hook, after the SDC is read again with the tree built.
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC_FILE     := $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry power only.
export PRE_FINAL_REPORT_TCL = flow/final_report_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
