SHELL := /bin/bash
.ONESHELL:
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
