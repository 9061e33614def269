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

# Scan chain definition of a database, and the shift simulation that reads it
.PHONY: scan-shift
SCAN_DB         ?= $(FLOW_WORK)/results/asap7/oeiras_xsf/base/3_3_place_gp.odb
SCAN_CHAINS     ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_DEFINITION ?= $(FLOW_WORK)/shift/oeiras_xsf_scan_chains.txt
scan-shift: place
	mkdir -p $(FLOW_WORK)/shift $(dir $(SCAN_DEFINITION))
	$(FLOW_MAKE) vars
	export FLOW_HOME=$(FLOW_HOME) && . $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && \
	  openroad -python -no_splash scripts/chain_definition.py --db $(SCAN_DB) \
	    --chains $(SCAN_CHAINS) --out $(SCAN_DEFINITION)
	DB_IN=$(SCAN_DB) NETLIST_OUT=$(FLOW_WORK)/shift/netlist.v \
	  openroad -exit -no_splash scripts/write_netlist.tcl > $(FLOW_WORK)/shift/write.log 2>&1
	python3 scripts/scan_shift_sim.py --netlist $(FLOW_WORK)/shift/netlist.v \
	  --definition $(SCAN_DEFINITION) --work $(FLOW_WORK)/shift

# Clock tree, routing and the final database with its GDS
.PHONY: cts groute route final
cts: place
	$(FLOW_MAKE) cts

groute: cts
	$(FLOW_MAKE) grt

route: cts
	$(FLOW_MAKE) route

final: route
	$(FLOW_MAKE) finish

# Hold repair on the routed database, as the flow variant eco, then its
# final database and GDS. The variant holds no earlier stage, so its last
# steps are called by their do- targets, which check no inputs. The base
# database is extracted in a session of its own, because extraction
# rewrites the wires that the ECO routes on.
.PHONY: eco
ECO_DIR         = $(FLOW_WORK)/results/asap7/oeiras_xsf/eco
ECO_LOGS        = $(FLOW_WORK)/logs/asap7/oeiras_xsf/eco
# The block keeps 6 ps of hold margin for flat timing at the top level
# (specification, hold margin), which sign-off holds as the ECO's goal. The
# repair aims 2 ps higher to cover the step from its own timing of the new
# wires to sign-off's extraction.
ECO_HOLD_MARGIN ?= 8
# R12's route of every signal net raised the slew of the worst high-fanout
# nets by up to 10% over the base wires, so nets within 15% of the limit are
# split ahead of the route.
ECO_SLEW_MARGIN ?= 15
# Only the changed nets and their neighbours are routed. ECO_ROUTE_SCOPE =
# all routes every signal net anew on its guides, as release 1.1 did.
ECO_ROUTE_SCOPE ?= changed
# The routed ECO database is timed on its extracted wires, and the cells of
# paths within ECO_VT_MARGIN ps of failing setup take their SLVT twins
# (flow/eco_vt.tcl). R19b's ECO ended at -6.6 ps at SS; on its final wires
# this swap of 9 cells reached +2.4 ps with hold unchanged at +7.1 ps.
ECO_VT_MARGIN   ?= 5
ECO_FINAL        = $(ECO_DIR)/6_final.odb
BASE_ROUTE       = $(FLOW_WORK)/results/asap7/oeiras_xsf/base/5_route.odb

# The handoff and sign-off targets call eco again, so the stage runs only
# when its final database is older than the base route or its scripts.
eco: route
	$(MAKE) $(ECO_FINAL)

$(ECO_FINAL): $(BASE_ROUTE) flow/eco.tcl flow/eco_extract.tcl flow/eco_vt.tcl flow/vt_swap.tcl
	$(FLOW_MAKE) vars
	mkdir -p $(ECO_DIR) $(ECO_LOGS) $(FLOW_WORK)/objects/asap7/oeiras_xsf/eco \
	  $(FLOW_WORK)/reports/asap7/oeiras_xsf/eco
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  ECO_RESULTS_DIR=$(ECO_DIR) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_extract.tcl \
	    > $(ECO_LOGS)/5_4_eco_extract.log 2>&1
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  ECO_RESULTS_DIR=$(ECO_DIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco.tcl \
	    > $(ECO_LOGS)/5_4_eco.log 2>&1
	cp $(FLOW_WORK)/results/asap7/oeiras_xsf/base/5_route.sdc $(ECO_DIR)/5_route.sdc
	cp $(FLOW_WORK)/results/asap7/oeiras_xsf/base/scan_chains_cts.txt $(ECO_DIR)/scan_chains_cts.txt
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  RESULTS_DIR=$(ECO_DIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_vt.tcl \
	    > $(ECO_LOGS)/5_5_eco_vt.log 2>&1
	$(FLOW_MAKE) FLOW_VARIANT=eco do-finish do-gds

# GDS layers that differ between two final databases, with the mask count.
# PYTHON_EXE is the Python that holds KLayout's module.
.PHONY: gds-layers
gds-layers:
	test -n "$(PYTHON_EXE)" -a -n "$(GDS_OLD)" -a -n "$(GDS_NEW)" -a -n "$(GDS_LAYERS_REPORT)"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/gds_layers.py $(GDS_OLD) $(GDS_NEW) --out $(GDS_LAYERS_REPORT)

# Hand-off views of the final database: GDS, LEF, netlists, SPEF and Liberty
# by corner, SDC by mode, the scan chain definition and the TAP map. Each
# corner's timing model is written in an openroad session of its own.
.PHONY: handoff
HANDOFF_DIR ?= $(FLOW_WORK)/handoff
# The views and sign-off take the ECO's final database, or with
# SIGNOFF_VARIANT=base the flow's own.
SIGNOFF_VARIANT ?= eco
VARIANT_STAGE    = $(if $(filter base,$(SIGNOFF_VARIANT)),final,$(SIGNOFF_VARIANT))
FINAL_DIR        = $(FLOW_WORK)/results/asap7/oeiras_xsf/$(SIGNOFF_VARIANT)
handoff: $(VARIANT_STAGE)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/6_final.gds $(HANDOFF_DIR)/oeiras_xsf.gds
	python3 scripts/handoff_sdc.py --out $(HANDOFF_DIR)
	python3 doc/tap_map.py --json $(HANDOFF_DIR)/oeiras_xsf_tap.json
	$(FLOW_MAKE) vars
	export FLOW_HOME=$(FLOW_HOME) && . $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && \
	  openroad -python -no_splash scripts/chain_definition.py --db $(FINAL_DIR)/6_final.odb \
	    --chains $(FINAL_DIR)/scan_chains_cts.txt --out $(HANDOFF_DIR)/oeiras_xsf_scan_chains.txt
	export FLOW_HOME=$(FLOW_HOME) && . $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && \
	  export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  for corner in slow typical fast; do \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FINAL_DIR)/6_final.odb \
	      openroad -exit -no_splash -threads $(FLOW_CORES) flow/handoff.tcl \
	      > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 || exit 1; \
	    python3 scripts/handoff_views.py liberty $(HANDOFF_DIR) $$corner || exit 1; \
	  done
	python3 scripts/handoff_views.py lef $(HANDOFF_DIR)/oeiras_xsf.lef $(HANDOFF_DIR)/oeiras_xsf.v
	python3 scripts/handoff_views.py arcs $(HANDOFF_DIR) $(HANDOFF_DIR)/arcs.rst --corners slow typical fast

# Leakage of the spare cells against all standard cells at TT, from the
# hand-off netlist
.PHONY: spare-leakage
spare-leakage:
	SPARE_NETLIST=$(HANDOFF_DIR)/oeiras_xsf.v FLOW_HOME=$(FLOW_HOME) \
	  sta -no_splash -exit scripts/spare_leakage.tcl

# Floorplan picture of a database: outlines, rows, cells, macros and mesh
.PHONY: layout-png
LAYOUT_DB    ?= $(FINAL_DIR)/6_final.odb
LAYOUT_PNG   ?= runs/routed.png
LAYOUT_JSON   = build/picture/$(notdir $(LAYOUT_DB:.odb=.json))
layout-png:
	mkdir -p $(dir $(LAYOUT_JSON))
	openroad -python -no_splash scripts/layout_shapes.py $(LAYOUT_DB) $(LAYOUT_JSON)
	klayout -zz -r scripts/layout_png.py -rd shapes=$(LAYOUT_JSON) -rd out=$(LAYOUT_PNG)

# The hand-off LEF's pins against the slice's of release 1.2, so that the
# block takes the slice's slot in the top level unchanged
.PHONY: pin-check
pin-check:
	python3 scripts/lef_pins.py --check $(HANDOFF_DIR)/oeiras_xsf.lef --reference handoff/oeiras_xsf.lef

# The hand-off SDC of each mode against the flow's own, on the final database
.PHONY: handoff-sdc-check
handoff-sdc-check:
	python3 scripts/handoff_sdc.py --out $(HANDOFF_DIR)
	$(FLOW_MAKE) vars
	export FLOW_HOME=$(FLOW_HOME) && . $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && \
	  python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF_DIR) --db $(FINAL_DIR)/6_final.odb \
	    --work $(FLOW_WORK)/handoff_check
