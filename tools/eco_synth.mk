ifndef ECO_SYNTH_MK
ECO_SYNTH_MK := 1

# The ECO's sources (eco/eco.mk) go through the same synthesis as the
# release's. With no patch they are the release's sources, and the release's
# netlists serve as the ECO's.
ifeq ($(ECO_PATCHES),)
ECO_SLICE_SYNTH := $(SLICE_SYNTH)
ECO_TOP_SYNTH := $(TOP_SYNTH)
else
ECO_SLICE_SYNTH := $(BUILD)/ack_slice_eco/synth
ECO_TOP_SYNTH := $(BUILD)/ack_engine_eco/synth

# The top is synthesized against the slow view of the ECO slice.
ECO_TOP_SLICE_LIB ?= $(BUILD)/slice_eco/ack_slice_slow.lib

$(eval $(call synth_level,ack_slice,$(ECO_SLICE_SYNTH),$(ECO_SLICE_SOURCES),$(ECO_SLICE_INCLUDES),,))
$(eval $(call synth_level,ack_engine,$(ECO_TOP_SYNTH),$(ECO_TOP_SOURCES),$(ECO_TOP_INCLUDES),ack_slice,$(ECO_TOP_SLICE_LIB)))
endif

.PHONY: eco-synth-slice eco-synth-top
eco-synth-slice: $(ECO_SLICE_SYNTH)/timing.txt
eco-synth-top: $(ECO_TOP_SYNTH)/timing.txt

endif
