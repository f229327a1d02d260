# LEVELS
# Flat timing of the whole hierarchy, and the level targets that signoff does
# not measure. The inputs default to what the sign-off runs export and to the
# flow's routed databases, and each can be set on the command line.
LEVELS_OUT ?= $(BUILD)/levels/$(REV)
LEVELS_THREADS ?= 2
LEVELS_TIMEOUT ?= 3600
LEVELS_MODES ?= func shift
LEVELS_SLICE_ODB ?= $(BUILD)/vrs_slice/$(REV)/results/6_final.odb
LEVELS_TOP_ODB ?= $(BUILD)/vrs_top/$(REV)/results/6_final.odb
LEVELS_UTILIZATION_PCT ?= $(if $(filter final,$(REV)),54,50)

# With LEVELS_PARASITICS=estimate the netlists and placement estimates come
# from the two databases above. That serves development before routing and
# is never a sign-off result.
LEVELS_PARASITICS ?= extracted
ifeq ($(LEVELS_PARASITICS),estimate)
LEVELS_SLICE_EXPORT ?= $(LEVELS_OUT)/estimate/vrs_slice
LEVELS_TOP_EXPORT ?= $(LEVELS_OUT)/estimate/vrs_top
else
LEVELS_SLICE_EXPORT ?= $(BUILD)/signoff/vrs_slice-$(REV)
LEVELS_TOP_EXPORT ?= $(BUILD)/signoff/vrs_top-$(REV)
endif
LEVELS_SLICE_NETLIST ?= $(LEVELS_SLICE_EXPORT)/layout/final.v
LEVELS_TOP_NETLIST ?= $(LEVELS_TOP_EXPORT)/layout/final.v
LEVELS_SLICE_PARASITICS ?= $(LEVELS_SLICE_EXPORT)/parasitics
LEVELS_TOP_PARASITICS ?= $(LEVELS_TOP_EXPORT)/parasitics

.PHONY: flat-timing levels-check levels-estimate

levels_export = mkdir -p $(2)/layout $(2)/parasitics && \
  LEVELS_ODB=$(1) LEVELS_NETLIST=$(2)/layout/final.v LEVELS_SPEF=$(2)/parasitics/SS.spef \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=flow/scripts/wire_rc.tcl \
  timeout $(LEVELS_TIMEOUT) openroad -threads $(LEVELS_THREADS) -no_init -exit scripts/export_level.tcl \
  > $(2)/export.log 2>&1 && ln -sf SS.spef $(2)/parasitics/FF.spef || { tail -20 $(2)/export.log; exit 1; }

levels-estimate:
	$(call levels_export,$(LEVELS_SLICE_ODB),$(LEVELS_SLICE_EXPORT))
	$(call levels_export,$(LEVELS_TOP_ODB),$(LEVELS_TOP_EXPORT))

# Setup is judged at the slow corner and hold at the fast one, in each mode,
# each in a session of its own. Every session runs before the verdict.
flat-timing: $(if $(filter estimate,$(LEVELS_PARASITICS)),levels-estimate)
	$(call memory_lock,shared) mkdir -p $(LEVELS_OUT)
	failed=""
	for mode in $(LEVELS_MODES); do
	  for corner in SS FF; do
	    run=$${mode}_$$corner
	    LEVELS_MODE=$$mode LEVELS_CORNER=$$corner LEVELS_PARASITICS=$(LEVELS_PARASITICS) LEVELS_SDC=constraints/vrs_top_$$mode.sdc \
	      LEVELS_SLICE_NETLIST=$(LEVELS_SLICE_NETLIST) LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) \
	      LEVELS_SLICE_SPEF=$(LEVELS_SLICE_PARASITICS)/$$corner.spef LEVELS_TOP_SPEF=$(LEVELS_TOP_PARASITICS)/$$corner.spef \
	      LEVELS_REPORT=$(LEVELS_OUT)/flat_timing_$$run.txt LEVELS_ARRIVALS=$(LEVELS_OUT)/clock_arrivals_$$run.tsv \
	      timeout $(LEVELS_TIMEOUT) sta -no_init -no_splash -threads $(LEVELS_THREADS) -exit scripts/flat_timing.tcl \
	      > $(LEVELS_OUT)/flat_timing_$$run.log 2>&1 || failed="$$failed $$run"
	    grep -E '^(Error|FAULT|Flat timing)' $(LEVELS_OUT)/flat_timing_$$run.log || true
	  done
	done
	test -z "$$failed" || { echo "flat timing failed in$$failed, see $(LEVELS_OUT)/flat_timing_*.log"; exit 1; }

levels-check:
	mkdir -p $(LEVELS_OUT)
	LEVELS_SLICE_ODB=$(LEVELS_SLICE_ODB) LEVELS_TOP_ODB=$(LEVELS_TOP_ODB) LEVELS_UTILIZATION_PCT=$(LEVELS_UTILIZATION_PCT) \
	  LEVELS_REPORT=$(LEVELS_OUT)/levels_check.txt \
	  timeout $(LEVELS_TIMEOUT) openroad -threads 1 -no_init -exit scripts/check_levels.tcl \
	  > $(LEVELS_OUT)/levels_check.log 2>&1 || { cat $(LEVELS_OUT)/levels_check.log; exit 1; }
	cat $(LEVELS_OUT)/levels_check.txt
