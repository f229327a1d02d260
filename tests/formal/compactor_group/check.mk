# COMPACTOR GROUP BREAK
# Sign-off mutant 99 of the final slice updates the compactor's group_break in
# every cycle, not only with an accepted beat. The miter compares the slice
# with that copy, on the RTL of both revisions. The register list that the
# miter includes is taken from the slice by Yosys here. The -bad goal holds
# the copy's push_valid at 1, and the miter must fail on it.
# The miter states the equality of the other registers in every cycle, so
# that the induction step on smtbmc z3 ends in about four minutes a revision
# (with the equality stated only after the first cycle it ran 28 minutes on
# z3 and 21 on abc pdr without an answer). The two revisions run side by side,
# and a proof that passes no verdict within the options' timeout fails.
COMPACTOR_GROUP := tests/formal/compactor_group
COMPACTOR_GROUP_BUILD := $(FORMAL_BUILD)/compactor_group
COMPACTOR_GROUP_RTL := vrs_pkg.sv vrs_sync.sv vrs_clock_gate.sv vrs_tag_ram.sv vrs_index_ram.sv vrs_prim_ram.sv \
  vrs_slice_input.sv vrs_compactor.sv vrs_steer.sv vrs_tag_bank.sv vrs_alloc.sv vrs_assembler.sv vrs_prim_queue.sv \
  vrs_wave_batcher.sv vrs_slice.sv
COMPACTOR_GROUP_OWN := icg_cell.sv fakeregfile_64x64.sv fakeregfile_128x64.sv compactor_group_miter.sv compactor_group.sby

FORMAL_CHECKS += compactor-group

.PHONY: compactor-group compactor-group-bad

# Copies revision $(1) from RTL folder $(2), writes the changed copies and
# lists the slice's registers.
define compactor_group_copy
	rm -rf $(COMPACTOR_GROUP_BUILD)/$(1)
	mkdir -p $(COMPACTOR_GROUP_BUILD)/$(1)
	cp $(addprefix $(2)/,$(COMPACTOR_GROUP_RTL)) $(addprefix $(COMPACTOR_GROUP)/,$(COMPACTOR_GROUP_OWN)) $(COMPACTOR_GROUP_BUILD)/$(1)/
	cd $(COMPACTOR_GROUP_BUILD)/$(1)
	test "$$(grep -cx 'module vrs_compactor' vrs_compactor.sv)" = 1
	test "$$(grep -cx '      push_valid <= load;' vrs_compactor.sv)" = 1
	test "$$(grep -cx 'module vrs_slice' vrs_slice.sv)" = 1
	test "$$(grep -cx '  vrs_compactor u_compactor (' vrs_slice.sv)" = 1
	sed 's/^module vrs_compactor$$/module vrs_compactor_mutant/' vrs_compactor.sv > renamed.sv
	cp renamed.sv mutant_proof.sv
	patch --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- mutant_proof.sv $(CURDIR)/$(COMPACTOR_GROUP)/group_break.patch
	sed 's/^      push_valid <= load;$$/      push_valid <= 1'"'"'b1;/' renamed.sv > mutant_bad.sv
	sed -e 's/^module vrs_slice$$/module vrs_slice_mutant/' -e 's/^  vrs_compactor u_compactor ($$/  vrs_compactor_mutant u_compactor (/' \
	  vrs_slice.sv > vrs_slice_mutant.sv
	yosys -q -p "read_slang --top vrs_slice $(COMPACTOR_GROUP_RTL) icg_cell.sv fakeregfile_64x64.sv fakeregfile_128x64.sv" \
	  -p "proc" -p 'tee -q -o registers.txt select -list t:$$dff %x:+[Q] w:* %i'
	sed -n 's#^vrs_slice/##p' registers.txt \
	  | grep -v -x -e 'u_compactor\.group_break' -e 'u_compactor\.push_new_group' -e 'u_steer\.g_entry\[[0-9]*\]\.start_q' \
	  | LC_ALL=C sort | sed 's#.*#    \&\& `COMPACTOR_GROUP_SAME(&)#' > compactor_group_registers.svh
	test "$$(grep -c . compactor_group_registers.svh)" -gt 100
	cd $(CURDIR)
endef

# Fails unless task $(3) of revision $(1) ends with status $(2).
define compactor_group_status
	read -r status rest < $(COMPACTOR_GROUP_BUILD)/$(1)/compactor_group_$(3)/status
	echo "compactor group, $(1), $(3): $$status"
	test "$$status" = $(2)
endef

compactor-group: final-sources
	$(call compactor_group_copy,base,rtl)
	$(call compactor_group_copy,final,$(FINAL_DIR)/rtl)
	for revision in base final; do
	  (cd $(COMPACTOR_GROUP_BUILD)/$$revision && sby -f -j 1 compactor_group.sby proof > sby.log 2>&1) &
	done
	wait
	$(call compactor_group_status,base,PASS,proof)
	$(call compactor_group_status,final,PASS,proof)

compactor-group-bad:
	$(call compactor_group_copy,bad,rtl)
	(cd $(COMPACTOR_GROUP_BUILD)/bad && sby -f -j 2 compactor_group.sby bad > sby.log 2>&1) || true
	$(call compactor_group_status,bad,FAIL,bad)
