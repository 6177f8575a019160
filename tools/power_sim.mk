ifndef POWER_SIM_MK
POWER_SIM_MK := 1

include tools/sim.mk

POWER_SIM_THREADS ?= 1
POWER_SIM_RUN = THREADS=$(POWER_SIM_THREADS) tools/poppy_run.sh

# Flip-flops start from random values and other variables from 0, as silicon
# starts from some value. An unknown net has no toggle rate in the activity.
POWER_SIM_START := -initreg random:1 --x-initial 0

# The simulator records no activity inside library cells, marked cells or
# modules with timing blocks, so the kit models are copied without all three.
POWER_CELLS := $(POWER_SIM)/cells/cells.f
$(POWER_CELLS): $(SIM_CELLS) tests/gate/activity_cells.py
	python3 tests/gate/activity_cells.py $(SIM_CELLS) $(@D)

POWER_NETLISTS = $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST)
POWER_SIM_FILES = -f $(POWER_CELLS) $(SIM_MACROS) $(POWER_NETLISTS)

# The activity starts with the window, given in the picosecond ticks of the
# benches' timescale. Each bench ends its run with the window.
power_activity = --activity $(@D)/activity.new.saif --activity-scope $(1) \
  --activity-from $(shell awk 'BEGIN { printf "%.0f", $(2) * 1000 }')

# A run is redone when its netlists, bench or settings change.
POWER_SIM_SETTINGS = $(POWER_SIM_START) $(POWER_NETLISTS) $(POWER_WINDOW_FROM_$(1)) $(POWER_WINDOW_NS_$(1))
$(POWER_SIM)/%/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(call POWER_SIM_SETTINGS,$*)' | cmp -s - $@ || echo '$(call POWER_SIM_SETTINGS,$*)' > $@

POWER_SIM_INPUTS = $(POWER_CELLS) $(SIM_MACROS) $(call stamp,$(POWER_NETLISTS)) $(POWER_SIM)/$(1)/settings.txt

TB_HEADERS ?= $(wildcard tb/*.svh tests/cases/*.svh)
$(POWER_SIM)/workload/activity.saif: $(call POWER_SIM_INPUTS,workload) $(TB_FILES) $(TB_HEADERS) \
  tests/gate/power_workload_tb.sv
	rm -f $@ $(@D)/activity.new.saif
	$(POWER_SIM_RUN) $(@D) pass power_workload_tb $(POWER_SIM_START) $(POWER_SIM_FILES) \
	  $(addprefix +incdir+,$(TB_INC)) $(TB_FILES) tests/gate/power_workload_tb.sv \
	  +test=workload +period_ns=$(TB_PERIOD_NS) \
	  +window_from_ns=$(POWER_WORKLOAD_FROM_NS) +window_to_ns=$(POWER_WORKLOAD_TO_NS) \
	  $(call power_activity,power_workload_tb.bench.dut,$(POWER_WORKLOAD_FROM_NS))
	mv $(@D)/activity.new.saif $@

POWER_STATE_SAIFS := $(POWER_SIM)/idle/activity.saif $(POWER_SIM)/sleep/activity.saif
$(POWER_STATE_SAIFS): $(POWER_SIM)/%/activity.saif: $(call POWER_SIM_INPUTS,%) tests/gate/switched_supply_pkg.sv \
  tests/gate/regulator_model.sv tests/gate/power_state_tb.sv
	rm -f $@ $(@D)/activity.new.saif
	$(POWER_SIM_RUN) $(@D) pass power_state_tb $(POWER_SIM_START) $(POWER_SIM_FILES) \
	  tests/gate/switched_supply_pkg.sv tests/gate/regulator_model.sv tests/gate/power_state_tb.sv \
	  +state=$* +window_start_ns=$(POWER_WINDOW_FROM_$*) +window_cycles=$(POWER_STATE_CYCLES) \
	  $(call power_activity,power_state_tb.dut,$(POWER_WINDOW_FROM_$*))
	mv $(@D)/activity.new.saif $@

$(POWER_SIM)/shift/activity.saif: $(call POWER_SIM_INPUTS,shift) tests/gate/power_shift_tb.sv $(EDIT_SCRIPTS)
	rm -f $@ $(@D)/activity.new.saif
	$(call SCAN_TRACE,$(@D),ack_engine) $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST)
	$(POWER_SIM_RUN) $(@D) pass power_shift_tb $(POWER_SIM_START) $(POWER_SIM_FILES) +incdir+$(@D) tests/gate/power_shift_tb.sv \
	  +window_start_ns=$(POWER_WINDOW_FROM_shift) +window_cycles=$(POWER_SHIFT_CYCLES) \
	  $(call power_activity,power_shift_tb.dut,$(POWER_WINDOW_FROM_shift))
	mv $(@D)/activity.new.saif $@

endif
