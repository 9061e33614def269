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

# The testbench of release 1.0 and its revision 1 patch stay as they are,
# and the patch is applied to a copy under build/bench_src, which
# design.json names.
BENCH_SRC     := $(BUILD)/bench_src
BENCH_FILES   := $(BENCH_SRC)/tb/xsf_tb_ref.sv $(BENCH_SRC)/tb/oeiras_xsf_tb.sv
BENCH_PATCHED := $(BENCH_SRC)/patched
BENCH_DIR     := $(BUILD)/bench
BENCH_RUNS    := $(shell $(PYTHON) -c "import json; print('\\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | tr ' ' '~')

$(BENCH_PATCHED): tb/xsf_tb_ref.sv tb/oeiras_xsf_tb.sv eco/tb.patch
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -s -p1 -d $(BENCH_SRC) < eco/tb.patch
	touch $@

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

$(BENCH_DIR)/oeiras_xsf_tb: $(RTL_FILES) $(MODELS) $(CELLS) $(BENCH_PATCHED)
	$(call verilate,$(BENCH_DIR),$(RTL_FILES) $(MODELS) $(CELLS) $(BENCH_FILES))

# Every run of design.json, or those of BENCH_ONLY
.PHONY: bench-src
BENCH_ONLY ?= $(BENCH_RUNS)
bench-src: $(BENCH_PATCHED)

bench: $(BENCH_DIR)/oeiras_xsf_tb
	$(call run_bench,$(BENCH_DIR),$(BENCH_ONLY))

FOURSTATE_DIR := $(BUILD)/fourstate

fourstate: $(RTL_FILES) $(MODELS) $(CELLS) tb/xsf_fourstate_tb.sv
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -o $(FOURSTATE_DIR)/sim -s xsf_fourstate_tb $(RTL_FILES) $(MODELS) $(CELLS) tb/xsf_fourstate_tb.sv
	vvp -n $(FOURSTATE_DIR)/sim | tee $(FOURSTATE_DIR)/run.log
	grep -q "FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

# ----------------------------------------------------------------------------
# Proofs that the surviving mutants reach no port, and of the S-box
# (tests/formal)
# ----------------------------------------------------------------------------

# Each set proves its mutant equal to the RTL at the ports, or the S-box
# equal to release 1.3's table, and must fail on its control mutant, which
# changes an output.
FORMAL_DIR  ?= $(BUILD)/formal
FORMAL_SETS ?= tests/formal
FORMAL_RUNS := mbist_settle:mutant:PASS mbist_settle:control:FAIL \
               meta_buffer:mutant:PASS meta_buffer:control:FAIL \
               meta_buffer:rule:PASS meta_buffer:rule_control:FAIL \
               ingress_writer:mutant:PASS ingress_writer:control:FAIL \
               format_reset:mutant:PASS format_reset:control:FAIL \
               sbox:equal:PASS sbox:control:FAIL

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

SIGNOFF_CONFIG := signoff/oeiras_xsf_e3.toml
PLACED_ODB     := build/flow/results/asap7/oeiras_xsf/base/3_3_place_gp.odb

signoff-bench: $(BENCH_PATCHED)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

include flow/flow.mk

# Cells and area by unit, from a synthesis that keeps every module. The
# netlist serves this count only.
.PHONY: units
units:
	TMPDIR=/tmp $(MAKE) synth FLOW_WORK=$(BUILD)/units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Two jobs run side by side after the shared steps, each with CI_CORES
# cores and a log of its own: the function checks and the placed design.
# They share no build folder. Each log is printed in turn with its exit
# status, and any job failing fails the target.
CI_CORES ?= 4
CI_JOBS  := function place

.PHONY: ci $(addprefix ci-,$(CI_JOBS))
ci:
	python3 scripts/power_sources.py --check signoff/oeiras_xsf_e3.power.toml
	python3 scripts/lef_pins.py --check handoff/oeiras_xsf.lef --table flow/slice_pins.txt
	$(PYTHON) doc/tap_map.py --check
	$(MAKE) model
	$(MAKE) bench-src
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
	@echo "ci: model, TAP map, four-state run, function checks, placed design and early sign-off passed"

ci-function:
	$(MAKE) fourstate
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-place:
	$(MAKE) check-placed
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(PLACED_ODB) --out build/signoff/ci_early

# ----------------------------------------------------------------------------
# Sign-off of the final layout
# ----------------------------------------------------------------------------

# Every step after the flow runs, and the target fails at the end if any of
# them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(BENCH_PATCHED)
	$(MAKE) $(VARIANT_STAGE)
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/oeiras_xsf_e3 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# The names of release 1.3, when the derivative was a variant beside the
# slice, stay as aliases.
.PHONY: e3-signoff e3-handoff
e3-signoff: signoff
e3-handoff: handoff

# Flat timing of the block in a one-instance top, against the block alone,
# from the hand-off netlist and SPEF
FLAT_NETLIST  ?= $(HANDOFF_DIR)/oeiras_xsf.v
FLAT_SPEF_DIR ?= $(HANDOFF_DIR)
FLAT_WORK     ?= $(BUILD)/flat_top

.PHONY: flat-top
flat-top:
	python3 scripts/flat_top.py --netlist $(FLAT_NETLIST) --spef-dir $(FLAT_SPEF_DIR) \
	  --library-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(FLAT_WORK) --threads 2

# RTL and final netlist side by side at the ports in functional mode
# (scan_en and scan_mode 0), from random inputs. It stands in for the
# sign-off rtl check where that check cannot judge the netlist (README).
# COSIM_FAULT=1 turns the buffer of m_data_tvalid into an inverter, and the
# run must then fail.
COSIM_NETLIST ?= $(HANDOFF_DIR)/oeiras_xsf.v
COSIM_DIR     ?= $(BUILD)/cosim
COSIM_SEEDS   ?= 32
COSIM_FAULT   ?= 0
COSIM_RUNS    := +reset=2~+trst=1~+tck=500 +reset=20~+trst=100~+tck=1000 +reset=0~+trst=0~+tck=300

.PHONY: cosim cosim-fault
cosim:
	rm -rf $(COSIM_DIR)
	mkdir -p $(COSIM_DIR)/logs
	test -s $(COSIM_NETLIST)
	sed 's/^module oeiras_xsf (/module oeiras_xsf_netlist (/' $(COSIM_NETLIST) > $(COSIM_DIR)/netlist.v
	grep -q '^module oeiras_xsf_netlist (' $(COSIM_DIR)/netlist.v
	if [ "$(COSIM_FAULT)" = 1 ]; then \
	  perl -0pi -e 's/BUFx2_ASAP7_75t_(\w+) (\S+) \(\.A\(([^)]*)\),\s*\.Y\(m_data_tvalid\)\)/INVx2_ASAP7_75t_$$1 $$2 (.A($$3), .Y(m_data_tvalid))/' \
	    $(COSIM_DIR)/netlist.v; \
	  grep -q 'INVx2_ASAP7_75t_[A-Z]* [^ ]* (.A([^)]*), .Y(m_data_tvalid))' $(COSIM_DIR)/netlist.v; \
	fi
	$(PYTHON) scripts/cell_models.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(COSIM_DIR)/cells.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 \
	  --top-module xsf_cosim_tb -Mdir $(COSIM_DIR)/obj -o cosim \
	  $(RTL_FILES) $(MODELS) $(CELLS) $(COSIM_DIR)/cells.v tests/cosim/asap7_seq.v \
	  $(COSIM_DIR)/netlist.v tests/cosim/xsf_cosim_tb.sv > $(COSIM_DIR)/build.log 2>&1
	for run in $(COSIM_RUNS); do for seed in $$(seq 1 $(COSIM_SEEDS)); do \
	  echo "$$seed $$run"; done; done | \
	  xargs -P 4 -L 1 sh -c 'args=$$(echo $$1 | tr "~" " "); \
	    $(COSIM_DIR)/obj/cosim +seed=$$0 $$args > $(COSIM_DIR)/logs/$$0$$(echo $$1 | tr -d "+" | tr "~=" "_.").log 2>&1; true'
	total=$$(ls $(COSIM_DIR)/logs | wc -l); passed=$$(grep -l '^COSIM PASS' $(COSIM_DIR)/logs/*.log | wc -l); \
	grep -h '^COSIM seed' $(COSIM_DIR)/logs/*.log | awk '{cycles += $$4; data += $$6; meta += $$9; bad += $$12} \
	  END {printf "cosim: %d cycles, %d m_data beats, %d m_meta beats, %d mismatching cycles\n", cycles, data, meta, bad}'; \
	echo "cosim: $$passed of $$total runs pass"; \
	test $$total -eq $$(( $(COSIM_SEEDS) * $(words $(COSIM_RUNS)) )) -a $$passed -eq $$total

# The same with the fault, which must fail
cosim-fault:
	if $(MAKE) cosim COSIM_FAULT=1 COSIM_DIR=$(BUILD)/cosim_fault COSIM_SEEDS=2; then \
	  echo "cosim-fault: the faulty netlist passed"; exit 1; \
	else echo "cosim-fault: the faulty netlist fails, as it must"; fi

# Clock-tree pin slew and arrivals at SS, TT and FF on the extracted wires
.PHONY: clock-reports
clock-reports:
	$(FLOW_MAKE) vars
	. $(FLOW_WORK)/objects/asap7/oeiras_xsf/base/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  status=0; for corner in slow typical fast; do \
	    CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(FINAL_DIR)/6_final.odb \
	    CLOCK_REPORT_SDC=flow/constraints/func.sdc CLOCK_REPORT_SPEF=$(HANDOFF_DIR)/oeiras_xsf_$$corner.spef \
	      openroad -exit -no_splash flow/report_clocks.tcl || status=1; \
	  done; exit $$status

# The project's own checks of the final database
.PHONY: signoff-scripts
signoff-scripts:
	status=0; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FINAL_DIR)/6_final.odb SCAN_CHAINS=$(FINAL_DIR)/scan_chains_cts.txt \
	  SCAN_DEFINITION=$(HANDOFF_DIR)/oeiras_xsf_scan_chains.txt || status=1; \
	$(MAKE) check-placed CHECK_ODB=$(FINAL_DIR)/6_final.odb CHECK_STAGE=final \
	  SPARES_USED=$(wildcard $(FINAL_DIR)/spares_used.txt) || status=1; \
	$(MAKE) pin-check || status=1; \
	$(MAKE) handoff-sdc-check || status=1; \
	HOLD_DB=$(FINAL_DIR)/6_final.odb openroad -exit -no_splash flow/hold_classes.tcl || status=1; \
	$(MAKE) flat-top || status=1; \
	$(MAKE) clock-reports || status=1; \
	$(MAKE) formal || status=1; \
	$(MAKE) cosim || status=1; \
	exit $$status
