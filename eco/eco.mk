ifndef ECO_MK
ECO_MK := 1

# The release 1.1 sources stay as they are. The change is a patch on a copy,
# and the new bench cases are files of their own.
ECO_SRC := $(BUILD)/eco/src
ECO_BASE_FILES := $(shell find rtl tb tests/cases -type f | sort)
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-sources eco-sim eco-sim-base
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# the patched bench on the patched RTL, and on release 1.1's RTL
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ack_engine_eco.json"))["files"]))')
ECO_BASE_RTL_FILES = $(patsubst $(ECO_SRC)/%,%,$(ECO_RTL_FILES))
ECO_TB_FILES := $(ECO_SRC)/tb/ack_ref_pkg.sv $(ECO_SRC)/tb/ack_engine_tb.sv
ECO_TB_INC := $(ECO_SRC)/tb eco/tests/cases $(ECO_SRC)/tests/cases
ECO_TB_RUNS ?= $(TB_RUNS)

eco-sim: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory sim TB_DIR=$(BUILD)/eco/tb RTL_FILES="$(ECO_RTL_FILES)" \
	  TB_FILES="$(ECO_TB_FILES)" TB_INC="$(ECO_TB_INC)" TB_RUNS="$(ECO_TB_RUNS)"

eco-sim-base: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory sim TB_DIR=$(BUILD)/eco/tb_base RTL_FILES="$(ECO_BASE_RTL_FILES)" \
	  TB_FILES="$(ECO_TB_FILES)" TB_INC="$(ECO_TB_INC)" TB_RUNS="$(ECO_TB_RUNS)"

# The rebuilt base against a build of the release 1.1 commit, made from an
# archive of that commit in a folder of its own: every cell, pin, net and
# wire of both routed layouts, and both GDS files shape by shape.
RELEASE_1_1 := 4145c66
BASE_REFERENCE ?= $(BUILD)/base_reference
BASE_REFERENCE_THREADS ?= 4

.PHONY: base-reference base-compare test-compare-layouts
base-reference: $(BASE_REFERENCE)/build/top/6_final.gds

$(BASE_REFERENCE)/build/top/6_final.gds:
	rm -rf $(BASE_REFERENCE) && mkdir -p $(BASE_REFERENCE)/src $(BASE_REFERENCE)/build
	git archive $(RELEASE_1_1) | tar -x -C $(BASE_REFERENCE)/src
	$(MAKE) --no-print-directory -C $(BASE_REFERENCE)/src BUILD=$(abspath $(BASE_REFERENCE))/build \
	  THREADS=$(BASE_REFERENCE_THREADS) slice-final slice-views top-final > $(BASE_REFERENCE)/make.log 2>&1 \
	  || { tail -20 $(BASE_REFERENCE)/make.log; exit 1; }

base-compare: $(BASE_REFERENCE)/build/top/6_final.gds $(SLICE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds
	python3 scripts/compare_layouts.py $(BASE_REFERENCE)/build/slice/6_final.def $(SLICE_BUILD)/6_final.def
	python3 scripts/compare_layouts.py $(BASE_REFERENCE)/build/top/6_final.def $(TOP_BUILD)/6_final.def
	strmcmp $(BASE_REFERENCE)/build/slice/6_final.gds $(SLICE_BUILD)/6_final.gds
	strmcmp $(BASE_REFERENCE)/build/top/6_final.gds $(TOP_BUILD)/6_final.gds
	@echo "base equals release 1.1 ($(RELEASE_1_1)): both levels, cells, nets, wires and GDS"

# The floorplan check of an ECO layout must reject an added cell in a
# macro's halo; the case names a cell that the clock-tree repair of release
# 1.1 left in the halo of u_ring0.
.PHONY: test-check-floorplan-added
test-check-floorplan-added: $(SLICE_BUILD)/6_final.def
	if CHECK_DEF=$< CHECK_ADDED_CELLS=tests/cases/floorplan_added_in_halo.tsv CHECK_SETTINGS=flow/slice/settings.tcl \
	  CHECK_LIMITS=signoff/ack_slice.limits.toml openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/eco/floorplan_added.log 2>&1; then \
	  echo "the check accepted an added cell in a halo"; exit 1; fi
	grep '^FAIL halos' $(BUILD)/eco/floorplan_added.log

# the comparison must fail on a moved cell, wire or connection
test-compare-layouts: $(SLICE_BUILD)/6_final.def
	tests/test_compare_layouts.sh $<

endif
