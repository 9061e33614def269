# ----------------------------------------------------------------------------
# e3.mk    Three-engine derivative: sources, bench, flow and sign-off
# ----------------------------------------------------------------------------
# Included from the top Makefile. The derivative is revision 1 with
# ENGINES = 3. Its sources are copies under build/e3, and its flow works in
# build/flow_e3, so nothing of the two-engine slice is shared or rebuilt.

# ----------------------------------------------------------------------------
# Sources and bench
# ----------------------------------------------------------------------------

E3_SRC         := $(BUILD)/e3
E3_RTL_FILES   := $(patsubst rtl/%,$(E3_SRC)/rtl/%,$(RTL_FILES))
E3_BENCH_FILES := $(patsubst tb/%,$(E3_SRC)/tb/%,$(BENCH_FILES))
E3_PATCHED     := $(E3_SRC)/patched
E3_BENCH_DIR   := $(E3_SRC)/bench
E3_BENCH_RUNS  := $(shell $(PYTHON) -c "import json; print('\\n'.join(json.load(open('e3/design.json'))['bench']['plusargs']))" | tr ' ' '~')

$(E3_PATCHED): $(METAL_PATCHED) e3/engines.patch
	rm -rf $(E3_SRC)/rtl $(E3_SRC)/tb
	mkdir -p $(E3_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(E3_SRC)/
	patch -s -p1 -d $(E3_SRC) < e3/engines.patch
	$(PYTHON) doc/tap_map.py --check --rtl $(E3_SRC)/rtl --rtl-revision 1
	touch $@

$(E3_BENCH_DIR)/oeiras_xsf_tb: $(E3_PATCHED)
	$(call verilate,$(E3_BENCH_DIR),$(E3_RTL_FILES) $(MODELS) $(CELLS) $(E3_BENCH_FILES))

.PHONY: e3-src e3-bench e3-fourstate
E3_RUNS ?= $(E3_BENCH_RUNS)
e3-src: $(E3_PATCHED)

e3-bench: $(E3_BENCH_DIR)/oeiras_xsf_tb
	$(call run_bench,$(E3_BENCH_DIR),$(E3_RUNS))

e3-fourstate: $(E3_PATCHED)
	mkdir -p $(E3_SRC)/fourstate
	iverilog -g2012 -o $(E3_SRC)/fourstate/sim -s xsf_fourstate_tb $(E3_RTL_FILES) $(MODELS) $(CELLS) \
	  $(E3_SRC)/tb/xsf_fourstate_tb.sv
	vvp -n $(E3_SRC)/fourstate/sim | tee $(E3_SRC)/fourstate/run.log
	grep -q "FOURSTATE PASS" $(E3_SRC)/fourstate/run.log

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The derivative runs the slice's flow targets with its own work folder,
# RTL and outline, given on the command line so that they reach the ORFS
# make through MAKEFLAGS and override flow/config.mk.
E3_WORK      := $(BUILD)/flow_e3
E3_DIE_AREA  := 0 0 226.800 189.000
E3_CORE_AREA := 2.160 2.160 224.640 185.760
E3_FINAL_DIR := $(E3_WORK)/results/asap7/oeiras_xsf/e3
E3_FLOW_VARS  = FLOW_WORK=$(E3_WORK) VERILOG_FILES='$(E3_RTL_FILES)' \
                DIE_AREA='$(E3_DIE_AREA)' CORE_AREA='$(E3_CORE_AREA)' \
                MACRO_PLACEMENT_TCL=flow/e3/floorplan.tcl POST_CTS_TCL=flow/e3/cts_post.tcl \
                SIGNOFF_VARIANT=e3 FINAL_RESULTS=$(E3_FINAL_DIR)

# Every stage of the slice's flow, as e3-synth, e3-place, e3-route and so
# on, and the checks that take a stage (e3-check-placed, e3-scan-shift)
e3-%: $(E3_PATCHED)
	$(MAKE) $* $(E3_FLOW_VARS)

# ----------------------------------------------------------------------------
# Hold repair on the routed database
# ----------------------------------------------------------------------------

# The variant e3 of the derivative's flow takes the place of the slice's
# eco, with flow/e3/eco.tcl, which routes only the changed nets. It runs
# inside the derivative's work folder only, through e3-final.
.PHONY: e3 e3-final
E3_VARIANT_LOGS = $(FLOW_WORK)/logs/asap7/oeiras_xsf/e3
E3_FINAL        = $(FLOW_WORK)/results/asap7/oeiras_xsf/e3/6_final.odb
E3_ROUTE_SCOPE ?= changed

e3-final: $(E3_PATCHED)
	$(MAKE) e3 $(E3_FLOW_VARS)

e3: route
	test "$(FLOW_WORK)" = "$(E3_WORK)"
	$(MAKE) $(E3_FINAL)

$(E3_FINAL): $(BASE_ROUTE) flow/e3/eco.tcl flow/eco_extract.tcl
	$(FLOW_MAKE) vars
	mkdir -p $(E3_FINAL_DIR) $(E3_VARIANT_LOGS) $(FLOW_WORK)/objects/asap7/oeiras_xsf/e3 \
	  $(FLOW_WORK)/reports/asap7/oeiras_xsf/e3
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  ECO_RESULTS_DIR=$(E3_FINAL_DIR) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_extract.tcl \
	    > $(E3_VARIANT_LOGS)/5_4_eco_extract.log 2>&1
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  ECO_RESULTS_DIR=$(E3_FINAL_DIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_ROUTE_SCOPE=$(E3_ROUTE_SCOPE) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/e3/eco.tcl \
	    > $(E3_VARIANT_LOGS)/5_4_eco.log 2>&1
	cp $(FLOW_WORK)/results/asap7/oeiras_xsf/base/5_route.sdc $(E3_FINAL_DIR)/5_route.sdc
	cp $(FLOW_WORK)/results/asap7/oeiras_xsf/base/scan_chains_cts.txt $(E3_FINAL_DIR)/scan_chains_cts.txt
	$(FLOW_MAKE) FLOW_VARIANT=e3 do-finish do-gds

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------

# e3-handoff builds the views into build/flow_e3/handoff. e3-signoff runs
# the flow to its final database, the views, the sign-off command and the
# project's own checks, and fails at the end if any of them failed.
E3_HANDOFF := $(E3_WORK)/handoff

.PHONY: e3-signoff e3-signoff-scripts e3-clock-reports
e3-signoff: $(E3_PATCHED)
	$(MAKE) e3-final
	status=0; \
	$(MAKE) e3-handoff || status=1; \
	signoff run signoff/oeiras_xsf_e3.toml --out build/signoff/oeiras_xsf_e3 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) e3-signoff-scripts || status=1; \
	exit $$status

e3-signoff-scripts: $(E3_PATCHED)
	status=0; \
	$(MAKE) e3-fourstate || status=1; \
	$(MAKE) e3-scan-shift SCAN_DB=$(E3_FINAL_DIR)/6_final.odb SCAN_CHAINS=$(E3_FINAL_DIR)/scan_chains_cts.txt \
	  SCAN_DEFINITION=$(E3_HANDOFF)/oeiras_xsf_scan_chains.txt || status=1; \
	$(MAKE) e3-check-placed CHECK_ODB=$(E3_FINAL_DIR)/6_final.odb CHECK_STAGE=final || status=1; \
	$(MAKE) e3-handoff-sdc-check || status=1; \
	HOLD_DB=$(E3_FINAL_DIR)/6_final.odb openroad -exit -no_splash flow/hold_classes.tcl || status=1; \
	$(MAKE) flat-top FLAT_NETLIST=$(E3_HANDOFF)/oeiras_xsf.v FLAT_SPEF_DIR=$(E3_HANDOFF) \
	  FLAT_WORK=$(BUILD)/flat_top_e3 || status=1; \
	$(MAKE) e3-clock-reports || status=1; \
	$(MAKE) e3-formal || status=1; \
	exit $$status

e3-clock-reports:
	. $(E3_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  status=0; for corner in slow typical fast; do \
	    CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(E3_FINAL_DIR)/6_final.odb \
	    CLOCK_REPORT_SDC=flow/constraints/func.sdc CLOCK_REPORT_SPEF=$(E3_HANDOFF)/oeiras_xsf_$$corner.spef \
	      openroad -exit -no_splash flow/report_clocks.tcl || status=1; \
	  done; exit $$status

# Cells and area by unit, from a synthesis that keeps every module. The
# netlist serves this count only.
UNIT_SYNTH = SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

.PHONY: e3-units metal-units
e3-units: $(E3_PATCHED)
	TMPDIR=/tmp $(MAKE) synth FLOW_WORK=$(BUILD)/units_e3 VERILOG_FILES='$(E3_RTL_FILES)' $(UNIT_SYNTH)

metal-units: $(METAL_PATCHED)
	TMPDIR=/tmp $(MAKE) synth FLOW_WORK=$(BUILD)/units_metal VERILOG_FILES='$(METAL_RTL_FILES)' $(UNIT_SYNTH)

# ----------------------------------------------------------------------------
# Proofs of the surviving mutants on the derivative's RTL
# ----------------------------------------------------------------------------

# The proof sets of tests/formal, copied with their source paths turned to
# the derivative's copies, and run as make formal runs them
E3_FORMAL_DIR := $(E3_SRC)/formal

.PHONY: e3-formal
e3-formal: $(E3_PATCHED)
	rm -rf $(E3_FORMAL_DIR)
	mkdir -p $(E3_FORMAL_DIR)
	cp -r tests/formal/* $(E3_FORMAL_DIR)/
	sed -i -e 's#\.\./\.\./\.\./rtl/#../../rtl/#' -e 's#\.\./\.\./\.\./tb/#../../tb/#' $(E3_FORMAL_DIR)/*/*.sby
	! grep -n '\.\./\.\./\.\./' $(E3_FORMAL_DIR)/*/*.sby
	$(MAKE) formal FORMAL_SETS=$(E3_FORMAL_DIR) FORMAL_DIR=$(E3_FORMAL_DIR)/runs
