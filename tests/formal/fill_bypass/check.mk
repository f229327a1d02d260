# FILL BYPASS COMPARE OF THE FINAL TAG BANK
# The window of the final revision keeps the S3 lookup rules (tasks compactor,
# steer_window, steer_epoch and steer, in that order, each assuming what the
# ones before it proved), and under those rules a tag bank whose newer bypass
# tag compare is stuck at 0 matches the tag bank as written (task miter). The
# -bad goal runs the last two on broken copies and passes only if both fail.
FILL_BYPASS_DIR := $(FORMAL_BUILD)/fill_bypass
FILL_BYPASS_OWN := $(addprefix tests/formal/fill_bypass/,fill_bypass_lookup_rules.sv fill_bypass_compactor.sv \
  fill_bypass_steer.sv fill_bypass_miter.sv fill_bypass_clock.v fakeregfile_128x64.sv)
FILL_BYPASS_RTL := $(addprefix $(FINAL_DIR)/rtl/,vrs_pkg.sv vrs_clock_gate.sv vrs_compactor.sv vrs_steer.sv \
  vrs_assembler.sv vrs_tag_ram.sv vrs_tag_bank.sv)

FORMAL_CHECKS += fill-bypass

.PHONY: fill-bypass fill-bypass-bad fill-bypass-sources

# Each edit must find its text exactly once, so that a changed source stops
# the check instead of proving an unchanged copy.
fill-bypass-sources: final-sources
	rm -rf $(FILL_BYPASS_DIR)
	mkdir -p $(FILL_BYPASS_DIR)/src
	cp $(FILL_BYPASS_RTL) $(FILL_BYPASS_OWN) tests/scan/verilator_cells.sv $(FILL_BYPASS_DIR)/src/
	cp tests/formal/fill_bypass/fill_bypass.sby $(FILL_BYPASS_DIR)/
	cd $(FILL_BYPASS_DIR)/src
	edit() {
	  local source=$$1 target=$$2
	  shift 2
	  cp $$source $$target
	  while [ $$# -ge 2 ]; do
	    count=$$(grep -o -F -- "$$1" $$target | wc -l)
	    test $$count = 1 || { echo "fill bypass: '$$1' occurs $$count times in $$source"; exit 1; }
	    OLD="$$1" NEW="$$2" perl -0pi -e 's/\Q$$ENV{OLD}\E/$$ENV{NEW}/' $$target
	    shift 2
	  done
	}
	edit vrs_tag_bank.sv vrs_tag_bank_mutant.sv 'module vrs_tag_bank' 'module vrs_tag_bank_mutant' \
	  'recent_tag == lookup_tag' "1'b0"
	edit vrs_tag_bank.sv vrs_tag_bank_bad.sv 'module vrs_tag_bank' 'module vrs_tag_bank_mutant' \
	  'older_tag == lookup_tag' "1'b0"
	edit vrs_steer.sv vrs_steer_bad.sv ' && !follower[e];' ';'

fill-bypass: fill-bypass-sources
	cd $(FILL_BYPASS_DIR)
	for task in compactor steer_window steer_epoch steer miter; do
	  sby -f fill_bypass.sby $$task > $$task.log 2>&1 || true
	  grep -E 'summary|DONE' $$task.log
	  verdict=$$(cut -d ' ' -f 1 fill_bypass_$$task/status 2>/dev/null || echo NONE)
	  test "$$verdict" = PASS || { echo "fill bypass: task $$task gave $$verdict, not PASS"; exit 1; }
	done

fill-bypass-bad: fill-bypass-sources
	cd $(FILL_BYPASS_DIR)
	for task in steer_bad miter_bad; do
	  sby -f fill_bypass.sby $$task > $$task.log 2>&1 || true
	  grep -E 'summary|DONE' $$task.log
	  verdict=$$(cut -d ' ' -f 1 fill_bypass_$$task/status 2>/dev/null || echo NONE)
	  test "$$verdict" = FAIL || { echo "fill bypass: task $$task gave $$verdict, not FAIL"; exit 1; }
	done
