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

endif
