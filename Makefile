# ============================================================================
# Makefile : bench, flow, views and sign-off of Cottontail-TME
# ============================================================================

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3

.PHONY: all ci bench mutants model-test early checks place layout signoff own-checks flat-timing targets scan-shift four-state clean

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

# ----------------------------------------------------------------------------
# Sign-off: both levels from RTL to GDS, then the sign-off of each
# ----------------------------------------------------------------------------

FLOW_FINAL = build/tme_slice/final.gds build/tme_slice/reports/final_summary.rpt tme_slice-views \
             build/tme_top/final.gds build/tme_top/reports/final_summary.rpt

layout: $(FLOW_FINAL)

# Both levels' sign-off and the own checks. The parts run side by side
# (make -j3 inside), each as soon as its inputs are built: the slice's
# sign-off while the top is laid out, and the own checks beside the top's
# sign-off. The top's IR drop and power count the slice's own run, so the
# top's sign-off waits for the slice's; the targets script adds the two
# levels' IR drop from their sign-off reports, so it runs last. Every part
# runs even when one before it fails; each part's exit status is kept in
# build/signoff_status, and the target fails if any part did.
SIGNOFF_PARTS = signoff-slice signoff-top signoff-own-checks

signoff:
	@rm -rf build/signoff_status; mkdir -p build/signoff_status
	@$(MAKE) --no-print-directory -j3 $(SIGNOFF_PARTS) || true
	@rc=0; $(MAKE) --no-print-directory targets || rc=$$?; echo $$rc > build/signoff_status/signoff-targets
	@status=0; for part in $(SIGNOFF_PARTS) signoff-targets; do \
	  if [ ! -f build/signoff_status/$$part ]; then \
	    echo "$$part: did not run (a stage before it failed)"; status=1; \
	  else \
	    rc=$$(cat build/signoff_status/$$part); echo "$$part: exit status $$rc"; \
	    [ "$$rc" = 0 ] || status=1; \
	  fi; \
	done; exit $$status

.PHONY: $(SIGNOFF_PARTS)
signoff-slice: build/tme_slice/final.gds build/tme_slice/reports/final_summary.rpt tme_slice-views
	@mkdir -p build/signoff_status
	@rc=0; signoff run -j 4 signoff/tme_slice.toml || rc=$$?; echo $$rc > build/signoff_status/$@

signoff-top: layout signoff-slice
	@mkdir -p build/signoff_status
	@rc=0; signoff run -j 10 signoff/tme_top.toml || rc=$$?; echo $$rc > build/signoff_status/$@

signoff-own-checks: layout
	@mkdir -p build/signoff_status
	@rc=0; $(MAKE) --no-print-directory -k flat-timing scan-shift four-state || rc=$$?; echo $$rc > build/signoff_status/$@

# ----------------------------------------------------------------------------
# Own checks on the final layouts, each seen to fail on a planted fault
# ----------------------------------------------------------------------------

TARGETS = openroad -no_init -threads 4 -exit scripts/targets.tcl

own-checks: flat-timing targets scan-shift four-state

flat-timing: layout
	@mkdir -p build/flat_timing
	@if FAULT=1 scripts/flat_timing.sh > build/flat_timing/fault.log 2>&1; then \
	  echo "flat timing passed a planted fault"; exit 1; fi
	@echo "flat timing fails on its planted fault, as it must"
	scripts/flat_timing.sh

targets: layout
	@if LEVEL=tme_slice FAULT=1 $(TARGETS) > build/tme_slice/logs/targets_fault.log 2>&1; then \
	  echo "targets passed a planted fault"; exit 1; fi
	@echo "targets fails on its planted fault, as it must"
	@status=0; \
	LEVEL=tme_slice $(TARGETS) || status=1; \
	LEVEL=tme_top $(TARGETS) || status=1; \
	exit $$status

# Each check first runs on a copy of the netlist with a planted fault, where
# it must fail with the expected line, then on the netlist itself.
GATESIM = $(PYTHON) scripts

scan-shift: layout
	@for level in tme_slice tme_top; do \
	  chain=$$([ $$level = tme_slice ] && echo 3 || echo 19); \
	  if $(GATESIM)/scan_shift.py --level $$level --fault > build/$$level/logs/scan_shift_fault.log 2>&1; then \
	    echo "scan shift passed a planted fault at $$level"; exit 1; fi; \
	  grep -q "^FAIL  chain $$chain " build/$$level/logs/scan_shift_fault.log || \
	    { echo "scan shift failed at $$level for another reason than the planted fault"; exit 1; }; \
	done
	@echo "scan shift fails on its planted faults, as it must"
	$(GATESIM)/scan_shift.py --level tme_slice
	$(GATESIM)/scan_shift.py --level tme_top

four-state: layout
	@if $(GATESIM)/four_state.py --fault > build/tme_top/logs/four_state_fault.log 2>&1; then \
	  echo "four-state simulation passed a planted fault"; exit 1; fi
	@grep -q "^FAIL  s_axis_tready " build/tme_top/logs/four_state_fault.log
	@echo "four-state simulation fails on its planted fault, as it must"
	$(GATESIM)/four_state.py

place: flow-place

clean:
	rm -rf build/*
