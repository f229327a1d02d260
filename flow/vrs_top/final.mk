include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SYNTHESIS
# The final revision's RTL is the patched copy that make final-sources writes,
# with the base's file list. The slices are the final slice's views, since
# config.mk takes them from the slice build of the same revision.
export VERILOG_FILES = $(addprefix $(VRS_ROOT)/build/final/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VRS_ROOT)/designs/vrs_top.json))

# ECO
# Sign-off run 1 of the final top read a slew of 324 ps at SS against the
# 320 ps limit on two near leaf buffers, 175 um from the driver of their
# parent clock net, which no repair touches. The ECO now starts by giving
# clock loads over the target a repeater (flow/vrs_top/clock_repeaters.tcl),
# and then takes the base top's repeaters for far signal loads. The target
# keeps the ECO's 30 ps slew margin.
export VRS_ECO_STEPS = $(VRS_FLOW)/vrs_top/clock_repeaters.tcl
export VRS_CLOCK_SLEW_TARGET = 290

# FLOORPLAN
# The final revision is built in the base's floorplan. The outline, the pins
# and the slices' places are read from the base's routed database by the
# hooks in flow/final. The spine rows and the power grid with its M9 pins are
# built again by the base's spine.tcl and pdn.tcl, and the pin hook stops the
# flow unless they equal the base's shape for shape. The base's outline.tcl
# still joins the slice chains to the top's scan outputs.
export VRS_BASE_ODB = $(VRS_ROOT)/build/vrs_top/base/results/6_final.odb
export VRS_OUTLINE_TCL = $(VRS_FLOW)/vrs_top/outline.tcl
export PRE_FLOORPLAN_TCL = $(VRS_FLOW)/final/outline.tcl
export MACRO_PLACEMENT_TCL = $(VRS_FLOW)/final/macros.tcl
export POST_PDN_TCL = $(VRS_FLOW)/final/pins.tcl
