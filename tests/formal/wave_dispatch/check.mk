# WAVE BATCHER DISPATCH FIELDS
# Sign-off mutant 96 loads disp_last in every cycle, not only with read_valid.
# The miter compares the batcher with that copy, and with a copy that loads
# every dispatch field in every cycle, on the RTL of both revisions. A second
# step checks that the slice passes the fields straight to its ports and
# reads none of them. The -bad goal inverts the load enable, and the miter
# must fail on it. It also adds disp_credit, which the batcher reads, to the
# slice's field selection, which must then fail.
WAVE_DISPATCH := tests/formal/wave_dispatch
WAVE_DISPATCH_BUILD := $(FORMAL_BUILD)/wave_dispatch
WAVE_DISPATCH_RTL := vrs_pkg.sv vrs_clock_gate.sv vrs_index_ram.sv vrs_wave_batcher.sv models/fakeregfile_64x64.v
WAVE_DISPATCH_OWN := icg_cell.sv wave_dispatch_miter.sv wave_dispatch.sby
WAVE_DISPATCH_FIELDS := disp_block disp_lane disp_instance disp_index disp_last

FORMAL_CHECKS += wave-dispatch

.PHONY: wave-dispatch wave-dispatch-bad

# Copies revision $(1) from RTL folder $(2) and writes the changed batchers.
define wave_dispatch_copy
	rm -rf $(WAVE_DISPATCH_BUILD)/$(1)
	mkdir -p $(WAVE_DISPATCH_BUILD)/$(1)
	cp $(addprefix $(2)/,$(WAVE_DISPATCH_RTL)) $(addprefix $(WAVE_DISPATCH)/,$(WAVE_DISPATCH_OWN)) $(WAVE_DISPATCH_BUILD)/$(1)/
	cd $(WAVE_DISPATCH_BUILD)/$(1)
	test "$$(grep -cx 'module vrs_wave_batcher' vrs_wave_batcher.sv)" = 1
	test "$$(grep -cx '    if (read_valid) begin' vrs_wave_batcher.sv)" = 1
	sed 's/^module vrs_wave_batcher$$/module vrs_wave_batcher_mutant/' vrs_wave_batcher.sv > renamed.sv
	cp renamed.sv mutant_last.sv
	patch --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- mutant_last.sv $(CURDIR)/$(WAVE_DISPATCH)/disp_last.patch
	sed 's/^    if (read_valid) begin$$/    if (1'"'"'b1) begin/' renamed.sv > mutant_fields.sv
	sed 's/^    if (read_valid) begin$$/    if (!read_valid) begin/' renamed.sv > mutant_bad.sv
	cd $(CURDIR)
endef

# Fails unless every named task of revision $(1) ends with status $(2).
define wave_dispatch_status
	for task in $(3); do
	  read -r status rest < $(WAVE_DISPATCH_BUILD)/$(1)/wave_dispatch_$$task/status
	  echo "wave dispatch, $(1), $$task: $$status"
	  test "$$status" = $(2)
	done
endef

wave-dispatch: final-sources
	$(call wave_dispatch_copy,base,rtl)
	$(call wave_dispatch_copy,final,$(FINAL_DIR)/rtl)
	for revision in base final; do
	  (cd $(WAVE_DISPATCH_BUILD)/$$revision && sby -f -j 2 wave_dispatch.sby last fields > sby.log 2>&1) || true
	done
	$(call wave_dispatch_status,base,PASS,last fields)
	$(call wave_dispatch_status,final,PASS,last fields)
	fields="$(foreach field,$(WAVE_DISPATCH_FIELDS),vrs_slice/w:$(field) $(if $(filter disp_block,$(field)),,%u))"
	for revision in base final; do
	  design=$$( [ $$revision = base ] && echo designs/vrs_slice.json || echo $(FINAL_DIR)/designs/vrs_slice.json )
	  files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$design)
	  yosys -q -l $(WAVE_DISPATCH_BUILD)/$$revision/slice.log \
	    -p "read_slang --keep-hierarchy --top vrs_slice $$files rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v $(WAVE_DISPATCH)/icg_cell.sv" \
	    -p "hierarchy -top vrs_slice" \
	    -p "select -assert-none $$fields %co1 vrs_slice/w:* %d" \
	    -p "select -assert-none $$fields %ci1 vrs_slice/w:* %d vrs_slice/c:u_wave_batcher %d"
	  echo "wave dispatch, $$revision slice: no dispatch field is read, and u_wave_batcher alone drives them"
	done

wave-dispatch-bad:
	$(call wave_dispatch_copy,bad,rtl)
	(cd $(WAVE_DISPATCH_BUILD)/bad && sby -f -j 2 wave_dispatch.sby bad > sby.log 2>&1) || true
	$(call wave_dispatch_status,bad,FAIL,bad)
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vrs_slice.json)
	! yosys -q -l $(WAVE_DISPATCH_BUILD)/bad/slice.log \
	  -p "read_slang --keep-hierarchy --top vrs_slice $$files rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v $(WAVE_DISPATCH)/icg_cell.sv" \
	  -p "hierarchy -top vrs_slice" \
	  -p "select -assert-none vrs_slice/w:disp_last vrs_slice/w:disp_credit %u %co1 vrs_slice/w:* %d"
	echo "wave dispatch, bad slice selection: disp_credit is found read, as it must be"
