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
	signoff run signoff/tme_top.toml --only lock,design,bench,coverage --out build/signoff/bench
	signoff run signoff/tme_slice.toml --only coverage --out build/signoff/bench_slice

mutants:
	signoff run signoff/tme_top.toml --only mutants -j 12 --out build/signoff/mutants

# The saturation run (65,535 duplicates, about 72 s) is too long for the
# bench's 40 s, so it runs on the bench that signoff builds, as the .cmd
# files of the bench runs do. It passes only on its BENCH PASS line.
SATURATE_OUT ?= build/signoff/saturate

.PHONY: saturate
saturate:
	signoff run signoff/tme_top.toml --only bench --out $(SATURATE_OUT)
	$(SATURATE_OUT)/bench/obj/bench +verilator+seed+1 +test=saturate +period_ns=1.176 > $(SATURATE_OUT)/saturate.log 2>&1
	@if grep -q "BENCH FAIL" $(SATURATE_OUT)/saturate.log || ! grep -qx "BENCH PASS" $(SATURATE_OUT)/saturate.log; then \
	  grep "BENCH" $(SATURATE_OUT)/saturate.log; echo "saturation run failed, see $(SATURATE_OUT)/saturate.log"; exit 1; fi
	@grep "^saturate:" $(SATURATE_OUT)/saturate.log

# The workload's rate against the write response latency, eight seeds of 40
# randomly arranged pages at each latency, on the bench that signoff builds.
RATE_OUT          ?= build/signoff/rate
RATE_SEEDS        ?= 8
RATE_WRITE_CYCLES ?= 8 50 100 150 200 250 300

.PHONY: rate
rate:
	signoff run signoff/tme_top.toml --only bench --out $(RATE_OUT)
	@rm -f $(RATE_OUT)/rate_*.log
	@for cycles in $(RATE_WRITE_CYCLES); do \
	  $(RATE_OUT)/bench/obj/bench +verilator+seed+1 +test=workload +seeds=$(RATE_SEEDS) +write_cycles=$$cycles \
	    +period_ns=1.176 > $(RATE_OUT)/rate_$$cycles.log 2>&1 & \
	done; wait
	python3 scripts/rate_table.py $(RATE_OUT) $(RATE_SEEDS) | tee $(RATE_OUT)/rate.txt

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

# Both levels' sign-off and the own checks, then the ECO revision's sign-off
# at both levels. The parts run side by side (make -j5 inside), each as soon
# as its inputs are built: the slice's
# sign-off while the top is laid out, and the own checks beside the top's
# sign-off. The top's IR drop and power count the slice's own run, so the
# top's sign-off waits for the slice's; the targets script adds the two
# levels' IR drop from their sign-off reports, so it runs last. Every part
# runs even when one before it fails; each part's exit status is kept in
# build/signoff_status, and the target fails if any part did.
SIGNOFF_PARTS = signoff-slice signoff-top signoff-own-checks eco-signoff-slice eco-signoff-top

signoff:
	@rm -rf build/signoff_status; mkdir -p build/signoff_status
	@$(MAKE) --no-print-directory -j5 $(SIGNOFF_PARTS) || true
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
	@rc=0; $(MAKE) --no-print-directory -k flat-timing scan-shift four-state saturate || rc=$$?; echo $$rc > build/signoff_status/$@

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

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The ECO revision is a project root of its own: the checkout's sources
# with every patch in eco/ applied in name order. Its layout stages start
# from the base databases under ECO_BASE and write under ECO_ROOT/build, and
# its sign-off runs from ECO_ROOT.
ECO_ROOT    ?= build/eco
ECO_BASE    ?= build
ECO_DIRS    := rtl tb model doc designs signoff constraints sim tests scripts flow runs
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = $(shell find $(ECO_DIRS) -type f | sort) Makefile
ECO_BUILD    = $(ECO_ROOT)/build
ECO_START    = $(abspath $(ECO_BASE))

# $(call eco_run,level,stage,command), in the ECO root
define eco_run
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	@echo "[eco $(1)] $(2)"
	@start=$$(date +%s); \
	if (cd $(ECO_ROOT) && LEVEL=$(1) $(3)) > $(ECO_BUILD)/$(1)/logs/$(2).log 2>&1; then \
	  echo "[eco $(1)] $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(ECO_BUILD)/$(1)/logs/$(2).log; \
	  echo "[eco $(1)] $(2) failed, see $(ECO_BUILD)/$(1)/logs/$(2).log"; \
	  exit 1; \
	fi
endef

# Patched copy
$(ECO_ROOT)/src.stamp: flow-always
	$(call flow_stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_ROOT)/patched: $(ECO_ROOT)/src.stamp
	@rm -rf $(addprefix $(ECO_ROOT)/,$(ECO_DIRS) Makefile) $@
	@cp -r $(ECO_DIRS) Makefile $(ECO_ROOT)/
	@for patch in $(ECO_PATCHES); do \
	  echo "[eco] $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_ROOT) < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL, for equivalence. The top is synthesized
# against a copy of the base slice's placed abstract, whose pins the ECO
# keeps. The copy is marked old (-o), or the ECO root would place a slice
# of its own to remake it.
ECO_SLICE_EARLY := $(foreach view,tme_slice.lef tme_slice_SS.lib tme_slice_TT.lib tme_slice_FF.lib,build/tme_slice/views_placed/$(view))

eco-synth: $(ECO_ROOT)/patched
	@mkdir -p $(ECO_BUILD)/tme_slice/views_placed
	@cp $(addprefix $(ECO_BASE)/,$(subst build/,,$(ECO_SLICE_EARLY))) $(ECO_BUILD)/tme_slice/views_placed/
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) $(addprefix -o ,$(ECO_SLICE_EARLY)) build/tme_slice/1_synth.v build/tme_top/1_synth.v

# The router keeps every net that has wires only in its first three passes
# (0 to 2); later passes rip up old nets around any marker, such as the
# 581 that the base route left (runs/r07). The top's ECO stops after pass 2.
# The slice's base route has no marker from R24 on, so later passes work
# only around the ECO's own markers (7 after pass 2 in R26a), and the route
# may run until it has none.
ECO_DRT_PASSES_tme_slice := 24
ECO_DRT_PASSES_tme_top   := 2

# $(call eco_level,level,script,inputs read from the ECO root's build)
define eco_level

$(ECO_BUILD)/$(1)/eco_change.stamp: $(ECO_ROOT)/patched flow-always $(3)
	$$(call flow_stamp,$(ECO_BASE)/$(1)/final.odb $(ECO_BASE)/$(1)/final.spef \
	  $$(addprefix $(ECO_ROOT)/flow/,$(2) eco_lib.tcl settings.tcl) $(ECO_ROOT)/constraints/$(1).func.sdc $(3),passes $(ECO_DRT_PASSES_$(1)) threads $$(FLOW_DRT_THREADS))

$(ECO_BUILD)/$(1)/eco_change.odb: $(ECO_BUILD)/$(1)/eco_change.stamp
	@ln -sfn $(ECO_START)/$(1)/final.odb $(ECO_BUILD)/$(1)/base.odb
	$$(call eco_run,$(1),eco_change,ECO_START=$(ECO_START)/$(1)/final.odb DRT_PASSES=$(ECO_DRT_PASSES_$(1)) $$(FLOW_ROUTER) flow/$(2))

$(ECO_BUILD)/$(1)/final.odb: $(ECO_BUILD)/$(1)/eco_change.odb
	$$(call eco_run,$(1),final,SLICE_VIEWS=views FINAL_FROM=eco_change $$(FLOW_OPENROAD) flow/final.tcl)

$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.odb
	$$(call eco_run,$(1),gds,flow/gds.sh $(1))

$(ECO_BUILD)/$(1)/reports/final_summary.rpt: $(ECO_BUILD)/$(1)/final.odb
	$$(call eco_run,$(1),report_final,SLICE_VIEWS=views FINAL_FROM=eco_change $$(FLOW_OPENROAD) flow/report_final.tcl)

endef

ECO_SLICE_VIEWS := $(foreach view,tme_slice.lef tme_slice_SS.lib tme_slice_TT.lib tme_slice_FF.lib,$(ECO_BUILD)/tme_slice/views/$(view))

$(eval $(call eco_level,tme_slice,eco_slice.tcl,))
$(eval $(call eco_level,tme_top,eco_top.tcl,$(ECO_SLICE_VIEWS) $(ECO_BUILD)/tme_slice/final.gds))

# The ECO slice's abstract and views for the ECO top, each in a session
$(ECO_BUILD)/tme_slice/views/tme_slice.lef: $(ECO_BUILD)/tme_slice/final.odb
	$(call eco_run,tme_slice,views_lef,STAGE=final VIEW=lef $(FLOW_OPENROAD) flow/views.tcl)

$(ECO_BUILD)/tme_slice/views/tme_slice_%.lib: $(ECO_BUILD)/tme_slice/final.odb
	$(call eco_run,tme_slice,views_$*,STAGE=final VIEW=$* $(FLOW_OPENROAD) flow/views.tcl)

# The top's detailed route needs about 24 GB, so it waits for the slice's.
$(ECO_BUILD)/tme_top/eco_change.odb: | $(ECO_BUILD)/tme_slice/final.odb

.PHONY: eco-src eco-synth eco-slice eco-top eco-signoff-slice eco-signoff-top
eco-src: $(ECO_ROOT)/patched

eco-slice: $(ECO_BUILD)/tme_slice/final.gds $(ECO_BUILD)/tme_slice/reports/final_summary.rpt $(ECO_SLICE_VIEWS)

eco-top: $(ECO_BUILD)/tme_top/final.gds $(ECO_BUILD)/tme_top/reports/final_summary.rpt

eco-signoff-slice: eco-synth eco-slice
	@mkdir -p build/signoff_status
	@rc=0; (cd $(ECO_ROOT) && signoff run -j 4 -D variant=eco signoff/tme_slice_eco.toml) || rc=$$?; echo $$rc > build/signoff_status/$@

eco-signoff-top: eco-synth eco-top eco-signoff-slice
	@mkdir -p build/signoff_status
	@rc=0; (cd $(ECO_ROOT) && signoff run -j 10 -D variant=eco signoff/tme_top_eco.toml) || rc=$$?; echo $$rc > build/signoff_status/$@

# In make signoff the ECO slice's route waits for the base top's, since the
# two would need more memory than the machine has.
$(ECO_BUILD)/tme_slice/eco_change.odb: | build/tme_top/routed.odb

place: flow-place

clean:
	rm -rf build/*
