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

.PHONY: all model bench fourstate lint signoff-bench signoff-early ci

all: model bench

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off function checks
# ----------------------------------------------------------------------------

signoff-bench:
	signoff run signoff/oeiras_xsf.toml --only lock,design,bench

signoff-early: place
	signoff run signoff/oeiras_xsf.toml --early $(PLACED_ODB)

include flow/flow.mk
