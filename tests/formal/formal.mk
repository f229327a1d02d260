# FORMAL CHECKS
# Each folder below holds one check and a fragment (check.mk) that adds its
# goal to FORMAL_CHECKS. The checks run on copies under build/formal.
FORMAL_BUILD := $(BUILD)/formal
FORMAL_CHECKS :=
include $(sort $(wildcard tests/formal/*/check.mk))

.PHONY: formal
formal: $(FORMAL_CHECKS)
	test -n "$(FORMAL_CHECKS)"
