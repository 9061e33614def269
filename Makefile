# ----------------------------------------------------------------------------
# Makefile    Model, bench, flow and sign-off targets
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD      := build
NUM_CORES  ?= 8

RTL_FILES  := rtl/xsf_pkg.sv $(filter-out rtl/xsf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS     := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
CELLS      := tb/models/asap7_cells.sv

.PHONY: all model bench fourstate signoff-bench signoff-early ci signoff

all: model bench

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Testbench on the RTL (Verilator) and four-state run (Icarus)
# ----------------------------------------------------------------------------

BENCH_FILES := tb/xsf_tb_ref.sv tb/oeiras_xsf_tb.sv
BENCH_DIR   := $(BUILD)/bench
BENCH_RUNS  := $(shell $(PYTHON) -c "import json; print('\\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | tr ' ' '~')

# Build and run: folder, runs, then the RTL and bench files
define verilate
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module oeiras_xsf_tb -Mdir $(1) -o oeiras_xsf_tb $(2) > $(1).build.log 2>&1
endef

define run_bench
	@fail=0; for run in $(2); do \
	  args=$$(echo $$run | tr '~' ' '); \
	  log=$(1)/$$(echo $$run | tr -d '+' | tr '~=' '_.').log; \
	  $(1)/oeiras_xsf_tb $$args +period_ns=0.943 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$args"; else echo "FAIL  $$args: $$last"; fail=1; fi; \
	done; exit $$fail
endef

$(BENCH_DIR)/oeiras_xsf_tb: $(RTL_FILES) $(MODELS) $(CELLS) $(BENCH_FILES)
	$(call verilate,$(BENCH_DIR),$(RTL_FILES) $(MODELS) $(CELLS) $(BENCH_FILES))

bench: $(BENCH_DIR)/oeiras_xsf_tb
	$(call run_bench,$(BENCH_DIR),$(BENCH_RUNS))

# ----------------------------------------------------------------------------
# Revision 1: RTL and testbench patched in a copy
# ----------------------------------------------------------------------------

# The RTL and testbench of releases 1.0 and 1.1 stay frozen. Revision 1 is
# eco/rtl.patch and eco/tb.patch on copies under build/metal, which
# eco/design.json names.
METAL_SRC         := $(BUILD)/metal
METAL_RTL_FILES   := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))
METAL_BENCH_FILES := $(patsubst tb/%,$(METAL_SRC)/tb/%,$(BENCH_FILES))
METAL_PATCHED     := $(METAL_SRC)/patched
METAL_BENCH_DIR   := $(METAL_SRC)/bench
METAL_BENCH_RUNS  := $(shell $(PYTHON) -c "import json; print('\\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))" | tr ' ' '~')

$(METAL_PATCHED): $(RTL_FILES) $(BENCH_FILES) $(MODELS) $(CELLS) eco/rtl.patch eco/tb.patch
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	patch -s -p1 -d $(METAL_SRC) < eco/rtl.patch
	patch -s -p1 -d $(METAL_SRC) < eco/tb.patch
	$(PYTHON) doc/tap_map.py --check --rtl $(METAL_SRC)/rtl --rtl-revision 1
	touch $@

$(METAL_BENCH_DIR)/oeiras_xsf_tb: $(METAL_PATCHED)
	$(call verilate,$(METAL_BENCH_DIR),$(METAL_RTL_FILES) $(MODELS) $(CELLS) $(METAL_BENCH_FILES))

# Every run of eco/design.json, or those of METAL_RUNS
.PHONY: metal-src metal-bench
METAL_RUNS ?= $(METAL_BENCH_RUNS)
metal-src: $(METAL_PATCHED)

metal-bench: $(METAL_BENCH_DIR)/oeiras_xsf_tb
	$(call run_bench,$(METAL_BENCH_DIR),$(METAL_RUNS))

FOURSTATE_DIR := $(BUILD)/fourstate

fourstate: $(RTL_FILES) $(MODELS) $(CELLS) tb/xsf_fourstate_tb.sv
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -o $(FOURSTATE_DIR)/sim -s xsf_fourstate_tb $(RTL_FILES) $(MODELS) $(CELLS) tb/xsf_fourstate_tb.sv
	vvp -n $(FOURSTATE_DIR)/sim | tee $(FOURSTATE_DIR)/run.log
	grep -q "FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

# ----------------------------------------------------------------------------
# Proofs that the surviving mutants reach no port (tests/formal)
# ----------------------------------------------------------------------------

# Each set proves its mutant equal to the RTL at the ports and must fail on
# its control mutant, which changes a port.
FORMAL_DIR  ?= $(BUILD)/formal
FORMAL_SETS ?= tests/formal
FORMAL_RUNS := mbist_settle:mutant:PASS mbist_settle:control:FAIL \
               meta_buffer:mutant:PASS meta_buffer:control:FAIL \
               meta_buffer:rule:PASS meta_buffer:rule_control:FAIL \
               ingress_writer:mutant:PASS ingress_writer:control:FAIL \
               format_reset:mutant:PASS format_reset:control:FAIL

.PHONY: formal
formal:
	@mkdir -p $(FORMAL_DIR); fail=0; for run in $(FORMAL_RUNS); do \
	  set=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; want=$${rest#*:}; \
	  work=$(abspath $(FORMAL_DIR))/$$set-$$task; \
	  (cd $(FORMAL_SETS)/$$set && sby -f -d $$work $$set.sby $$task) > $$work.log 2>&1; \
	  got=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  if [ "$$got" = "$$want" ]; then echo "pass  $$set $$task ($$got)"; \
	  else echo "FAIL  $$set $$task: $${got:-no status}, expected $$want"; fail=1; fi; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Sign-off function checks
# ----------------------------------------------------------------------------

signoff-bench:
	signoff run signoff/oeiras_xsf.toml --only lock,design,bench

signoff-early: place
	signoff run signoff/oeiras_xsf.toml --early $(PLACED_ODB)

include flow/flow.mk
include e3/e3.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

PLACED_ODB    := build/flow/results/asap7/oeiras_xsf/base/3_3_place_gp.odb
E3_PLACED_ODB := build/flow_e3/results/asap7/oeiras_xsf/base/3_3_place_gp.odb

# Four jobs run side by side after the shared steps, each with CI_CORES
# cores and a log of its own: the function checks and the placed design of
# the slice, and the same two of the derivative. They share no build
# folder. Each log is printed in turn with its exit status, and any job
# failing fails the target.
CI_CORES ?= 4
CI_JOBS  := slice-function slice-place e3-function e3-place

.PHONY: ci $(addprefix ci-,$(CI_JOBS))
ci:
	python3 scripts/power_sources.py --check signoff/oeiras_xsf.power.toml
	python3 scripts/power_sources.py --config e3/e3.mk --check signoff/oeiras_xsf_e3.power.toml
	$(PYTHON) doc/tap_map.py --check
	$(MAKE) model
	$(MAKE) e3-src
	mkdir -p $(BUILD)
	pids=""; \
	for job in $(CI_JOBS); do \
	  $(MAKE) ci-$$job FLOW_CORES=$(CI_CORES) > $(BUILD)/ci_$$job.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; summary=""; set -- $(CI_JOBS); \
	for pid in $$pids; do \
	  if wait $$pid; then rc=0; else rc=$$?; status=1; fi; \
	  echo "---- ci-$$1 ($(BUILD)/ci_$$1.log), exit $$rc ----"; cat $(BUILD)/ci_$$1.log; \
	  summary="$$summary ci-$$1=$$rc"; shift; \
	done; \
	echo "ci: exit status by job:$$summary"; \
	exit $$status
	@echo "ci: model, fourstate, function checks, placed design, early sign-off, revision 1 bench and the derivative's checks passed"

ci-slice-function:
	$(MAKE) fourstate
	signoff run signoff/oeiras_xsf.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) metal-bench METAL_RUNS="+test=revision +test=tap"

ci-slice-place:
	$(MAKE) check-placed
	signoff run signoff/oeiras_xsf.toml -j $(CI_CORES) --early $(PLACED_ODB) --out build/signoff/ci_early

ci-e3-function: $(E3_PATCHED)
	signoff run signoff/oeiras_xsf_e3.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_e3_function

ci-e3-place: $(E3_PATCHED)
	$(MAKE) e3-check-placed
	signoff run signoff/oeiras_xsf_e3.toml -j $(CI_CORES) --early $(E3_PLACED_ODB) --out build/signoff/ci_e3_early

# ----------------------------------------------------------------------------
# Sign-off of the final layout
# ----------------------------------------------------------------------------

FINAL_RESULTS := build/flow/results/asap7/oeiras_xsf/$(SIGNOFF_VARIANT)

# Every step after the flow runs, and the target fails at the end if any of
# them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv. The ECO
# variants have configurations of their own, with their frozen tables and
# targets.
SIGNOFF_ARGS   ?=
SIGNOFF_CONFIG  = signoff/oeiras_xsf$(if $(filter-out base,$(SIGNOFF_VARIANT)),_$(SIGNOFF_VARIANT)).toml
signoff:
	$(MAKE) $(VARIANT_STAGE)
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) --out build/signoff/oeiras_xsf $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# Flat timing of the slice in a one-instance top, against the slice alone,
# from the hand-off netlist and SPEF
FLAT_NETLIST  ?= $(HANDOFF_DIR)/oeiras_xsf.v
FLAT_SPEF_DIR ?= $(HANDOFF_DIR)
FLAT_WORK     ?= $(BUILD)/flat_top

.PHONY: flat-top
flat-top:
	python3 scripts/flat_top.py --netlist $(FLAT_NETLIST) --spef-dir $(FLAT_SPEF_DIR) \
	  --library-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(FLAT_WORK) --threads 2

# The project's own checks of the final database
.PHONY: signoff-scripts
signoff-scripts:
	status=0; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FINAL_RESULTS)/6_final.odb SCAN_CHAINS=$(FINAL_RESULTS)/scan_chains_cts.txt \
	  SCAN_DEFINITION=$(HANDOFF_DIR)/oeiras_xsf_scan_chains.txt || status=1; \
	$(MAKE) check-placed CHECK_ODB=$(FINAL_RESULTS)/6_final.odb CHECK_STAGE=final \
	  SPARES_USED=$(wildcard $(FINAL_RESULTS)/spares_used.txt) || status=1; \
	$(MAKE) handoff-sdc-check || status=1; \
	HOLD_DB=$(FINAL_RESULTS)/6_final.odb openroad -exit -no_splash flow/hold_classes.tcl || status=1; \
	$(MAKE) flat-top || status=1; \
	. build/flow/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  for corner in slow typical fast; do \
	    CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(FINAL_RESULTS)/6_final.odb \
	    CLOCK_REPORT_SDC=flow/constraints/func.sdc CLOCK_REPORT_SPEF=build/flow/handoff/oeiras_xsf_$$corner.spef \
	      openroad -exit -no_splash flow/report_clocks.tcl || status=1; \
	  done; \
	$(MAKE) formal || status=1; \
	exit $$status
