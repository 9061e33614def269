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

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = flow/synth.tcl
export CORNER             = WC

# Adders go to ABC's delay script rather than to the stock full-adder map.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# One LVT flop library for dfflibmap, so no register is mapped to SLVT.
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die 1.2:1, 688 rows high. The core sits 2.16 um inside it, a multiple of
# both the row height and the M4 pitch, so rows and the SRAMs' M4 pins share
# one grid. The core (39,661 um2) holds the first synthesis at two engines
# (9,253 um2 of cells) with 15% growth to routing and the 10,438 um2 of SRAMs
# at 56%.
export DIE_AREA  = 0 0 222.912 185.760
export CORE_AREA = 2.160 2.160 220.752 183.600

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
