ifndef ECO_EQUIVALENCE_MK
ECO_EQUIVALENCE_MK := 1

# The ECO layouts are proved equal to the patched RTL as the release's are
# to theirs: scan held off, the scan outputs taken off both sides, the
# hints of the resynthesized netlist.
ECO_EQ_DIR := $(BUILD)/eco/verif
ECO_EQ_SLICE_LAYOUT := $(ECO_EQ_DIR)/ack_slice/layout.v
ECO_EQ_TOP_LAYOUT := $(ECO_EQ_DIR)/ack_engine/layout.v
$(eval $(call layout_netlist,$(ECO_EQ_SLICE_LAYOUT),$(BUILD)/slice_eco/6_final.def))
$(eval $(call layout_netlist,$(ECO_EQ_TOP_LAYOUT),$(BUILD)/top_eco/6_final.def,$(abspath $(BUILD)/slice_eco/ack_slice.lef)))

.PHONY: equivalence-slice-eco equivalence-top-eco
equivalence-slice-eco: $(ECO_EQ_SLICE_LAYOUT) $(ECO_SLICE_SYNTH)/synth.v
	EQ_DIR=$(ECO_EQ_DIR)/eqcheck/ack_slice EQ_TOP=ack_slice EQ_NETLIST=$(ECO_EQ_SLICE_LAYOUT) \
	  EQ_HINTS=$(ECO_SLICE_SYNTH)/hints EQ_CLOCKS=clk_core EQ_SOURCES="$(ECO_SLICE_SOURCES)" \
	  EQ_INCLUDES="$(ECO_SLICE_INCLUDES)" $(EQ_RUN)

# The top's layout holds the slices as blocks, so they stay black boxes.
equivalence-top-eco: $(ECO_EQ_TOP_LAYOUT) $(ECO_TOP_SYNTH)/synth.v
	EQ_DIR=$(ECO_EQ_DIR)/eqcheck/ack_engine EQ_TOP=ack_engine EQ_NETLIST=$(ECO_EQ_TOP_LAYOUT) \
	  EQ_HINTS=$(ECO_TOP_SYNTH)/hints EQ_CLOCKS="clk_core hclk" EQ_BOXES=ack_slice \
	  EQ_CONSTANTS="scan_en: 0, test_mode: 0" EQ_SOURCES="$(ECO_TOP_SOURCES)" EQ_INCLUDES="$(ECO_TOP_INCLUDES)" $(EQ_RUN)

endif
