ifndef EQUIVALENCE_MK
EQUIVALENCE_MK := 1

VERIF ?= $(BUILD)/verif
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800

# The slice is proved on the last netlist of its layout flow, the top on its
# synthesized netlist with the slices as black boxes.
VERIF_SLICE_DEF ?= $(BUILD)/slice/3_1_global.def
VERIF_SLICE_LAYOUT := $(VERIF)/ack_slice/layout.v
EQ_TOP_NETLIST ?= $(TOP_SYNTH)/synth.v

# RTL and synthesis hints of each level
EQ_SLICE_SYNTH ?= $(SLICE_SYNTH)
EQ_SLICE_SOURCES ?= $(SLICE_SOURCES)
EQ_SLICE_INCLUDES ?= $(SLICE_INCLUDES)
EQ_TOP_SYNTH ?= $(TOP_SYNTH)
EQ_TOP_SOURCES ?= $(TOP_SOURCES)
EQ_TOP_INCLUDES ?= $(TOP_INCLUDES)
EQ_TOP_CONSTANTS ?= scan_en: 0

# netlist of a layout, for the checks and simulations that read Verilog
define layout_netlist
$(1): $(2) tests/gate/def_to_verilog.tcl
	mkdir -p $$(dir $$@)
	NETLIST_DEF=$$(abspath $$<) NETLIST_VERILOG=$$(abspath $$@) EXTRA_LEFS="$(3)" \
	  openroad -no_init -no_splash -exit tests/gate/def_to_verilog.tcl > $$(@:.v=.log) 2>&1 \
	  || { tail -20 $$(@:.v=.log); exit 1; }
endef

$(eval $(call layout_netlist,$(VERIF_SLICE_LAYOUT),$(VERIF_SLICE_DEF)))

EQ_RUN = THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) tools/eqcheck_run.sh

EQ_SLICE = EQ_DIR=$(VERIF)/eqcheck/$(1) EQ_TOP=ack_slice EQ_NETLIST=$(VERIF_SLICE_LAYOUT) \
  EQ_HINTS=$(EQ_SLICE_SYNTH)/hints EQ_CLOCKS=clk_core EQ_SOURCES="$(EQ_SLICE_SOURCES)" \
  EQ_INCLUDES="$(EQ_SLICE_INCLUDES)"

.PHONY: equivalence-slice equivalence-top equivalence-selftest
equivalence-slice: $(VERIF_SLICE_LAYOUT) $(EQ_SLICE_SYNTH)/synth.v
	$(call EQ_SLICE,ack_slice) $(EQ_RUN)

equivalence-top: $(EQ_TOP_NETLIST) $(EQ_TOP_SYNTH)/synth.v
	EQ_DIR=$(VERIF)/eqcheck/ack_engine EQ_TOP=ack_engine EQ_NETLIST=$(EQ_TOP_NETLIST) \
	  EQ_HINTS=$(EQ_TOP_SYNTH)/hints EQ_CLOCKS="clk_core hclk" EQ_BOXES=ack_slice EQ_CONSTANTS="$(EQ_TOP_CONSTANTS)" \
	  EQ_SOURCES="$(EQ_TOP_SOURCES)" EQ_INCLUDES="$(EQ_TOP_INCLUDES)" $(EQ_RUN)

# one AND gate of the slice netlist turned into an OR gate must be found
equivalence-selftest: $(VERIF_SLICE_LAYOUT) $(EQ_SLICE_SYNTH)/synth.v
	$(call EQ_SLICE,ack_slice_fault) EQ_FAULT=change-gate EQ_EXPECT=fail $(EQ_RUN)

endif
