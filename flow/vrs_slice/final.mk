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

# FINISH
# Setup misses left after the ECO's reroute are closed by threshold swaps on
# the routed database, which keep every wire (flow/scripts/vt_swap.tcl).
export VRS_VT_SETUP_MARGIN = 5
export POST_DENSITY_FILL_TCL = $(VRS_FLOW)/scripts/vt_swap.tcl

# PLACEMENT
# Registers that serve no port are kept out of the band without M6 straps
# (flow/final/band_registers.tcl).
export VRS_BAND_FREE_REGISTERS = u_prim_queue.flight_* u_prim_queue.held_count*
export POST_GLOBAL_PLACE_TCL = $(VRS_FLOW)/final/band_registers.tcl
