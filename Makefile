# ============================================================================
# Makefile : bench, flow, views and sign-off of Cottontail-TME
# ============================================================================

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3

.PHONY: all ci bench mutants model-test early checks place signoff handoff clean

all: place

include flow/Makefile.inc

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

bench:
	signoff run signoff/tme_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/tme_top.toml --only mutants -j 12 --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Early sign-off of each level and the project's own placement checks
# ----------------------------------------------------------------------------

early: tme_slice-place tme_top-synth
	signoff run signoff/tme_slice.toml --early build/tme_slice/placed.odb
	signoff run signoff/tme_top.toml --early build/tme_top/1_synth.v

CHECK_FLOORPLAN = openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# The check must fail on a database with planted faults before it may pass.
checks: tme_slice-place
	DB=build/tme_slice/placed.odb DB_OUT=build/tme_slice/check_fault.odb \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan_fault.tcl > build/tme_slice/logs/check_fault.log 2>&1
	@if LEVEL=tme_slice DB=build/tme_slice/check_fault.odb $(CHECK_FLOORPLAN) > build/tme_slice/logs/check_fault_run.log 2>&1; then \
	  echo "check_floorplan passed a database with planted faults"; exit 1; \
	fi
	@grep -q "FAIL  orientation" build/tme_slice/logs/check_fault_run.log
	@grep -q "FAIL  scan" build/tme_slice/logs/check_fault_run.log
	@grep -q "FAIL  pin-layers" build/tme_slice/logs/check_fault_run.log
	@echo "check_floorplan fails on the planted faults, as it must"
	LEVEL=tme_slice DB=build/tme_slice/placed.odb $(CHECK_FLOORPLAN)

# ----------------------------------------------------------------------------
# CI: function, the slice placed, early sign-off and placement checks
# ----------------------------------------------------------------------------

ci: model-test bench mutants early checks

place: flow-place

clean:
	rm -rf build/*
