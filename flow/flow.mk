FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build

# ORFS SESSION
# Eight threads always, so that a run repeats exactly. DONT_USE_CELLS goes on
# the command line because the platform overwrites it: DFFHQx4 has no scan twin.
# Every recipe is one shell command, since a recipe may run as one shell.
# Each level and revision builds in build/LEVEL/REV, with the ORFS results,
# logs, reports and objects folders directly below.
FLOW_CORES := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_REV := $(if $(REV),$(REV),base)
level_dir = $(FLOW_BUILD)/$(1)/$(FLOW_REV)

# FINAL REVISION
# The final revision builds the patched copy of the sources (eco/eco.mk) in
# the base's floorplan. Each level reads its final.mk, which includes its
# config.mk, and the floorplan hooks in flow/final read the base's routed
# database, so both join the stamps. For the base revision the lists below
# are empty and the sources are the checkout's.
FLOW_FINAL := $(filter final,$(FLOW_REV))
FLOW_SOURCES := $(if $(FLOW_FINAL),$(FLOW_BUILD)/final,$(PROJECT_DIR))
FLOW_LEVEL_CONFIG := $(if $(FLOW_FINAL),final.mk,config.mk)
level_config = $(strip $(FLOW_DIR)/$(1)/config.mk $(if $(FLOW_FINAL),$(FLOW_DIR)/$(1)/final.mk))
level_frozen = $(if $(FLOW_FINAL),$(sort $(wildcard $(FLOW_DIR)/final/*.tcl)) $(FLOW_BUILD)/$(1)/base/results/6_final.odb)

orfs = mkdir -p $(level_dir) && cd $(level_dir) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/$(FLOW_LEVEL_CONFIG) WORK_HOME=$(level_dir) FLOW_VARIANT=$(FLOW_REV) \
  RESULTS_DIR=$(level_dir)/results LOG_DIR=$(level_dir)/logs REPORTS_DIR=$(level_dir)/reports \
  OBJECTS_DIR=$(level_dir)/objects NUM_CORES=$(FLOW_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))_$(basename $(3)) \
  STAGE_ODB=$(3)

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, never for a date
# alone. Its hash covers its files, the sections of the level's config.mk that
# it reads and the session settings. The hash file is replaced only when the
# hash differs, so make sees a change of content as a change of date. The
# parasitics setting serves every stage. A section of config.mk starts at a
# comment line in capitals alone, so that ordinary comments stay inside it.
# The new hash is written to a file named after the shell's process, since two
# makes that share a build folder removed each other's file.
FLOW_COMMON := $(FLOW_DIR)/scripts/wire_rc.tcl
config_sections = awk '/^\# [A-Z][A-Z ]*$$/ { section = $$0 } section == "" || section ~ /^\# ($(2))$$/' $(1)
stamp = set -o pipefail && mkdir -p $(dir $@) && \
  { echo '$(FLOW_CORES) $(FLOW_DONT_USE)' && $(call config_sections,$(1),$(2)) && \
    for file in $(FLOW_COMMON) $(3); do echo "$${file\#\#*/}" && cat "$$file" || exit 1; done; } | sha256sum > $@.$$$$.new && \
  { cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || { mv $@.$$$$.new $@ && echo "$(notdir $(basename $@)): inputs changed"; }; }

.PHONY: flow-always
flow-always:

# MEMORY LOCK
# make signoff builds the levels side by side and names a lock file here
# (scripts/signoff_schedule.sh). The top's detailed route, routed ECO and
# finish take up to 48 GB, so they hold the lock alone. The slice's take it
# shared, as do the sign-off runs and the flat checks. The lock is on file
# descriptor 9 of the recipe's shell, so it holds to the end of the recipe.
# flock gives a waiting exclusive lock no precedence, so shared holders that
# overlap one another could keep the top waiting for hours. Every recipe
# therefore passes a turnstile first (descriptor 8): it takes the turnstile,
# waits for the lock in its own mode and only then lets the turnstile go, so
# the lock is granted in the order of asking. No recipe that holds the lock
# asks for it again, which this order would deadlock. `make lock-order`
# tests the order.
FLOW_MEMORY_LOCK ?=
memory_lock = $(if $(FLOW_MEMORY_LOCK),exec 8>>$(FLOW_MEMORY_LOCK).turnstile 9>>$(FLOW_MEMORY_LOCK) \
  && flock --exclusive 8 && flock --$(1) 9 && flock --unlock 8 &&)
level_lock = $(call memory_lock,$(if $(filter vrs_top,$(1)),exclusive,shared))

# LOCK ORDER
# A shared holder, then a request for the lock alone, then a second shared
# request: the lock must go to them in that order. The -bad goal runs the same
# with the lock taken without the turnstile, and the order check must fail.
memory_lock_direct = $(if $(FLOW_MEMORY_LOCK),exec 9>>$(FLOW_MEMORY_LOCK) && flock --$(1) 9 &&)
define lock_order_run
	rm -rf $(BUILD)/lock_order && mkdir -p $(BUILD)/lock_order
	order=$(BUILD)/lock_order/order
	( $(call $(1),shared) echo shared_1 >> $$order && sleep 6 ) &
	sleep 2
	( $(call $(1),exclusive) echo exclusive >> $$order && sleep 1 ) &
	sleep 2
	( $(call $(1),shared) echo shared_2 >> $$order ) &
	wait
	echo "lock order: $$(tr '\n' ' ' < $$order)"
	test "$$(tr '\n' ' ' < $$order)" = "shared_1 exclusive shared_2 "
endef

.PHONY: lock-order lock-order-bad
lock-order lock-order-bad: FLOW_MEMORY_LOCK = $(BUILD)/lock_order/memory.lock

lock-order:
	$(call lock_order_run,memory_lock)

lock-order-bad:
	! { $(call lock_order_run,memory_lock_direct) ; }

# SLICE
SLICE_BUILD := $(call level_dir,vrs_slice)
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_CONFIG := $(call level_config,vrs_slice)
SLICE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/vrs_slice.json)

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-check slice-image slice-ci

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-global-place: $(SLICE_BUILD)/checks/global_place.ok
slice-place: $(SLICE_BUILD)/reports/placed.txt
slice-check: $(SLICE_BUILD)/checks/floorplan.ok
slice-image: $(FLOW_BUILD)/flow/vrs_slice_placed.png
slice-ci: slice-global-place

$(SLICE_BUILD)/stamps/synth.hash: flow-always $(if $(FLOW_FINAL),final-sources)
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES|SYNTHESIS,$(addprefix $(FLOW_SOURCES)/,$(SLICE_RTL)) \
	  $(PROJECT_DIR)/designs/vrs_slice.json $(PROJECT_DIR)/constraints/vrs_slice.sdc \
	  $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/sync_reset_enable_map.v \
	  $(FLOW_DIR)/scripts/clock_gate_scan_enable.tcl)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_BUILD)/stamps/synth.hash
	$(call orfs,vrs_slice) do-yosys-canonicalize do-yosys do-1_synth && \
	$(call orfs_run,vrs_slice,flow/scripts/report_cells.tcl,1_synth.odb)

$(SLICE_BUILD)/stamps/floorplan.hash: $(SLICE_RESULTS)/1_synth.odb flow-always
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES|FLOORPLAN,$(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc \
	  $(FLOW_DIR)/scripts/scan_swap.tcl $(strip $(sort $(wildcard $(FLOW_DIR)/vrs_slice/*.tcl)) $(call level_frozen,vrs_slice)))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_BUILD)/stamps/floorplan.hash
	$(call orfs,vrs_slice) do-floorplan

$(SLICE_BUILD)/stamps/global_place.hash: $(SLICE_RESULTS)/2_floorplan.odb flow-always
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES|PLACEMENT,$(SLICE_RESULTS)/2_floorplan.odb \
	  $(SLICE_RESULTS)/2_floorplan.sdc $(FLOW_DIR)/scripts/after_global_place.tcl \
	  $(FLOW_DIR)/scripts/scan_stitch.tcl)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_BUILD)/stamps/global_place.hash
	$(call orfs,vrs_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_BUILD)/stamps/global_place_check.hash: $(SLICE_RESULTS)/3_3_place_gp.odb flow-always
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES,$(SLICE_RESULTS)/3_3_place_gp.odb $(PROJECT_DIR)/constraints/vrs_slice.sdc \
	  $(FLOW_DIR)/scripts/check_stage.tcl)

$(SLICE_BUILD)/checks/global_place.ok: $(SLICE_BUILD)/stamps/global_place_check.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_slice,flow/scripts/check_stage.tcl,3_3_place_gp.odb) && touch $@

$(SLICE_BUILD)/stamps/detail_place.hash: $(SLICE_BUILD)/checks/global_place.ok flow-always
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES|PLACEMENT,$(SLICE_RESULTS)/3_3_place_gp.odb \
	  $(FLOW_DIR)/scripts/supply_connect.tcl)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_BUILD)/stamps/detail_place.hash
	$(call orfs,vrs_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_BUILD)/stamps/placed_report.hash: $(SLICE_RESULTS)/3_place.odb flow-always
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES,$(SLICE_RESULTS)/3_place.odb $(FLOW_DIR)/scripts/report_placed.tcl \
	  $(FLOW_DIR)/scripts/cell_table.tcl $(FLOW_DIR)/scripts/layout_image.tcl)

$(SLICE_BUILD)/reports/placed.txt: $(SLICE_BUILD)/stamps/placed_report.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_slice,flow/scripts/report_placed.tcl,3_place.odb) REPORT_FILE=$@

$(FLOW_BUILD)/flow/vrs_slice_placed.png: $(SLICE_BUILD)/stamps/placed_report.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_slice,flow/scripts/layout_image.tcl,3_place.odb) IMAGE_FILE=$@

$(SLICE_BUILD)/stamps/floorplan_check.hash: $(SLICE_RESULTS)/3_place.odb flow-always
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES|PLACEMENT,$(SLICE_RESULTS)/3_place.odb \
	  $(PROJECT_DIR)/scripts/check_floorplan.tcl $(PROJECT_DIR)/signoff/vrs_slice.limits.toml)

$(SLICE_BUILD)/checks/floorplan.ok: $(SLICE_BUILD)/stamps/floorplan_check.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_slice,scripts/check_floorplan.tcl,3_place.odb) && touch $@

# CLOCK TREE, ROUTING AND FINISH
# The same stages serve both levels, with the level's target prefix, its
# design name and the prefix of its variables as arguments.
define backend_stages
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-final

$(1)-cts: $$($(3)_RESULTS)/4_cts.odb
$(1)-global-route: $$($(3)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(3)_RESULTS)/5_2_route.odb
$(1)-eco: $$($(3)_RESULTS)/5_route.odb
$(1)-final: $$($(3)_RESULTS)/6_final.gds

$$($(3)_BUILD)/stamps/cts.hash: $$($(3)_RESULTS)/3_place.odb flow-always
	@$$(call stamp,$$($(3)_CONFIG),LIBRARIES|CLOCK TREE,$$($(3)_RESULTS)/3_place.odb $$($(3)_RESULTS)/3_place.sdc \
	  $$(PROJECT_DIR)/constraints/$(2).sdc $$(FLOW_DIR)/scripts/after_clock_tree.tcl $(4))

$$($(3)_RESULTS)/4_cts.odb: $$($(3)_BUILD)/stamps/cts.hash
	$$(call orfs,$(2)) do-cts

$$($(3)_BUILD)/stamps/global_route.hash: $$($(3)_RESULTS)/4_cts.odb flow-always
	@$$(call stamp,$$($(3)_CONFIG),LIBRARIES|ROUTING,$$($(3)_RESULTS)/4_cts.odb $$($(3)_RESULTS)/4_cts.sdc)

$$($(3)_RESULTS)/5_1_grt.odb: $$($(3)_BUILD)/stamps/global_route.hash
	$$(call orfs,$(2)) do-5_1_grt

$$($(3)_BUILD)/stamps/route.hash: $$($(3)_RESULTS)/5_1_grt.odb flow-always
	@$$(call stamp,$$($(3)_CONFIG),LIBRARIES|ROUTING,$$($(3)_RESULTS)/5_1_grt.odb $$($(3)_RESULTS)/5_1_grt.sdc)

$$($(3)_RESULTS)/5_2_route.odb: $$($(3)_BUILD)/stamps/route.hash
	$$(call level_lock,$(2)) $$(call orfs,$(2)) do-5_2_route

# The ECO runs on the routed database ahead of the fill, as its first step.
# The base top starts it with repeaters for the far loads of its signal nets,
# the final top with repeaters for its far clock loads and then its signal
# nets.
$$($(3)_BUILD)/stamps/eco.hash: $$($(3)_RESULTS)/5_2_route.odb flow-always
	@$$(call stamp,$$($(3)_CONFIG),LIBRARIES|CLOCK TREE|ECO,$$($(3)_RESULTS)/5_2_route.odb $$(FLOW_DIR)/scripts/routed_eco.tcl \
	  $$(wildcard $$(FLOW_DIR)/$(2)/eco_capacity.tcl) $$(if $$(FLOW_FINAL),$$(wildcard $$(FLOW_DIR)/$(2)/clock_repeaters.tcl)) $$(wildcard $$(FLOW_DIR)/$(2)/far_loads.tcl))

$$($(3)_RESULTS)/5_route.odb: $$($(3)_BUILD)/stamps/eco.hash
	$$(call level_lock,$(2)) $$(call orfs,$(2)) do-5_3_fillcell do-5_route do-5_route.sdc

# In the final revision and at the top the finish can close the last setup
# misses by threshold swaps (VRS_VT_SETUP_MARGIN), and the top its last slew
# misses the same way.
$$($(3)_BUILD)/stamps/final.hash: $$($(3)_RESULTS)/5_route.odb flow-always
	@$$(call stamp,$$($(3)_CONFIG),LIBRARIES|FINISH,$$($(3)_RESULTS)/5_route.odb $$($(3)_RESULTS)/5_route.sdc \
	  $$(wildcard $$(FLOW_DIR)/$(2)/mesh_resistance.tcl) $$(if $$(or $$(FLOW_FINAL),$$(filter vrs_top,$(2))),$$(FLOW_DIR)/scripts/vt_swap.tcl $$(FLOW_DIR)/scripts/extract_routed.tcl \
	  $$(wildcard $$(FLOW_DIR)/$(2)/finish_swaps.tcl $$(FLOW_DIR)/$(2)/route_repair.tcl)))

$$($(3)_RESULTS)/6_final.gds: $$($(3)_BUILD)/stamps/final.hash
	$$(call level_lock,$(2)) $$(call orfs,$(2)) do-finish do-gds

$$($(3)_RESULTS)/6_final.odb $$($(3)_RESULTS)/6_final.spef $$($(3)_RESULTS)/6_final.v: $$($(3)_RESULTS)/6_final.gds

# Each revision has its own picture.
.PHONY: $(1)-routed-image
$(1)-routed-image: $$(FLOW_BUILD)/flow/$(2)$$(if $$(FLOW_FINAL),_final)_routed.png

$$(FLOW_BUILD)/flow/$(2)$$(if $$(FLOW_FINAL),_final)_routed.png: $$($(3)_BUILD)/stamps/final.hash $$(FLOW_DIR)/scripts/layout_image.tcl
	mkdir -p $$(dir $$@) && $$(call orfs_run,$(2),flow/scripts/layout_image.tcl,6_final.odb) IMAGE_FILE=$$@
endef

$(eval $(call backend_stages,slice,vrs_slice,SLICE))

# SLICE VIEWS
# The top reads the slice as a LEF abstract and a timing model a corner, each
# model from a session of its own. They come from the routed slice with its
# extracted parasitics. CI, which stops at placement, takes them from the
# placed slice with an ideal clock instead (SLICE_VIEW_SOURCE=3_place.odb).
SLICE_VIEW_SOURCE ?= 6_final.odb
SLICE_VIEW_SPEF := $(if $(filter 6_final.odb,$(SLICE_VIEW_SOURCE)),$(SLICE_RESULTS)/6_final.spef)
SLICE_VIEWS := $(SLICE_BUILD)/abstract
SLICE_VIEW_FILES := $(SLICE_VIEWS)/vrs_slice.lef $(SLICE_VIEWS)/vrs_slice_slow.lib $(SLICE_VIEWS)/vrs_slice_fast.lib \
  $(SLICE_VIEWS)/vrs_slice_typical.lib

.PHONY: slice-views

slice-views: $(SLICE_VIEW_FILES)

# SLICE_VIEWS_AS_BUILT=1 builds the top from the slice views as they stand,
# as an integration team would from delivered views, without remaking the
# slice.
ifneq ($(SLICE_VIEWS_AS_BUILT),1)
$(SLICE_BUILD)/stamps/views.hash: $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE) flow-always
	@$(call stamp,$(SLICE_CONFIG),LIBRARIES|VIEWS,$(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE) $(SLICE_VIEW_SPEF) \
	  $(PROJECT_DIR)/constraints/vrs_slice_model.sdc $(FLOW_DIR)/scripts/timing_model.tcl \
	  $(FLOW_DIR)/vrs_slice/abstract.tcl)

$(SLICE_VIEWS)/vrs_slice.lef: $(SLICE_BUILD)/stamps/views.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_slice,flow/vrs_slice/abstract.tcl,$(SLICE_VIEW_SOURCE)) VIEW_FILE=$@

$(SLICE_VIEWS)/vrs_slice_%.lib: $(SLICE_BUILD)/stamps/views.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_slice,flow/scripts/timing_model.tcl,$(SLICE_VIEW_SOURCE)) \
	  RUN_LOG_NAME_STEM=timing_model_$* VIEW_CORNER=$* VIEW_FILE=$@ VIEW_SPEF=$(SLICE_VIEW_SPEF) \
	  MODEL_SDC=$(PROJECT_DIR)/constraints/vrs_slice_model.sdc
endif

# TOP
# The slices are hardened blocks, linked from their abstract and timing
# models. The top's own cells are placed in the spine between the two rows.
TOP_BUILD := $(call level_dir,vrs_top)
TOP_RESULTS := $(TOP_BUILD)/results
TOP_CONFIG := $(call level_config,vrs_top)
TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/vrs_top.json)

.PHONY: top-synth top-floorplan top-global-place top-place top-image top-congestion top-ci

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_BUILD)/checks/global_place.ok
top-place: $(TOP_BUILD)/reports/placed.txt
top-image: $(FLOW_BUILD)/flow/vrs_top_placed.png
top-congestion: $(TOP_BUILD)/reports/congestion.txt
top-ci: top-global-place

$(TOP_BUILD)/stamps/synth.hash: $(SLICE_VIEW_FILES) flow-always $(if $(FLOW_FINAL),final-sources)
	@$(call stamp,$(TOP_CONFIG),LIBRARIES|SYNTHESIS,$(addprefix $(FLOW_SOURCES)/,$(TOP_RTL)) \
	  $(PROJECT_DIR)/designs/vrs_top.json $(PROJECT_DIR)/constraints/vrs_top.sdc $(SLICE_VIEW_FILES) \
	  $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/sync_reset_enable_map.v $(FLOW_DIR)/vrs_top/canonicalize.tcl \
	  $(FLOW_DIR)/scripts/clock_gate_scan_enable.tcl)

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/stamps/synth.hash
	$(call orfs,vrs_top) do-yosys-canonicalize do-yosys do-1_synth && \
	$(call orfs_run,vrs_top,flow/scripts/report_cells.tcl,1_synth.odb)

$(TOP_BUILD)/stamps/floorplan.hash: $(TOP_RESULTS)/1_synth.odb flow-always
	@$(call stamp,$(TOP_CONFIG),LIBRARIES|FLOORPLAN,$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
	  $(FLOW_DIR)/scripts/scan_swap.tcl $(strip $(filter-out %/mesh_resistance.tcl %/long_wires.tcl %/after_clock_tree.tcl %/port_registers.tcl \
  %/clock_repeaters.tcl %/finish_swaps.tcl %/route_repair.tcl %/eco_capacity.tcl %/far_loads.tcl,$(sort $(wildcard $(FLOW_DIR)/vrs_top/*.tcl))) $(call level_frozen,vrs_top)))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.hash
	$(call orfs,vrs_top) do-floorplan

$(TOP_BUILD)/stamps/global_place.hash: $(TOP_RESULTS)/2_floorplan.odb flow-always
	@$(call stamp,$(TOP_CONFIG),LIBRARIES|PLACEMENT,$(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_RESULTS)/2_floorplan.sdc $(FLOW_DIR)/scripts/after_global_place.tcl \
	  $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/vrs_top/port_registers.tcl)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_BUILD)/stamps/global_place.hash
	$(call orfs,vrs_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_BUILD)/stamps/global_place_check.hash: $(TOP_RESULTS)/3_3_place_gp.odb flow-always
	@$(call stamp,$(TOP_CONFIG),LIBRARIES|FLOORPLAN,$(TOP_RESULTS)/3_3_place_gp.odb $(PROJECT_DIR)/constraints/vrs_top.sdc \
	  $(FLOW_DIR)/scripts/check_stage.tcl)

$(TOP_BUILD)/checks/global_place.ok: $(TOP_BUILD)/stamps/global_place_check.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_top,flow/scripts/check_stage.tcl,3_3_place_gp.odb) && touch $@

$(TOP_BUILD)/stamps/detail_place.hash: $(TOP_BUILD)/checks/global_place.ok flow-always
	@$(call stamp,$(TOP_CONFIG),LIBRARIES|PLACEMENT,$(TOP_RESULTS)/3_3_place_gp.odb \
	  $(FLOW_DIR)/scripts/supply_connect.tcl $(FLOW_DIR)/vrs_top/long_wires.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/stamps/detail_place.hash
	$(call orfs,vrs_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_BUILD)/stamps/placed_report.hash: $(TOP_RESULTS)/3_place.odb flow-always
	@$(call stamp,$(TOP_CONFIG),LIBRARIES,$(TOP_RESULTS)/3_place.odb $(FLOW_DIR)/scripts/report_placed.tcl \
	  $(FLOW_DIR)/scripts/cell_table.tcl $(FLOW_DIR)/scripts/layout_image.tcl)

$(TOP_BUILD)/reports/placed.txt: $(TOP_BUILD)/stamps/placed_report.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_top,flow/scripts/report_placed.tcl,3_place.odb) REPORT_FILE=$@

$(FLOW_BUILD)/flow/vrs_top_placed.png: $(TOP_BUILD)/stamps/placed_report.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_top,flow/scripts/layout_image.tcl,3_place.odb) IMAGE_FILE=$@

$(TOP_BUILD)/stamps/congestion.hash: $(TOP_RESULTS)/3_place.odb flow-always
	@$(call stamp,$(TOP_CONFIG),LIBRARIES,$(TOP_RESULTS)/3_place.odb $(FLOW_DIR)/scripts/congestion.tcl)

$(TOP_BUILD)/reports/congestion.txt: $(TOP_BUILD)/stamps/congestion.hash
	mkdir -p $(dir $@) && $(call orfs_run,vrs_top,flow/scripts/congestion.tcl,3_place.odb) REPORT_FILE=$@ \
	  IMAGE_FILE=$(FLOW_BUILD)/flow/vrs_top_congestion.png

TOP_CLOCK_TREE_FILES := $(FLOW_DIR)/vrs_top/after_clock_tree.tcl $(PROJECT_DIR)/constraints/vrs_top_func.sdc \
  $(SLICE_VIEWS)/vrs_slice_slow.lib
$(eval $(call backend_stages,top,vrs_top,TOP,$(TOP_CLOCK_TREE_FILES)))

# CLOCK REPORT
# The top's hold buffers by class, its tree's insertion and balance buffers,
# and its standard cells, on any stage from the tree on (CLOCK_REPORT_STAGE).
CLOCK_REPORT_STAGE ?= 4_cts.odb
.PHONY: top-clock-report

top-clock-report:
	mkdir -p $(TOP_BUILD)/reports && $(call orfs_run,vrs_top,flow/scripts/clock_report.tcl,$(CLOCK_REPORT_STAGE)) \
	  REPORT_FILE=$(TOP_BUILD)/reports/clock_$(basename $(CLOCK_REPORT_STAGE)).txt
