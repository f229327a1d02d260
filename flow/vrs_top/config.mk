export VRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VRS_FLOW := $(VRS_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = vrs_top
export DESIGN_NICKNAME = vrs_top

# LIBRARIES
# The slices are hardened blocks, read as the abstract and the timing models
# that the slice flow writes. Synthesis keeps them as black boxes from their
# RTL, because the front end gives each instance a parameter that the Liberty
# cell lacks, so only the corner lists carry the models. The register files
# sit inside the slices, and the slice RTL and the constraints name them.
export ASAP7_USE_VT = LVT RVT SLVT
REGISTER_FILES = fakeregfile_128x64 fakeregfile_64x64
REGISTER_FILE_LIBS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SLICE_VIEWS = $(VRS_ROOT)/build/vrs_slice/$(FLOW_VARIANT)/abstract
export ADDITIONAL_LEFS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_VIEWS)/vrs_slice.lef
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(SLICE_VIEWS)/vrs_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(SLICE_VIEWS)/vrs_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(VRS_FLOW)/scripts/wire_rc.tcl

# SYNTHESIS
# The slices stay black boxes, and linking with their abstract makes them
# macros in the database.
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

# FLOORPLAN
export VRS_ROUTED_GROWTH = 1.10
export VRS_MACRO_ORIENTATIONS = R0 MX
export PRE_FLOORPLAN_TCL = $(VRS_FLOW)/vrs_top/outline.tcl
export MACRO_PLACEMENT_TCL = $(VRS_FLOW)/vrs_top/macros.tcl
export PRE_TAPCELL_TCL = $(VRS_FLOW)/vrs_top/spine.tcl
export PDN_TCL = $(VRS_FLOW)/vrs_top/pdn.tcl
export POST_PDN_TCL = $(VRS_FLOW)/vrs_top/pins.tcl
export MAX_ROUTING_LAYER = M7

# The spine rows run along the slices' pin edges. The platform's row halo of
# 2 um would cut seven rows on each side of the spine down to the channel
# mouths, a quarter of the rows that the spine was sized for. One row is cut
# on each side instead: with none, the detailed placer's padding check reads
# the origin of an MX slice, on its north edge, as a cell in the first spine
# row (DPL-0033). The channels between slices hold no cells, so a halo of
# 3 um across them removes their rows. A channel row that ended exactly at an
# MX slice's origin failed the same check.
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 0.27

# PLACEMENT
# The rows are a quarter used. At a target density of 0.62 the placer packed
# the dispatch queues at the middle of the spine, and global routing overflowed
# there (228 edges, most on M2, M4 and M6).
export PLACE_DENSITY = 0.45
export VRS_SCAN_CHAINS = 32:clk 33:clk 34:clk 35:hclk

# Chains stitched by location alone crossed between the branches of 104 clock
# gates at almost every step, and after the tree 6,880 shift paths missed hold
# (12,179 hold buffers did not mend them). Each gate's registers are therefore
# kept together in the chain.
export VRS_SCAN_ORDER = gate
# The dispatch clusters' output and skid registers stand at the spine's edge
# by their cluster's channel, in a window this wide (um).
export VRS_PORT_REGISTER_WIDTH = 30
export PRE_GLOBAL_PLACE_TCL = $(VRS_FLOW)/vrs_top/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(VRS_FLOW)/scripts/after_global_place.tcl
export POST_RESIZE_TCL = $(VRS_FLOW)/scripts/supply_connect.tcl

# At placement the fetch bus reached slices 3 and 7 with a slew of 411 ps,
# and after sign-off one of its buffers still drove 329 ps against 320 ps.
# Its repeaters are planned at one slice column apart (doc/plan.rst, Fetch
# bus).
export VRS_MAX_WIRE_LENGTH = 140
export PRE_RESIZE_TCL = $(VRS_FLOW)/vrs_top/long_wires.tcl

# CLOCK TREE
# The slices are macro sinks. Their timing models carry the insertion delay
# inside each slice. After the tree, the top's own script feeds the slices
# from a trunk along the spine, brings every register group and the slices'
# registers to one target, and timing repair follows with the functional
# mode's SDC.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export VRS_SDC = $(VRS_ROOT)/constraints/vrs_top_func.sdc
export VRS_SLICE_SLOW_LIB = $(SLICE_VIEWS)/vrs_slice_slow.lib
export VRS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export VRS_LEAF_REACH = 40

# A gate can be clocked later than the target by VRS_LATE_GATES (pattern:ps).
# Run H clocked the dispatch clusters' output and skid registers 60 ps late for
# the setup of disp_ready, but its input also has a hold budget from the same
# mean clock, so the later capture moved the hold check by the same 60 ps and
# hold repair put five buffers on disp_ready[0] and its fanout: setup -114.6 ps
# at sign-off. No gate is late now.
export VRS_LATE_GATES =
export POST_CTS_TCL = $(VRS_FLOW)/vrs_top/after_clock_tree.tcl
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15

# Flat timing of run F read -3.0 ps of hold at FF into u_slice4's prim_credit,
# a path that the top's own run, timed by the slice's model, passed. The model's
# hold arcs hold the slice's clock tree without the 5% late derate, about 10 ps
# at FF, which repair adds at the slice inputs, after the tree and in the ECO.
# Run H read -6.4 ps at sign-off and -11.1 ps flat from a slice output into the
# dispatch queue, so repair after the tree keeps the same margin at the slice
# outputs. The ECO's hold margin of 15 ps covers them on the routed wires.
export VRS_SLICE_INPUT_HOLD_MARGIN = 10
export VRS_SLICE_OUTPUT_HOLD_MARGIN = 10

# ROUTING
# Signals route on M2 to M7. M8 and M9 carry the power mesh alone. Timing is
# repaired once, after the tree, and judged again on the routed database.
export MIN_ROUTING_LAYER = M2
export SKIP_INCREMENTAL_REPAIR = 1

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis.
export PRE_FINAL_REPORT_TCL = $(VRS_FLOW)/vrs_top/mesh_resistance.tcl

# Setup misses left after the ECO's reroute are closed by threshold swaps on
# the routed database, as in the final slice (flow/scripts/vt_swap.tcl). Then
# early slice clock pins and the drivers of loads over the slew target take
# other flavours, and vias too close to a supply via stack move along their
# pins (flow/vrs_top/finish_swaps.tcl and route_repair.tcl).
export VRS_VT_SETUP_MARGIN = 5
export VRS_VT_SLEW_TARGET = 315
export POST_DENSITY_FILL_TCL = $(VRS_FLOW)/vrs_top/finish_swaps.tcl
# A slice pin that arrives more than this before the slices' mean at SS has
# its clock buffers slowed. At SS the flat boundary skew of a slice is about
# 30 ps plus its pin's lag (final top sign-off run 3), so 30 ps keeps it near
# 60 ps at worst against the bound of 62.5 ps.
export VRS_SLICE_CLOCK_EARLY = 30

# The slices' layout comes from the slice's own GDS.
export ADDITIONAL_GDS = $(VRS_ROOT)/build/vrs_slice/$(FLOW_VARIANT)/results/6_final.gds

# ECO
# The last repairs run on the routed database, with extracted parasitics at
# both corners, before the fill, and the nets that they change are routed on
# the layers' full capacity (flow/vrs_top/eco_capacity.tcl). They start with
# repeaters on the far loads of signal nets that repair leaves over the slew
# target (flow/vrs_top/far_loads.tcl).
export PRE_FILLCELL_TCL = $(VRS_FLOW)/vrs_top/eco_capacity.tcl
export VRS_ECO_STEPS = $(VRS_FLOW)/vrs_top/far_loads.tcl

# With the slice's margins the rerouted top kept one fetch bus buffer at
# 329 ps against the 320 ps slew limit, and the enables of two dispatch clock
# gates 34.3 ps short of setup behind a hold buffer on disp_ready[3] (top
# sign-off run 2).
export VRS_ECO_SLEW_MARGIN = 30
export VRS_ECO_SETUP_MARGIN = 20
