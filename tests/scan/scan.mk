# SCAN SHIFT
# Each chain is traced through the netlist from scan_in to scan_out, which
# gives its length and whether it inverts. The testbench then shifts a random
# sequence through every chain at once. The slice runs in Icarus on the kit's
# four-state models. The flat top, its netlist with eight slice netlists, runs
# in Verilator, because Icarus took an hour and a half for it (set
# SCAN_TOP_SIMULATOR=icarus and SCAN_TIMEOUT=3h to run it there).
SCAN_BUILD ?= build/scan
SCAN_REV := $(or $(REV),base)
SCAN_SLICE_NETLIST ?= build/vrs_slice/$(SCAN_REV)/results/6_final.v
SCAN_TOP_NETLIST ?= build/vrs_top/$(SCAN_REV)/results/6_final.v
SCAN_SLICE_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator
SCAN_TIMEOUT ?= 30m
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LOGIC_CELLS := $(addprefix $(SCAN_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SCAN_MACROS := $(sort $(wildcard rtl/models/*.v))

.PHONY: scan-slice scan-top scan-placed

# The recipes below take the level, its chain count and its netlists, its own
# netlist first. The kit has models of the regular threshold voltage alone, so
# the simulated copy of a netlist names every cell at that voltage.
define scan_trace
mkdir -p $(SCAN_BUILD)/$(1)
rm -f $(SCAN_BUILD)/$(1)/chains.txt $(SCAN_BUILD)/$(1)/chains.rpt $(SCAN_BUILD)/$(1)/run.log
python3 tests/scan/scan_chains.py --top vrs_$(1) --chains $(2) --table $(SCAN_BUILD)/$(1)/chains.txt \
  --report $(SCAN_BUILD)/$(1)/chains.rpt $(3)
endef

define scan_icarus
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(3) > $(SCAN_BUILD)/$(1)/netlist.v
iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS=$(2) -o $(SCAN_BUILD)/$(1)/sim.vvp \
  tests/scan/scan_shift_tb.sv tests/scan/vrs_$(1)_scan_dut.sv $(SCAN_BUILD)/$(1)/netlist.v $(SCAN_MACROS) \
  $(SCAN_LOGIC_CELLS) $(SCAN_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > $(SCAN_BUILD)/$(1)/build.log 2>&1 || { tail -n 20 $(SCAN_BUILD)/$(1)/build.log; exit 1; }
timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/$(1)/sim.vvp +chains=$(SCAN_BUILD)/$(1)/chains.txt \
  | tee $(SCAN_BUILD)/$(1)/run.log
endef

# A two-state simulation has no X, so every flop starts at a random value
# instead and a chain that does not flush shows as mismatches.
define scan_verilator
sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e 's/\b(SDFH|ICG)x[0-9A-Za-z]+_ASAP7_75t_R\b/\1x1_ASAP7_75t_R/g' \
  $(3) > $(SCAN_BUILD)/$(1)/netlist.v
verilator --binary -j 2 --build-jobs 2 -Wno-fatal -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
  --top-module scan_shift_tb -GCHAINS=$(2) -Mdir $(SCAN_BUILD)/$(1)/verilator \
  tests/scan/scan_shift_tb.sv tests/scan/vrs_$(1)_scan_dut.sv $(SCAN_BUILD)/$(1)/netlist.v $(SCAN_MACROS) \
  tests/scan/verilator_cells.sv $(SCAN_LOGIC_CELLS) \
  > $(SCAN_BUILD)/$(1)/build.log 2>&1 || { tail -n 20 $(SCAN_BUILD)/$(1)/build.log; exit 1; }
timeout $(SCAN_TIMEOUT) $(SCAN_BUILD)/$(1)/verilator/Vscan_shift_tb +chains=$(SCAN_BUILD)/$(1)/chains.txt \
  +verilator+rand+reset+2 | tee $(SCAN_BUILD)/$(1)/run.log
endef

scan-slice: $(SCAN_SLICE_NETLIST)
	$(call scan_trace,slice,4,$(SCAN_SLICE_NETLIST))
	$(call scan_$(SCAN_SLICE_SIMULATOR),slice,4,$(SCAN_SLICE_NETLIST))
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/slice/run.log

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(call memory_lock,shared) true
	$(call scan_trace,top,36,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
	$(call scan_$(SCAN_TOP_SIMULATOR),top,36,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/top/run.log

# PLACED NETLISTS
# Until the routed netlists exist, both checks run on netlists written from
# the placed databases, which already hold the stitched chains.
SCAN_PLACED := $(SCAN_BUILD)/placed

$(SCAN_PLACED)/%.v: build/%/$(SCAN_REV)/results/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(SCAN_PLACED)
	DATABASE=$< NETLIST=$@ openroad -no_init -no_splash -threads 2 -exit tests/scan/write_netlist.tcl

scan-placed: $(SCAN_PLACED)/vrs_slice.v $(SCAN_PLACED)/vrs_top.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-slice scan-top SCAN_SLICE_NETLIST=$(SCAN_PLACED)/vrs_slice.v \
	  SCAN_TOP_NETLIST=$(SCAN_PLACED)/vrs_top.v
