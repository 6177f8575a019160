ifndef ECO_MK
ECO_MK := 1

# A late change taken by ECO is a patch of the release's sources, in one or
# more eco/NAME.patch files, applied to a copy. With no patch the ECO's
# sources are the release's own.
ECO_PATCHES := $(wildcard eco/*.patch)

ifeq ($(ECO_PATCHES),)
ECO_SLICE_SOURCES := $(SLICE_SOURCES)
ECO_SLICE_INCLUDES := $(SLICE_INCLUDES)
ECO_TOP_SOURCES := $(TOP_SOURCES)
ECO_TOP_INCLUDES := $(TOP_INCLUDES)
else
ECO_SRC := $(BUILD)/eco/patched
ECO_BASE_FILES := $(shell find rtl tb tests/cases -type f | sort)
ECO_SLICE_SOURCES := $(addprefix $(ECO_SRC)/,$(SLICE_SOURCES))
ECO_SLICE_INCLUDES := $(addprefix $(ECO_SRC)/,$(SLICE_INCLUDES))
ECO_TOP_SOURCES := $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))
ECO_TOP_INCLUDES := $(addprefix $(ECO_SRC)/,$(TOP_INCLUDES))

$(ECO_SRC)/patched: $(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(sort $(ECO_SLICE_SOURCES) $(ECO_TOP_SOURCES)): $(ECO_SRC)/patched ;
endif

# release 1.3 reference
# Release 1.3's final layouts, built from its commit in a folder of its own,
# are the start of the [frozen] tables of both sign-off configurations. A
# link named build in the archive leads to the build folder beside it. The
# make starts without this make's flags and variables, and a dry run only
# lists it.
RELEASE_1_3_COMMIT := f5cf064
RELEASE_1_3 ?= $(BUILD)/release_1_3
RELEASE_1_3_THREADS ?= $(THREADS)
RELEASE_1_3_LAYOUTS := $(RELEASE_1_3)/build/slice/6_final.def $(RELEASE_1_3)/build/slice/ack_slice.lef \
  $(RELEASE_1_3)/build/top/6_final.def
RELEASE_1_3_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_3)/src \
  BUILD=build THREADS=$(RELEASE_1_3_THREADS)

.PHONY: release-1-3
release-1-3: $(RELEASE_1_3_LAYOUTS)

$(RELEASE_1_3)/src/Makefile:
	rm -rf $(RELEASE_1_3) && mkdir -p $(RELEASE_1_3)/src $(RELEASE_1_3)/build
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3)/src
	ln -s ../build $(RELEASE_1_3)/src/build

$(RELEASE_1_3_LAYOUTS) &: | $(RELEASE_1_3)/src/Makefile
	$(RELEASE_1_3_MAKE) slice-final slice-views top-final > $(RELEASE_1_3)/make.log 2>&1 \
	  || { tail -20 $(RELEASE_1_3)/make.log; exit 1; }

# The floorplan check of an ECO layout holds only the cells that the ECO
# added to the halo rule. The case names the register or gate nearest to
# u_ring0's halo as added: the check must pass it where it stands and reject
# it once it is moved into the halo. Only the halo verdict is read.
ECO_HALO_CASE := $(BUILD)/eco/floorplan_added
ECO_HALO_CHECK = CHECK_ADDED_CELLS=$(ECO_HALO_CASE)/added.tsv CHECK_SETTINGS=flow/slice/settings.tcl \
  CHECK_LIMITS=signoff/ack_slice.limits.toml openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: test-check-floorplan-added test-compare-layouts
test-check-floorplan-added: $(SLICE_BUILD)/6_final.def tests/cases/floorplan_added_in_halo.tcl
	rm -rf $(ECO_HALO_CASE) && mkdir -p $(ECO_HALO_CASE)
	CASE_DEF=$(abspath $<) CASE_MACRO=u_ring0.u_macro CASE_SETTINGS=flow/slice/settings.tcl \
	  CASE_OUT=$(abspath $(ECO_HALO_CASE)) openroad -no_init -no_splash -exit tests/cases/floorplan_added_in_halo.tcl \
	  > $(ECO_HALO_CASE)/case.log 2>&1 || { tail -20 $(ECO_HALO_CASE)/case.log; exit 1; }
	grep '^case' $(ECO_HALO_CASE)/case.log
	CHECK_DEF=$< $(ECO_HALO_CHECK) > $(ECO_HALO_CASE)/in_place.log 2>&1 || true
	CHECK_DEF=$(ECO_HALO_CASE)/moved.def $(ECO_HALO_CHECK) > $(ECO_HALO_CASE)/moved.log 2>&1 || true
	grep '^pass halos' $(ECO_HALO_CASE)/in_place.log \
	  || { grep halos $(ECO_HALO_CASE)/in_place.log; echo "the check rejected the cell where it stands"; exit 1; }
	grep '^FAIL halos' $(ECO_HALO_CASE)/moved.log | grep -F "$$(cut -f 1 $(ECO_HALO_CASE)/added.tsv) (" \
	  || { grep halos $(ECO_HALO_CASE)/moved.log; echo "the check accepted the cell in the halo"; exit 1; }

# the comparison must fail on a moved cell, wire or connection
test-compare-layouts: $(SLICE_BUILD)/6_final.def
	tests/test_compare_layouts.sh $<

endif
