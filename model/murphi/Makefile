HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BUILD := $(abspath $(HERE)/../../build/murphi)
RUN := sh $(HERE)/run_model.sh

SLOT_BLOCK := $(HERE)/slot_block.m
S3_PIPELINE := $(HERE)/s3_pipeline.m

# CONFIGURATIONS OF THE S3 PIPELINE MODEL
BASE := DRAIN_CHECK=false
WRAP := NUM_VERTICES=3 WRAPPING_GENERATIONS=true NEW_GROUPS=false EMPTY_GROUPS=false \
	DRAW_ENDS=false OUTPUT_TRIANGLES=1 WHOLE_TRIANGLES=true DRAIN_CHECK=false
BANKS := NUM_VERTICES=3 NUM_BANKS=2 NUM_SETS=1 NUM_LANES=3 NEW_GROUPS=false EMPTY_GROUPS=false \
	OUTPUT_TRIANGLES=1 WHOLE_TRIANGLES=true DRAIN_CHECK=false

HIT_ERROR := hit names a slot that does not hold this vertex of the current epoch

.PHONY: model drain counterexamples clean
.NOTPARALLEL:

# Verifiers are built two at a time, then run one at a time on two threads each.
model:
	printf '%s\n' \
		"slot_block $(SLOT_BLOCK)" \
		"s3_pipeline $(S3_PIPELINE) $(BASE)" \
		"s3_pipeline_wrap $(S3_PIPELINE) $(WRAP)" \
		"s3_pipeline_banks $(S3_PIPELINE) $(BANKS)" \
		| xargs -P 2 -L 1 $(RUN) build
	$(RUN) check slot_block pass
	$(RUN) check s3_pipeline pass
	$(RUN) check s3_pipeline_wrap pass
	$(RUN) check s3_pipeline_banks pass

# The drain check of the base configuration triples its run time, so it runs on its own.
drain:
	$(RUN) build s3_pipeline_drain $(S3_PIPELINE)
	$(RUN) check s3_pipeline_drain pass

# Each run takes one fix away, or breaks a sizing rule, and must find its counterexample.
counterexamples:
	printf '%s\n' \
		"slot_block_two_blocks $(SLOT_BLOCK) NUM_BLOCKS=2" \
		"s3_two_blocks $(S3_PIPELINE) NUM_BLOCKS=2 $(BASE)" \
		"s3_open_if_free $(S3_PIPELINE) OPEN_ONLY_IF_FREE=false $(BASE)" \
		"s3_close_after_last_miss $(S3_PIPELINE) CLOSE_AFTER_LAST_MISS=false $(BASE)" \
		"s3_flush_on_wrap $(S3_PIPELINE) $(WRAP) FLUSH_ON_GENERATION_WRAP=false" \
		"s3_epoch_at_first_lookup $(S3_PIPELINE) EPOCH_AT_FIRST_LOOKUP=false $(BASE)" \
		"s3_valid_read_in_s3 $(S3_PIPELINE) VALID_READ_IN_S3=false $(BASE)" \
		"s3_reserve_next $(S3_PIPELINE) $(BANKS) RESERVE_NEXT=false" \
		| xargs -P 2 -L 1 $(RUN) build
	$(RUN) check slot_block_two_blocks deadlock
	$(RUN) check s3_two_blocks deadlock
	$(RUN) check s3_open_if_free "ownership: a block opens while"
	$(RUN) check s3_close_after_last_miss "dispatch sends a lane under another slot"
	$(RUN) check s3_flush_on_wrap "$(HIT_ERROR)"
	$(RUN) check s3_epoch_at_first_lookup "$(HIT_ERROR)"
	$(RUN) check s3_valid_read_in_s3 "$(HIT_ERROR)"
	$(RUN) check s3_reserve_next "ownership: a block opens in the cycle that a hit names it"

clean:
	rm -rf $(BUILD)
