# ----------------------------------------------------------------------------
# flow.mk    Synthesis, floorplan and global placement through ORFS
# ----------------------------------------------------------------------------
# Included from the top Makefile and run from the project root.

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= build/flow
FLOW_CORES    ?= 8

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line, stock entries included. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 FLOW_HOME=$(FLOW_HOME) \
                 DESIGN_CONFIG=flow/config.mk \
                 WORK_HOME=$(FLOW_WORK) \
                 NUM_CORES=$(FLOW_CORES) \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place check-placed

synth:
	TMPDIR=/tmp $(FLOW_MAKE) synth

floorplan: synth
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) 3_3_place_gp

check-placed: place
	$(FLOW_MAKE) vars
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/check_placed.tcl

# Placed timing by mode at SS, with the stage-A endpoints and the SLVT share
.PHONY: report-placed
report-placed: place
	$(FLOW_MAKE) vars
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  for mode in func bist; do \
	    REPORT_MODE=$$mode openroad -exit -no_splash -threads $(FLOW_CORES) flow/report_placed.tcl \
	      > $(FLOW_WORK)/report_$$mode.log 2>&1 || exit 1; \
	  done
