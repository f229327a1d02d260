SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -ec
.DELETE_ON_ERROR:

REV ?= base
THREADS ?= 8
BUILD := build
SIGNOFF := signoff

export TMPDIR := /tmp

# RTL
RTL_PKG := rtl/vrs_pkg.sv
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
RTL_MODELS := $(sort $(wildcard rtl/models/*.v))
TB_FILES := $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv))

.PHONY: lint
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD --top-module vrs_top \
	  $(RTL_FILES) $(RTL_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(BUILD)/lint/lint.log 2>&1 || { cat $(BUILD)/lint/lint.log; exit 1; }
	! grep -A3 -E '^%(Warning|Error)[^:]*: rtl/' $(BUILD)/lint/lint.log

include flow/flow.mk
include tests/scan/scan.mk
include scripts/levels.mk
include eco/eco.mk
include tests/formal/formal.mk
include flow/handoff.mk

# FUNCTION AND EARLY SIGN-OFF
# Each signoff run gets its own folder, since a run empties it first.
CI_OUT := $(BUILD)/ci
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
FUNCTION_THREADS ?= 6

.PHONY: function-top function-slice early-slice early-top ci model

function-top:
	$(SIGNOFF) run signoff/vrs_top.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) --out $(CI_OUT)/function_top

function-slice:
	$(SIGNOFF) run signoff/vrs_slice.toml --only lock,design,bench,coverage -j $(FUNCTION_THREADS) --out $(CI_OUT)/function_slice

early-slice: slice-global-place
	$(SIGNOFF) run signoff/vrs_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(THREADS) --out $(CI_OUT)/early_slice

early-top: top-synth slice-views
	$(SIGNOFF) run signoff/vrs_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(CI_OUT)/early_top

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi model

# SIGN-OFF
# Both levels of both revisions are built to GDS and judged by the sign-off
# command, each slice before its top, since the top reads the slice's run.
# The project's own checks follow. The final revision is built in the base's
# floorplan, and its scan and level checks write to folders of their own.
# Steps that do not depend on each other run side by side, in the order of
# scripts/signoff_schedule.sh. Every step runs, and the summary counts those
# that failed.
SIGNOFF_CONFIG_SUFFIX := $(if $(filter final,$(REV)),_final)

.PHONY: signoff signoff-slice signoff-top bumps

signoff-slice: slice-final
	$(call memory_lock,shared) $(SIGNOFF) run signoff/vrs_slice$(SIGNOFF_CONFIG_SUFFIX).toml -j $(THREADS)

signoff-top: top-final $(if $(filter final,$(REV)),frozen-start)
	$(call memory_lock,shared) $(SIGNOFF) run signoff/vrs_top$(SIGNOFF_CONFIG_SUFFIX).toml -j $(THREADS)

signoff:
	BUILD=$(BUILD) MAKE=$(MAKE) scripts/signoff_schedule.sh

# The top's supply sources stand at its bumps, placed on its M9 straps.
bumps: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_ODB=$< BUMP_FILE=signoff/vrs_top.bumps.toml openroad -no_init -exit flow/vrs_top/bumps.tcl

# CI
# The test command of the README. Five groups run side by side, each step
# with its own log: the flow through the slice's placement and the early
# sign-off of both levels; the lint, docs, reset check and the order of the
# memory lock; the top's bench, coverage and mutants; the slice's bench and
# coverage; and the formal checks. CI stops at placement, so the top takes
# the placed slice's views. Every step runs, and the summary counts those
# that failed.
CI_GROUPS := slice-global-place,slice-check,early-slice,early-top lint,docs,xcheck,lock-order function-top function-slice formal

ci:
	rm -rf $(CI_OUT)/logs
	mkdir -p $(CI_OUT)/logs
	for group in $(CI_GROUPS); do
	  for step in $${group//,/ }; do
	    if $(MAKE) --no-print-directory $$step SLICE_VIEW_SOURCE=3_place.odb > $(CI_OUT)/logs/$$step.log 2>&1; then
	      echo "passed $$step" > $(CI_OUT)/logs/$$step.result
	    else
	      echo "FAILED $$step" > $(CI_OUT)/logs/$$step.result
	    fi
	  done &
	done
	wait
	failed=0
	for step in $$(echo $(CI_GROUPS) | tr ', ' '  '); do
	  echo "=== $$step"
	  cat $(CI_OUT)/logs/$$step.log
	  cat $(CI_OUT)/logs/$$step.result 2>/dev/null || echo "FAILED $$step (no result)"
	  grep -q '^passed' $(CI_OUT)/logs/$$step.result 2>/dev/null || failed=$$((failed + 1))
	done
	echo "ci: $$failed of $$(echo $(CI_GROUPS) | tr ', ' '  ' | wc -w) steps failed"
	test $$failed -eq 0

.PHONY: docs
docs:
	mkdir -p $(BUILD)/docs
	for page in doc/*.rst model/murphi/README.rst runs/*.rst; do
	  test -f $$page || continue
	  python3 -m docutils --strict $$page $(BUILD)/docs/$$(basename $$page .rst).html || exit 1
	done

# FOUR-STATE RESET CHECK
# Icarus keeps X where Verilator cannot, so no control output may be unknown
# once both resets have run at their minimum length. The final revision runs
# on the patched copy of the RTL and the testbench.
XCHECK_SOURCES := $(if $(filter final,$(REV)),$(FINAL_DIR)/)
XCHECK_OUT := $(BUILD)/xcheck$(if $(filter final,$(REV)),/final)
TOP_RTL_FILES = $(addprefix $(XCHECK_SOURCES),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vrs_top.json"))["files"]))'))

.PHONY: xcheck
xcheck: $(if $(filter final,$(REV)),final-sources)
	mkdir -p $(XCHECK_OUT)
	iverilog -g2012 -gno-assertions -o $(XCHECK_OUT)/sim -s vrs_reset_xcheck $(TOP_RTL_FILES) $(RTL_MODELS) \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(XCHECK_SOURCES)tb/xcheck/vrs_reset_xcheck.sv \
	  > $(XCHECK_OUT)/build.log 2>&1 || { cat $(XCHECK_OUT)/build.log; exit 1; }
	vvp -n $(XCHECK_OUT)/sim | tee $(XCHECK_OUT)/run.log
	grep -qx 'XCHECK PASS' $(XCHECK_OUT)/run.log
