ifndef ECO_SYNTH_MK
ECO_SYNTH_MK := 1

# The patched RTL goes through the same synthesis as release 1.1, from the
# copies that make eco-sources patches.
ECO_SLICE_SYNTH := $(BUILD)/ack_slice_eco/synth
ECO_TOP_SYNTH := $(BUILD)/ack_engine_eco/synth
ECO_SLICE_SOURCES := $(call synth_json_files,designs/ack_slice_eco.json)
ECO_SLICE_INCLUDES := $(call synth_json_includes,designs/ack_slice_eco.json)
ECO_TOP_SOURCES := $(call synth_json_files,designs/ack_engine_eco.json)
ECO_TOP_INCLUDES := $(call synth_json_includes,designs/ack_engine_eco.json)

# The top is synthesized against the slow view of the ECO slice.
ECO_TOP_SLICE_LIB ?= $(BUILD)/slice_eco/ack_slice_slow.lib

.PHONY: eco-synth-slice eco-synth-top
eco-synth-slice: $(ECO_SLICE_SYNTH)/timing.txt
eco-synth-top: $(ECO_TOP_SYNTH)/timing.txt

$(eval $(call synth_level,ack_slice,$(ECO_SLICE_SYNTH),$(ECO_SLICE_SOURCES),$(ECO_SLICE_INCLUDES),,))
$(eval $(call synth_level,ack_engine,$(ECO_TOP_SYNTH),$(ECO_TOP_SOURCES),$(ECO_TOP_INCLUDES),ack_slice,$(ECO_TOP_SLICE_LIB)))

endif
