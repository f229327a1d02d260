# HAND-OFF VIEWS
# Each level of a revision goes to chip integration in build/handoff/REV/LEVEL.
# The views are copied or written from the flow's own results and slice views,
# so the flow's content stamps decide whether anything is built first.
# HANDOFF_AS_BUILT=1 takes the results and views as they stand, without asking
# the flow for them.
HANDOFF_DIR := $(FLOW_BUILD)/handoff/$(FLOW_REV)
HANDOFF_SCRIPTS := $(FLOW_DIR)/handoff
HANDOFF_LEVELS ?= vrs_slice vrs_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4

handoff_needs = $(if $(filter 1,$(HANDOFF_AS_BUILT)),,$(1))
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).odb $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_pins.tsv views.tsv)
handoff_path = $(patsubst $(PROJECT_DIR)/%,%,$(1))
handoff_signoff = signoff/$(1)$(if $(filter base,$(FLOW_REV)),,_$(FLOW_REV)).toml

HANDOFF_CORNER_slow := SS, 0.63 V, 100 C
HANDOFF_CORNER_typical := TT, 0.70 V, 25 C
HANDOFF_CORNER_fast := FF, 0.77 V, 0 C

.PHONY: handoff handoff-slice handoff-top handoff-check

handoff: handoff-slice handoff-top

# VIEWS OF EITHER LEVEL
# Arguments: the target suffix, the design and the prefix of the flow's
# variables. Where the abstract and the models come from is set for each level
# below.
define handoff_level
handoff-$(1): $$(call handoff_views,$(2))

# The finish stage's target is its GDS, which it writes after the database,
# the netlist and the SPEF.
$$(HANDOFF_DIR)/$(2)/$(2).odb: $$(call handoff_needs,$$($(3)_RESULTS)/6_final.gds)
	mkdir -p $$(dir $$@) && cp $$($(3)_RESULTS)/6_final.odb $$@

$$(HANDOFF_DIR)/$(2)/$(2).gds: $$(call handoff_needs,$$($(3)_RESULTS)/6_final.gds)
	mkdir -p $$(dir $$@) && cp $$($(3)_RESULTS)/6_final.gds $$@

$$(HANDOFF_DIR)/$(2)/$(2).v: $$(call handoff_needs,$$($(3)_RESULTS)/6_final.gds)
	mkdir -p $$(dir $$@) && cp $$($(3)_RESULTS)/6_final.v $$@

# ASAP7 has one set of extraction rules, so the typical and fast SPEF are links
# to the slow one.
$$(HANDOFF_DIR)/$(2)/$(2)_slow.spef: $$(call handoff_needs,$$($(3)_RESULTS)/6_final.gds)
	mkdir -p $$(dir $$@) && cp $$($(3)_RESULTS)/6_final.spef $$@

$$(HANDOFF_DIR)/$(2)/$(2)_typical.spef $$(HANDOFF_DIR)/$(2)/$(2)_fast.spef: $$(HANDOFF_DIR)/$(2)/$(2)_slow.spef
	ln -sfn $(2)_slow.spef $$@

# Each mode's SDC as the sign-off command reads it, with the files that it
# sources from the project root written in place. The base revision's
# configuration is signoff/LEVEL.toml, another revision's signoff/LEVEL_REV.toml.
$$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_DIR)/$(2)/$(2)_$$(mode).sdc): $$(HANDOFF_DIR)/$(2)/$(2)_%.sdc: \
  $$(call handoff_signoff,$(2)) $$(HANDOFF_SCRIPTS)/mode_sdc.py $$(wildcard constraints/*.sdc)
	mkdir -p $$(dir $$@) && python3 $$(HANDOFF_SCRIPTS)/mode_sdc.py $$(call handoff_signoff,$(2)) $$* $$@

$$(HANDOFF_DIR)/$(2)/$(2)_pins.tsv: $$(call handoff_needs,$$($(3)_RESULTS)/6_final.gds) $$(HANDOFF_SCRIPTS)/pin_order.tcl
	mkdir -p $$(dir $$@) $$(HANDOFF_DIR)/logs
	PIN_ODB=$$($(3)_RESULTS)/6_final.odb PIN_ORDER_FILE=$$@ \
	  openroad -threads $$(HANDOFF_THREADS) -no_init -exit $$(HANDOFF_SCRIPTS)/pin_order.tcl \
	  > $$(HANDOFF_DIR)/logs/$(2)_pins.log 2>&1 || { tail -20 $$(HANDOFF_DIR)/logs/$(2)_pins.log; exit 1; }

$$(HANDOFF_DIR)/$(2)/views.tsv: $$(filter-out %/views.tsv,$$(call handoff_views,$(2)))
	{
	  printf 'file\tview\tcorner\tmade from\n'
	  printf '$(2).odb\trouted database\t\t%s\n' $$(call handoff_path,$$($(3)_RESULTS)/6_final.odb)
	  printf '$(2).gds\tlayout\t\t%s\n' $$(call handoff_path,$$($(3)_RESULTS)/6_final.gds)
	  printf '$(2).lef\tabstract\t\t%s\n' '$$(handoff_lef_from_$(2))'
	  printf '$(2).v\tnetlist\t\t%s\n' $$(call handoff_path,$$($(3)_RESULTS)/6_final.v)
	  $$(foreach corner,$$(HANDOFF_CORNERS),printf '$(2)_$$(corner).lib\ttiming model\t%s\t%s\n' \
	    '$$(HANDOFF_CORNER_$$(corner))' '$$(call handoff_lib_from_$(2),$$(corner))';)
	  printf '$(2)_slow.spef\tparasitics\t%s\t%s\n' '$$(HANDOFF_CORNER_slow)' \
	    $$(call handoff_path,$$($(3)_RESULTS)/6_final.spef)
	  printf '$(2)_typical.spef\tparasitics\t%s\t%s\n' '$$(HANDOFF_CORNER_typical)' \
	    'link to $(2)_slow.spef, as ASAP7 has one set of extraction rules'
	  printf '$(2)_fast.spef\tparasitics\t%s\t%s\n' '$$(HANDOFF_CORNER_fast)' \
	    'link to $(2)_slow.spef, as ASAP7 has one set of extraction rules'
	  $$(foreach mode,$$(HANDOFF_MODES),printf '$(2)_$$(mode).sdc\tconstraints, $$(mode) mode\t\t%s\n' \
	    'mode $$(mode) of $$(call handoff_signoff,$(2))';)
	  printf '$(2)_pins.tsv\tpin order\t\t%s\n' 'flow/handoff/pin_order.tcl on $(2).odb'
	} > $$@
endef

# SLICE
# The slice's abstract and models are the views that the top is built from.
HANDOFF_SLICE := $(HANDOFF_DIR)/vrs_slice
handoff_lef_from_vrs_slice = $(call handoff_path,$(SLICE_VIEWS))/vrs_slice.lef
handoff_lib_from_vrs_slice = $(call handoff_path,$(SLICE_VIEWS))/vrs_slice_$(1).lib, by flow/scripts/timing_model.tcl
$(eval $(call handoff_level,slice,vrs_slice,SLICE))

$(HANDOFF_SLICE)/vrs_slice.lef: $(call handoff_needs,$(SLICE_VIEWS)/vrs_slice.lef)
	mkdir -p $(dir $@) && cp $(SLICE_VIEWS)/vrs_slice.lef $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/vrs_slice_$(corner).lib): $(HANDOFF_SLICE)/vrs_slice_%.lib: \
  $(call handoff_needs,$(SLICE_VIEWS)/vrs_slice_%.lib)
	mkdir -p $(dir $@) && cp $(SLICE_VIEWS)/vrs_slice_$*.lib $@

# TOP
HANDOFF_TOP := $(HANDOFF_DIR)/vrs_top
handoff_lef_from_vrs_top = flow/handoff/abstract.tcl on $(call handoff_path,$(TOP_RESULTS))/6_final.odb
handoff_lib_from_vrs_top = flow/scripts/timing_model.tcl on $(call handoff_path,$(TOP_RESULTS))/6_final.odb and 6_final.spef
$(eval $(call handoff_level,top,vrs_top,TOP))

$(HANDOFF_TOP)/vrs_top.lef: $(call handoff_needs,$(TOP_RESULTS)/6_final.gds) $(HANDOFF_SCRIPTS)/abstract.tcl
	mkdir -p $(dir $@) $(HANDOFF_DIR)/logs
	ABSTRACT_ODB=$(TOP_RESULTS)/6_final.odb VIEW_FILE=$@ \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit $(HANDOFF_SCRIPTS)/abstract.tcl \
	  > $(HANDOFF_DIR)/logs/vrs_top_abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/vrs_top_abstract.log; exit 1; }

# The top's models are written by the slice's model script, from the routed top
# with its SPEF and the slices' own models, one corner a session. The top's
# configuration names no typical corner, so its libraries are given here. The
# log goes to the hand-off folder, to leave the level's build folder as it is.
HANDOFF_TOP_TYPICAL_LIBS := $$(TC_NLDM_LIB_FILES) $$(REGISTER_FILE_LIBS) $$(SLICE_VIEWS)/vrs_slice_typical.lib

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/vrs_top_$(corner).lib): $(HANDOFF_TOP)/vrs_top_%.lib: \
  $(call handoff_needs,$(TOP_RESULTS)/6_final.gds $(SLICE_VIEW_FILES)) \
  $(FLOW_DIR)/scripts/timing_model.tcl $(HANDOFF_SCRIPTS)/vrs_top_model.sdc
	mkdir -p $(dir $@) $(HANDOFF_DIR)/logs
	$(call orfs_run,vrs_top,flow/scripts/timing_model.tcl,6_final.odb) RUN_LOG_NAME_STEM=vrs_top_timing_model_$* \
	  VIEW_CORNER=$* VIEW_FILE=$@ VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	  MODEL_SDC=$(PROJECT_DIR)/$(HANDOFF_SCRIPTS)/vrs_top_model.sdc 'TYPICAL_LIB_FILES=$(HANDOFF_TOP_TYPICAL_LIBS)' \
	  LOG_DIR=$(HANDOFF_DIR)/logs NUM_CORES=$(HANDOFF_THREADS)

# CHECK
# Every view of every level in HANDOFF_LEVELS must be there and hold data. A
# pin table with its header alone counts as empty.
handoff-check:
	failed=0
	for view in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))); do
	  if [ ! -s "$$view" ]; then
	    echo "missing or empty: $$view"
	    failed=$$((failed + 1))
	  elif [[ "$$view" == *_pins.tsv ]] && [ "$$(wc -l < "$$view")" -lt 2 ]; then
	    echo "no pins: $$view"
	    failed=$$((failed + 1))
	  fi
	done
	views=$(words $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))))
	echo "handoff-check: $$failed of $$views views of $(HANDOFF_LEVELS) ($(FLOW_REV)) missing or empty"
	test $$failed -eq 0
