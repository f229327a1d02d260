include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SYNTHESIS
# The final revision's RTL is the patched copy that make final-sources writes,
# with the base's file list.
export VERILOG_FILES = $(addprefix $(VRS_ROOT)/build/final/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VRS_ROOT)/designs/vrs_slice.json))

# FLOORPLAN
# The final revision is built in the base's floorplan. The outline, the pins
# and the macro places are read from the base's routed database by the hooks
# in flow/final. The M6 reservation and the power grid are built again by the
# base's reservation.tcl and pdn.tcl, and the pin hook stops the flow unless
# they equal the base's shape for shape.
export VRS_BASE_ODB = $(VRS_ROOT)/build/vrs_slice/base/results/6_final.odb
export VRS_OUTLINE_TCL = $(VRS_FLOW)/vrs_slice/outline.tcl
export PRE_FLOORPLAN_TCL = $(VRS_FLOW)/final/outline.tcl
export MACRO_PLACEMENT_TCL = $(VRS_FLOW)/final/macros.tcl
export POST_PDN_TCL = $(VRS_FLOW)/final/pins.tcl
