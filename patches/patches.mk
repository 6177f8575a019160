ifndef PATCHES_MK
PATCHES_MK := 1

# The sources of release 1.3 stay as they are. This release's changes to the
# RTL and the bench are patches, applied to a copy in build/src, which the
# design files name. New bench cases are files of their own in tests/cases.
SOURCE_PATCHES := $(sort $(wildcard patches/*.patch))
PATCHED_SRC := build/src
PATCH_BASE_FILES := $(shell find rtl tb -type f | sort)

.PHONY: sources
sources: $(PATCHED_SRC)/patched

$(PATCHED_SRC)/patched: $(call stamp,$(PATCH_BASE_FILES) $(SOURCE_PATCHES))
	rm -rf $(PATCHED_SRC) && mkdir -p $(PATCHED_SRC)
	cp -r rtl tb $(PATCHED_SRC)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -d $(PATCHED_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(PATCHED_SRC)/rtl/%.sv $(PATCHED_SRC)/tb/%.sv $(PATCHED_SRC)/tb/%.svh: $(PATCHED_SRC)/patched ;

# the bench of this release, on the patched sources
# test=core_reset ends with rst_n swept across single core accesses
# (core_reset_answer), and test=bist with the slice results kept over power
# cycles (bist_status_power_cycle) and inits issued during slice runs
# (init_during_bist). Each also runs alone as test=NAME.
override TB_FILES := $(PATCHED_SRC)/tb/ack_ref_pkg.sv $(PATCHED_SRC)/tb/ack_engine_tb.sv
override TB_INC := $(PATCHED_SRC)/tb tests/cases

# The new cases on release 1.3's sources: each must fail there.
RELEASE_CASES := init_during_bist bist_status_power_cycle core_reset_answer
RELEASE_CASES_BASE := $(BUILD)/tb_release_1_3

.PHONY: sim-cases-base
sim-cases-base: $(PATCHED_SRC)/patched
	@mkdir -p $(RELEASE_CASES_BASE)
	$(MAKE) --no-print-directory sim TB_DIR=$(RELEASE_CASES_BASE) \
	  RTL_FILES="$(patsubst $(PATCHED_SRC)/%,%,$(RTL_FILES))" TB_RUNS="$(addprefix test=,$(RELEASE_CASES))" \
	  > $(RELEASE_CASES_BASE)/runs.txt 2>&1 || true
	cat $(RELEASE_CASES_BASE)/runs.txt
	@for name in $(RELEASE_CASES); do \
	  grep -q "^FAIL  test=$$name " $(RELEASE_CASES_BASE)/runs.txt \
	    || { echo "test=$$name does not fail on release 1.3's sources"; exit 1; }; \
	done
	@echo "every new case fails on release 1.3's sources"

endif
