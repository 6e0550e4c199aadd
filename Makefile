# Icefisher-ELR build: synthesis, layout, simulation and sign-off.
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/icefisher.toml
THREADS ?= 4
export THREADS

include flow/synth.mk
include flow/flow.mk
include flow/scan.mk
include tests/reset/reset.mk

# GENERATED SOURCES
rtl/icefisher_decim_coef.svh: model/decim_coefficients.py
	$(PYTHON) model/decim_coefficients.py > $@

.PHONY: cases
cases:
	$(PYTHON) model/make_cases.py

# CHECKS
.PHONY: model-test bench early ci signoff help

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

early: build/flow/5_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/5_place.odb

ci: model-test bench reset-x place early check_floorplan

signoff:
	$(SIGNOFF) run $(CONFIG)

help:
	@echo "targets: synth floorplan place picture bench early check_floorplan reset-x scan-stitch scan-check scan-sim ci signoff cases"
