ifndef SYNTH_MK
SYNTH_MK := 1

SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_FLAVOURS := RVT LVT SLVT

SYNTH_CELL_LIBS := $(foreach flavour,$(SYNTH_FLAVOURS),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(addprefix $(SYNTH_LIB_DIR)/,fakeregfile_64x64.lib fakeregfile_128x64.lib fakeram7_2048x39.lib)
SYNTH_LEFS := $(SYNTH_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(SYNTH_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# The narrowest cells are barred to ease routing, as the layout flow does.
SYNTH_DONT_USE ?= *xp*_ASAP7* *x1p*_ASAP7*

# Nets to eight or more register or macro pins get their buffer trees here, so
# that the netlist can be timed as it stands.
SYNTH_FIGURES ?= pin_trees 8 hand_over 0

SYNTH_GATE_BITS ?= 16
SYNTH_EFFORT ?= high

# inputs without an input delay, bounded by set_max_delay in the constraints
SYNTH_ASYNC_ack_engine := rst_n pwr_sw_good
SYNTH_ASYNC_ack_slice :=

# Liberty view of the hardened slice for the top, once layout has written one;
# without it the slice is a black box with its RTL's ports.
SLICE_LIB ?=
SLVT_LIMIT_PCT ?= 28

export SYNTH_CELL_LIBS SYNTH_MACRO_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_GATE_BITS SYNTH_FIGURES SYNTH_EFFORT

# Sources come from the design files once they exist, else from the folders.
# Macro models never take part: the SRAMs are black boxes from Liberty.
synth_json_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $(1))
synth_json_includes = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(1))
synth_folder_files = $(wildcard rtl/common/ack_pkg.sv) $(filter-out rtl/common/ack_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(foreach folder,$(1),$(wildcard rtl/$(folder)/*.sv))

SLICE_SOURCES := $(if $(wildcard designs/ack_slice.json),$(call synth_json_files,designs/ack_slice.json),$(call synth_folder_files,slice))
SLICE_INCLUDES := $(if $(wildcard designs/ack_slice.json),$(call synth_json_includes,designs/ack_slice.json))
TOP_SOURCES := $(if $(wildcard designs/ack_engine.json),$(call synth_json_files,designs/ack_engine.json),$(call synth_folder_files,slice top))
TOP_INCLUDES := $(if $(wildcard designs/ack_engine.json),$(call synth_json_includes,designs/ack_engine.json))

SYNTH_SCRIPTS := tools/synth.mk tools/synth_block.tcl tools/synth_timing.tcl tools/slvt_share.tcl
SLICE_SYNTH := $(BUILD)/ack_slice/synth
TOP_SYNTH := $(BUILD)/ack_engine/synth

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/timing.txt
synth-top: $(TOP_SYNTH)/timing.txt

# level, output folder, sources, include folders, black boxes, their views
define synth_level
$(2)/synth.v: $(call stamp,$(3) $(6) $(wildcard designs/$(1).json) $(filter-out %_shift.sdc %_sleep.sdc %_flow.sdc,$(wildcard constraints/$(1)*.sdc)) $(SYNTH_SCRIPTS))
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) THREADS=$(THREADS) SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_SOURCES="$(3)" SYNTH_INCLUDES="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_BLOCK_LIBS="$(6)" \
	SYNTH_ASYNC_INPUTS="$(SYNTH_ASYNC_$(1))" \
	gatesyn tools/synth_block.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

$(2)/slvt.txt: $(call stamp,$(2)/synth.v)
	tclsh tools/slvt_share.tcl $(2)/synth.v $(SLVT_LIMIT_PCT) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@

$(2)/timing.txt: $(call stamp,$(2)/synth.v $(2)/slvt.txt $(wildcard constraints/$(1)*.sdc))
	for mode in func shift sleep; do \
	  sdc=constraints/$(1)$$$$( [ $$$$mode = func ] || echo _$$$$mode ).sdc; \
	  SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_MODE=$$$$mode SYNTH_MODE_SDC=$$$$sdc SYNTH_BLOCK_LIBS="$(6)" \
	  sta -no_init -no_splash -exit tools/synth_timing.tcl > $(2)/timing_$$$$mode.log 2>&1 || { tail -20 $(2)/timing_$$$$mode.log; exit 1; }; \
	done
	cat $(2)/summary.txt $(2)/timing_*.summary > $$@
	cat $$@
endef

$(eval $(call synth_level,ack_slice,$(SLICE_SYNTH),$(SLICE_SOURCES),$(SLICE_INCLUDES),,))
$(eval $(call synth_level,ack_engine,$(TOP_SYNTH),$(TOP_SOURCES),$(TOP_INCLUDES),ack_slice,$(SLICE_LIB)))

endif
