export VRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VRS_FLOW := $(VRS_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = vrs_top
export DESIGN_NICKNAME = vrs_top

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
# The register files sit inside the slices, and the slice RTL names them.
REGISTER_FILES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(VRS_FLOW)/scripts/wire_rc.tcl

# SYNTHESIS
# The slices stay black boxes until the slice flow writes their abstract.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(VRS_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VRS_ROOT)/designs/vrs_top.json))
export SYNTH_BLACKBOXES = vrs_slice
export SYNTH_CANONICALIZE_TCL = $(VRS_FLOW)/vrs_top/canonicalize.tcl
export SDC_FILE = $(VRS_ROOT)/constraints/vrs_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_SCRIPT = $(VRS_FLOW)/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(VRS_FLOW)/scripts/clock_gate_scan_enable.tcl
