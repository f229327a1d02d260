# FINAL REVISION SOURCES
# The final revision is the frozen base RTL, model and testbench with
# eco/final.patch applied, in a copy under build/final. The copy is made again
# when the content of the patch or of any base file changes, never for a date
# alone. The hash file is replaced only when the hash differs, as in the flow's
# content stamps. The patch must apply without fuzz or a rejected hunk.
# The copy also holds each level's design file for sign-off, the base's with
# its sources taken from the copy and the flow's final.mk as its flow.
FINAL_DIR := $(or $(BUILD),build)/final
FINAL_PATCH := eco/final.patch
FINAL_TREES := rtl model tb
FINAL_DESIGNS := designs/vrs_slice.json designs/vrs_top.json

.PHONY: final-sources eco-always
eco-always:

final-sources: $(FINAL_DIR)/stamps/applied

$(FINAL_DIR)/stamps/sources.hash: eco-always
	@set -o pipefail && mkdir -p $(dir $@) && \
	  { echo $(FINAL_PATCH) && cat $(FINAL_PATCH) && \
	    find $(FINAL_TREES) $(FINAL_DESIGNS) -type f | LC_ALL=C sort | while read -r file; do echo "$$file" && cat "$$file"; done; } \
	  | sha256sum > $@.$$$$.new && \
	  { cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || { mv $@.$$$$.new $@ && echo "final sources: inputs changed"; }; }

$(FINAL_DIR)/stamps/applied: $(FINAL_DIR)/stamps/sources.hash
	rm -rf $(addprefix $(FINAL_DIR)/,$(FINAL_TREES) designs) $@
	cp -r $(FINAL_TREES) $(FINAL_DIR)/
	patch -d $(FINAL_DIR) -p1 --no-backup-if-mismatch --fuzz=0 --batch --forward --reject-file=- \
	  -i $(abspath $(FINAL_PATCH))
	mkdir -p $(FINAL_DIR)/designs
	for design in $(FINAL_DESIGNS); do
	  sed -E -e 's#"(rtl|model|tb)/#"$(FINAL_DIR)/\1/#g' -e 's#"(flow/[a-z_]+)/config\.mk"#"\1/final.mk"#' $$design \
	    > $(FINAL_DIR)/$$design
	done
	touch $@

# FROZEN START OF THE TOP
# The final top's frozen check starts from the base top reduced to its die,
# pins and slices (scripts/frozen_start.tcl).
FROZEN_START := $(or $(BUILD),build)/vrs_top/base/frozen/slices.odb

.PHONY: frozen-start
frozen-start: $(FROZEN_START)

$(FROZEN_START): $(or $(BUILD),build)/vrs_top/base/results/6_final.odb scripts/frozen_start.tcl
	mkdir -p $(dir $@)
	FROZEN_BASE_ODB=$< FROZEN_START_ODB=$@ openroad -no_init -exit scripts/frozen_start.tcl > $(dir $@)frozen_start.log 2>&1 || \
	  { tail -20 $(dir $@)frozen_start.log; exit 1; }
