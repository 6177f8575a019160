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
override TB_FILES := $(PATCHED_SRC)/tb/ack_ref_pkg.sv $(PATCHED_SRC)/tb/ack_engine_tb.sv
override TB_INC := $(PATCHED_SRC)/tb tests/cases

endif
