BUILD ?= build
THREADS ?= 4

.PHONY: all
all: synth

# A stage depends on stamps of its inputs' content, which are rewritten only
# when the content changes, so a new date alone redoes nothing.
STAMPS := $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))
.PHONY: FORCE
$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ 2>/dev/null || sha1sum $< > $@

-include patches/patches.mk
-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include handoff/handoff.mk
-include scripts/signoff.mk
-include scripts/checks.mk
-include scripts/power.mk
-include tests/gate/bist_faults.mk
-include tests/formal/formal.mk
-include tests/collision.mk
-include tests/mutants/mutants.mk
-include eco/eco.mk

.PHONY: check
check:
	scripts/check.sh
-include tools/eco.mk
-include flow/eco/eco_flow.mk
-include scripts/spares.mk
-include scripts/spares_extra.mk
-include handoff/readback_slice.mk
