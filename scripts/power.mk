ifndef POWER_MK
POWER_MK := 1

# Power of each mode from gate-level activity of the final netlists, both
# levels flat, at the sign-off power corner.
POWER_SLICE_RUN ?= $(BUILD)/signoff/ack_slice
POWER_TOP_RUN ?= $(BUILD)/signoff/ack_engine
POWER_CORNER ?= TT
POWER_SLICE_NETLIST ?= $(POWER_SLICE_RUN)/layout/final.v
POWER_TOP_NETLIST ?= $(POWER_TOP_RUN)/layout/final.v
POWER_SLICE_SPEF ?= $(POWER_SLICE_RUN)/parasitics/$(POWER_CORNER).spef
POWER_TOP_SPEF ?= $(POWER_TOP_RUN)/parasitics/$(POWER_CORNER).spef
POWER_BUILD ?= $(BUILD)/power
POWER_SIM ?= $(POWER_BUILD)/sim
POWER_OUT ?= $(POWER_BUILD)
POWER_MODES ?= workload idle sleep shift
POWER_JOBS ?= 3
STA ?= sta -no_splash -exit

# the specification's estimate for each SRAM, mW, and the enable of each clock pin
POWER_ESTIMATES ?= fakeregfile_128x64 2.5 fakeregfile_64x64 1.8 fakeram7_2048x39 4.0
POWER_SRAM_ENABLES ?= rclk ren_in wclk wen_in clk ce_in
POWER_MIN_ANNOTATED_PCT ?= 95
# Release 1.1 gates every SRAM clock. At 0 a clock pin charged at the full
# rate is listed without failing. In shift scan_en holds every gate's test
# enable high, so the SRAM clocks run at the full rate there by design.
POWER_GATED_SRAM_CLOCKS ?= 1
POWER_GATED_SRAM_CLOCKS_shift ?= 0

# the workload window that the top's sign-off run took from the bench
power_figure = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
  $(POWER_TOP_RUN)/report.json $(1) 2>/dev/null)
ifndef POWER_WORKLOAD_FROM_NS
POWER_WORKLOAD_FROM_NS := $(call power_figure,bench_window_start_ns)
endif
ifndef POWER_WORKLOAD_TO_NS
POWER_WORKLOAD_TO_NS := $(call power_figure,bench_window_end_ns)
endif

# The idle and sleep windows start once the state is reached, which the
# bench checks. Shift starts once the longest chain (1,122 flip-flops) is
# full of random data.
POWER_STATE_CYCLES ?= 1024
POWER_SHIFT_CYCLES ?= 1000
POWER_WINDOW_FROM_workload = $(POWER_WORKLOAD_FROM_NS)
POWER_WINDOW_FROM_idle ?= 3000
POWER_WINDOW_FROM_sleep ?= 3000
POWER_WINDOW_FROM_shift ?= 12000
power_ns = $(shell awk 'BEGIN { printf "%.3f", $(1) }')
POWER_WINDOW_NS_workload = $(call power_ns,$(POWER_WORKLOAD_TO_NS) - $(POWER_WORKLOAD_FROM_NS))
POWER_WINDOW_NS_idle = $(call power_ns,$(POWER_STATE_CYCLES) * $(TB_PERIOD_NS))
POWER_WINDOW_NS_sleep = $(call power_ns,$(POWER_STATE_CYCLES) * $(TB_PERIOD_NS))
POWER_WINDOW_NS_shift = $(call power_ns,$(POWER_SHIFT_CYCLES) * 10)

POWER_SDC_workload ?= constraints/ack_engine.sdc
POWER_SDC_idle ?= constraints/ack_engine.sdc
POWER_SDC_sleep ?= constraints/ack_engine_sleep.sdc
POWER_SDC_shift ?= constraints/ack_engine_shift.sdc
POWER_SCOPE_workload ?= power_workload_tb/bench/dut
POWER_SCOPE_idle ?= power_state_tb/dut
POWER_SCOPE_sleep ?= power_state_tb/dut
POWER_SCOPE_shift ?= power_shift_tb/dut
POWER_SLICES_OFF_sleep = 1

include tools/power_sim.mk

# Each mode's session writes its tables into a folder of its own. A session
# that stops leaves none there, and the summary then fails.
POWER_SAIF_workload ?= $(POWER_SIM)/workload/activity.saif
POWER_SAIF_idle ?= $(POWER_SIM)/idle/activity.saif
POWER_SAIF_sleep ?= $(POWER_SIM)/sleep/activity.saif
POWER_SAIF_shift ?= $(POWER_SIM)/shift/activity.saif
POWER_SESSIONS := $(foreach mode,$(POWER_MODES),$(POWER_OUT)/$(mode)/rows.tsv)
$(foreach mode,$(POWER_MODES),$(eval $(POWER_OUT)/$(mode)/rows.tsv: $(POWER_SAIF_$(mode))))
$(POWER_OUT)/%/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-TIMING_LEVEL=flat TIMING_CORNER=$(POWER_CORNER) TIMING_SEQ_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  SLICE_NETLIST=$(POWER_SLICE_NETLIST) TOP_NETLIST=$(POWER_TOP_NETLIST) \
	  SLICE_SPEF=$(POWER_SLICE_SPEF) TOP_SPEF=$(POWER_TOP_SPEF) \
	  POWER_MODE=$* POWER_OUT=$(@D) POWER_SDC=$(POWER_SDC_$*) POWER_SAIF=$(POWER_SAIF_$*) \
	  POWER_SCOPE=$(POWER_SCOPE_$*) POWER_WINDOW_NS=$(POWER_WINDOW_NS_$*) POWER_SLICES_OFF=$(or $(POWER_SLICES_OFF_$*),0) \
	  POWER_ESTIMATES="$(POWER_ESTIMATES)" POWER_SRAM_ENABLES="$(POWER_SRAM_ENABLES)" \
	  POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) POWER_GATED_SRAM_CLOCKS=$(or $(POWER_GATED_SRAM_CLOCKS_$*),$(POWER_GATED_SRAM_CLOCKS)) \
	  $(STA) scripts/power_modes.tcl > $(@D)/session.log 2>&1

POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/power.mk
POWER_TABLE = tclsh scripts/check_table.tcl

.PHONY: power-modes
power-modes:
	@test -n "$(POWER_WORKLOAD_FROM_NS)" -a -n "$(POWER_WORKLOAD_TO_NS)" || \
	  { echo "no workload window: $(POWER_TOP_RUN)/report.json gives none, set POWER_WORKLOAD_FROM_NS and _TO_NS"; exit 1; }
	$(POWER_MAKE) -j$(POWER_JOBS) $(POWER_SESSIONS)
	@echo "slice: $(POWER_SLICE_NETLIST), $(POWER_SLICE_SPEF); top: $(POWER_TOP_NETLIST), $(POWER_TOP_SPEF)" \
	  > $(POWER_OUT)/power_modes.txt
	@failed=0; \
	$(POWER_TABLE) "mode	check	value	limit	verdict	detail" $(POWER_OUT)/power_modes.txt \
	  $(subst rows.tsv,checks.tsv,$(POWER_SESSIONS)) || failed=1; \
	$(POWER_TABLE) "mode	level	macro	clock	pins	rate %	charged %	enable duty %	enable	verdict	detail" \
	  $(POWER_OUT)/power_modes.txt $(subst rows.tsv,clocks.tsv,$(POWER_SESSIONS)) || failed=1; \
	$(POWER_TABLE) "mode	level	cells mW	SRAM mW	leakage mW	estimates mW	total mW	basis	detail" \
	  $(POWER_OUT)/power_modes.txt $(POWER_SESSIONS) || failed=1; \
	exit $$failed

# bad inputs: the idle activity read under the bench instead of the engine,
# and the same activity with one SRAM read clock running at the clock's rate
POWER_CASES := $(POWER_BUILD)/cases
$(POWER_CASES)/full_rate_sram.saif: $(POWER_SIM)/idle/activity.saif
	mkdir -p $(@D)
	awk 'NR == FNR { if (clock == "" && $$1 == "(CLK" && $$0 !~ /\(TC 0\)/) clock = substr($$0, 5); next } \
	  /^\(INSTANCE u_cqe_stage_hi\\\.u_macro$$/ { inside = 1 } \
	  inside && $$1 == "(rclk" { $$0 = "(rclk" clock; inside = 0; edited = 1 } { print } \
	  END { exit !edited }' $< $< > $@

POWER_SELFTEST := $(POWER_BUILD)/selftest
define power_expect_failure
@if $(POWER_MAKE) power-modes POWER_MODES=idle POWER_OUT=$(POWER_SELFTEST)/$(1) $(2) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
  echo "FAIL $(1): the check passed"; exit 1; \
elif grep -E '$(3)' $(POWER_SELFTEST)/$(1).log; then \
  echo "pass $(1): rejected"; \
else \
  echo "FAIL $(1): rejected for another reason, see $(POWER_SELFTEST)/$(1).log"; exit 1; \
fi
endef

.PHONY: power-modes-selftest
power-modes-selftest: $(POWER_SIM)/idle/activity.saif $(POWER_CASES)/full_rate_sram.saif
	@mkdir -p $(POWER_SELFTEST)
	$(call power_expect_failure,wrong_scope,POWER_SCOPE_idle=power_state_tb,^idle +annotated_pins +[0-9.]+% +95% +FAIL)
	$(call power_expect_failure,full_rate_sram,POWER_SAIF_idle=$(POWER_CASES)/full_rate_sram.saif POWER_GATED_SRAM_CLOCKS=1,^idle +top +fakeregfile_128x64 +rclk .* FAIL)

endif
