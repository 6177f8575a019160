ifndef CHECKS_MK
CHECKS_MK := 1

# Timing and layout checks across the hierarchy, on the last whole sign-off
# run of each level. Until the top has one, its routed layout is read and
# extracted here.
FLAT_SLICE_RUN ?= $(BUILD)/signoff/ack_slice_full
FLAT_TOP_RUN ?= $(BUILD)/signoff/ack_engine_full
FLAT_TOP_DEF ?= $(BUILD)/top/6_final.def
FLAT_SLICE_VIEWS ?= $(BUILD)/slice
FLAT_BUILD ?= $(BUILD)/flat
FLAT_OUT ?= $(FLAT_BUILD)
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift sleep
FLAT_SDC_func ?= constraints/ack_engine.sdc
FLAT_SDC_shift ?= constraints/ack_engine_shift.sdc
FLAT_SDC_sleep ?= constraints/ack_engine_sleep.sdc
PORT_CLOCK_LEVELS ?= slice top flat
PORT_CLOCK_SDC_slice ?= constraints/ack_slice.sdc
PORT_CLOCK_SDC_top ?= constraints/ack_engine.sdc
PORT_CLOCK_SDC_flat ?= constraints/ack_engine.sdc
SUMMARY_LEVELS ?= slice top
EXCEPTION_MODES ?= func shift sleep flow
EXCEPTION_SDC_func ?= constraints/ack_engine.sdc
EXCEPTION_SDC_shift ?= constraints/ack_engine_shift.sdc
EXCEPTION_SDC_sleep ?= constraints/ack_engine_sleep.sdc
EXCEPTION_SDC_flow ?= constraints/ack_engine_flow.sdc
EXCEPTION_NETLIST ?= $(BUILD)/top/6_final.v
EXCEPTION_SPEF ?= $(BUILD)/top/6_final.spef
SLVT_LIMIT_PCT ?= 28
CHECK_THREADS ?= 4
STA ?= sta -no_splash -exit
OPENROAD ?= openroad -no_splash -no_init -threads 1 -exit

FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_DEF ?= $(FLAT_SLICE_RUN)/layout/final.def
flat_slice_spef = $(FLAT_SLICE_RUN)/parasitics/$(1).spef
ifneq ($(wildcard $(FLAT_TOP_RUN)/report.json),)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_LAYOUT ?= $(FLAT_TOP_RUN)/layout/final.def
flat_top_spef = $(FLAT_TOP_RUN)/parasitics/$(1).spef
FLAT_TOP_SOURCE := $(FLAT_TOP_RUN)
else
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/top/final.v
FLAT_TOP_LAYOUT ?= $(FLAT_TOP_DEF)
flat_top_spef = $(FLAT_BUILD)/top/parasitics.spef
FLAT_TOP_SOURCE := $(FLAT_TOP_DEF), extracted in $(FLAT_BUILD)/top
endif

.PHONY: flat-timing port-clocks level-summary exception-coverage exception-selftest checks-selftest sram-clocks sram-toggles
FORCE:

# sessions run side by side in a second make
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ASAP7's clock gates carry a condition on their clock arc, under which
# OpenSTA passes no edge while the enable or the test enable is held at 1.
# Sign-off times the registers behind them, so the run-time copies drop it.
FLAT_SEQ_LIBS := $(foreach flavour,RVT LVT SLVT,$(foreach corner,SS TT FF,\
  $(FLAT_BUILD)/lib/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
$(FLAT_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

$(FLAT_BUILD)/top/final.v $(FLAT_BUILD)/top/parasitics.spef &: $(FLAT_TOP_DEF) scripts/extract_level.tcl
	mkdir -p $(@D)
	EXTRACT_DEF=$(FLAT_TOP_DEF) EXTRACT_LEFS=$(FLAT_SLICE_VIEWS)/ack_slice.lef EXTRACT_OUT=$(@D) \
	  $(OPENROAD) scripts/extract_level.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }

# Each session runs in a folder named NAME_CORNER. One that stops leaves no
# rows.tsv, and the table then fails.
stem_name = $(word 1,$(subst _, ,$*))
stem_corner = $(word 2,$(subst _, ,$*))
TIMING_ENV = TIMING_SEQ_DIR=$(FLAT_BUILD)/lib SLICE_VIEWS=$(FLAT_SLICE_VIEWS) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) TIMING_CORNER=$(stem_corner) \
  SLICE_SPEF=$(call flat_slice_spef,$(stem_corner)) TOP_SPEF=$(call flat_top_spef,$(stem_corner)) TIMING_OUT=$(@D)

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/timing/$(mode)_$(corner)/rows.tsv))
$(FLAT_OUT)/timing/%/rows.tsv: FORCE $(FLAT_SEQ_LIBS) $(FLAT_TOP_NETLIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-$(TIMING_ENV) TIMING_LEVEL=flat TIMING_MODE=$(stem_name) TIMING_SDC=$(FLAT_SDC_$(stem_name)) \
	  $(STA) scripts/flat_timing.tcl > $(@D)/session.log 2>&1

flat-timing:
	$(CHECKS_MAKE) -j$(CHECK_THREADS) $(FLAT_SESSIONS)
	@echo "slice: $(FLAT_SLICE_RUN); top: $(FLAT_TOP_SOURCE)" > $(FLAT_OUT)/summary.txt
	@tclsh scripts/check_table.tcl "check	mode	corner	slack ps	verdict	path" $(FLAT_OUT)/summary.txt $(FLAT_SESSIONS)

CLOCK_SESSIONS := $(foreach level,$(PORT_CLOCK_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/clocks/$(level)_$(corner)/rows.tsv))
$(FLAT_OUT)/clocks/%/rows.tsv: FORCE $(FLAT_SEQ_LIBS) $(FLAT_TOP_NETLIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-$(TIMING_ENV) TIMING_LEVEL=$(stem_name) TIMING_SDC=$(PORT_CLOCK_SDC_$(stem_name)) \
	  $(STA) scripts/port_clocks.tcl > $(@D)/session.log 2>&1

port-clocks:
	$(CHECKS_MAKE) -j$(CHECK_THREADS) $(CLOCK_SESSIONS)
	@echo "slice: $(FLAT_SLICE_RUN); top: $(FLAT_TOP_SOURCE); functional mode" > $(FLAT_OUT)/port_clocks.txt
	@tclsh scripts/check_table.tcl "level	corner	clock	registers	mean ps	worst ps	limit ps	verdict	worst register" \
	  $(FLAT_OUT)/port_clocks.txt $(CLOCK_SESSIONS)

SUMMARY_SESSIONS := $(foreach level,$(SUMMARY_LEVELS),$(FLAT_OUT)/layout/$(level)/rows.tsv)
SUMMARY_DEF_slice = $(FLAT_SLICE_DEF)
SUMMARY_DEF_top = $(FLAT_TOP_LAYOUT)
SUMMARY_LEFS_top = $(FLAT_SLICE_VIEWS)/ack_slice.lef
$(FLAT_OUT)/layout/%/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-SUMMARY_LEVEL=$* SUMMARY_DEF=$(SUMMARY_DEF_$*) SUMMARY_LEFS="$(SUMMARY_LEFS_$*)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  SUMMARY_OUT=$(@D) $(OPENROAD) scripts/level_summary.tcl > $(@D)/session.log 2>&1

level-summary:
	$(CHECKS_MAKE) -j$(CHECK_THREADS) $(SUMMARY_SESSIONS)
	@echo "slice: $(FLAT_SLICE_DEF); top: $(FLAT_TOP_LAYOUT)" > $(FLAT_OUT)/level_summary.txt
	@tclsh scripts/check_table.tcl "level	item	value	limit	verdict	detail" $(FLAT_OUT)/level_summary.txt $(SUMMARY_SESSIONS)

# Each SRAM clock pin's driver, slew and arrival, the skew between a macro's
# two pins, and the worst paths launched and captured by the SRAMs and into
# their gates' enables, at each level and corner in the functional mode.
SRAM_CLOCK_LEVELS ?= slice top
SRAM_CLOCK_SDC_slice ?= constraints/ack_slice.sdc
SRAM_CLOCK_SDC_top ?= constraints/ack_engine.sdc
SRAM_CLOCK_SESSIONS := $(foreach level,$(SRAM_CLOCK_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/sram_clocks/$(level)_$(corner)/rows.tsv))
$(FLAT_OUT)/sram_clocks/%/rows.tsv: FORCE $(FLAT_SEQ_LIBS) $(FLAT_TOP_NETLIST)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-$(TIMING_ENV) TIMING_LEVEL=$(stem_name) TIMING_SDC=$(SRAM_CLOCK_SDC_$(stem_name)) \
	  $(STA) scripts/sram_clocks.tcl > $(@D)/session.log 2>&1

sram-clocks:
	$(CHECKS_MAKE) -j$(CHECK_THREADS) $(SRAM_CLOCK_SESSIONS)
	@echo "slice: $(FLAT_SLICE_RUN); top: $(FLAT_TOP_SOURCE); functional mode" > $(FLAT_OUT)/sram_clocks.txt
	@tclsh scripts/check_table.tcl "level	corner	item	ps	verdict	detail" $(FLAT_OUT)/sram_clocks.txt $(SRAM_CLOCK_SESSIONS)

# Each SRAM clock pin's toggle rate in the power run, as a share of the clock's,
# against the duty of the enable at its pin in the same simulation. The
# shared state gate is held to the sum of its two enables.
SRAM_TOGGLE_SHARED := u_state_hi
SRAM_TOGGLE_SESSIONS := $(FLAT_OUT)/sram_toggles/slice.tsv $(FLAT_OUT)/sram_toggles/top.tsv
$(FLAT_OUT)/sram_toggles/%.tsv: FORCE
	@mkdir -p $(@D)
	-python3 scripts/sram_toggles.py $* $(if $(filter slice,$*),$(FLAT_SLICE_RUN),$(FLAT_TOP_RUN))/activity/activity.tcl \
	  clk_core $(SRAM_TOGGLE_SHARED) > $@

sram-toggles:
	$(CHECKS_MAKE) $(SRAM_TOGGLE_SESSIONS)
	@echo "slice: $(FLAT_SLICE_RUN); top: $(FLAT_TOP_RUN); workload window" > $(FLAT_OUT)/sram_toggles.txt
	@tclsh scripts/check_table.tcl "level	pin	clock share	enable duty	difference	verdict	detail" \
	  $(FLAT_OUT)/sram_toggles.txt $(SRAM_TOGGLE_SESSIONS)

# what each exception of each mode covers on the top's routed netlist, and
# every endpoint between the clocks with its class. coverage does not depend
# on the corner, so the slow one serves.
EXCEPTION_SESSIONS := $(foreach mode,$(EXCEPTION_MODES),$(FLAT_OUT)/exceptions/$(mode)/rows.tsv)
$(FLAT_OUT)/exceptions/%/rows.tsv: FORCE $(FLAT_SEQ_LIBS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-TIMING_SEQ_DIR=$(FLAT_BUILD)/lib SLICE_VIEWS=$(FLAT_SLICE_VIEWS) TOP_NETLIST=$(EXCEPTION_NETLIST) \
	  TOP_SPEF=$(EXCEPTION_SPEF) TIMING_LEVEL=top TIMING_CORNER=SS TIMING_MODE=$* TIMING_SDC=$(EXCEPTION_SDC_$*) \
	  TIMING_OUT=$(@D) $(STA) scripts/exception_coverage.tcl > $(@D)/session.log 2>&1

exception-coverage:
	$(CHECKS_MAKE) -j$(CHECK_THREADS) $(EXCEPTION_SESSIONS)
	@echo "top: $(EXCEPTION_NETLIST)" > $(FLAT_OUT)/exceptions.txt
	@tclsh scripts/check_table.tcl "mode	exception	endpoints	verdict	detail" $(FLAT_OUT)/exceptions.txt $(EXCEPTION_SESSIONS)

# bad inputs for the checks
$(FLAT_BUILD)/cases/slice_detour.v: tests/cases/port_clock_detour.tcl $(FLAT_SLICE_NETLIST) $(FLAT_SEQ_LIBS)
	mkdir -p $(@D)
	TIMING_SEQ_DIR=$(FLAT_BUILD)/lib SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(call flat_slice_spef,SS) \
	  TIMING_LEVEL=slice TIMING_CORNER=SS CASE_NETLIST=$@ \
	  $(STA) tests/cases/port_clock_detour.tcl > $(@D)/slice_detour.log 2>&1 || { tail -5 $(@D)/slice_detour.log; exit 1; }

$(FLAT_BUILD)/cases/slvt_swap.def: tests/cases/slvt_swap.tcl $(FLAT_SLICE_DEF)
	mkdir -p $(@D)
	CASE_DEF=$(FLAT_SLICE_DEF) CASE_OUT=$@ $(OPENROAD) tests/cases/slvt_swap.tcl > $(@D)/slvt_swap.log 2>&1 \
	  || { tail -5 $(@D)/slvt_swap.log; exit 1; }

# bad inputs for the exception check: the crossings bounded clock-wide again,
# an exception on a path that does not exist, and an hclk register fed
# straight from a clk_core one
$(FLAT_BUILD)/cases/clock_wide.sdc: constraints/ack_engine_flow.sdc
	mkdir -p $(@D)
	printf '%s\n' "source $(abspath $<)" "# crossings bounded clock-wide" \
	  "set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] 2000" \
	  "set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]" > $@

$(FLAT_BUILD)/cases/unmatched.sdc: constraints/ack_engine.sdc
	mkdir -p $(@D)
	printf '%s\n' "source $(abspath $<)" "# map flip word into the request synchronizer" \
	  "set_max_delay -ignore_clock_latency -from [get_cells {u_register_block.map_flip[0]*}] -to [get_pins {u_command.u_bus_sync.first_stage[0]*/D}] 1111" > $@

# the routed netlist is read as it stands: as a prerequisite it would
# rebuild the layout whenever the constraints change
$(FLAT_BUILD)/cases/stray_crossing.v: FORCE
	mkdir -p $(@D)
	awk '/\\u_command\.stale\$$/ { found = 1 } found && match($$0, /\.QN\([^)]*\)/) { print substr($$0, RSTART + 4, RLENGTH - 5); exit }' \
	  $(EXCEPTION_NETLIST) > $@.net
	test -s $@.net
	awk -v net=$$(cat $@.net) '/\\u_register_block\.map_flip\[0\]\$$/ { edit = 1 } edit && sub(/\.D\([^)]*\)/, ".D(" net ")") { edit = 0 } { print }' \
	  $(EXCEPTION_NETLIST) > $@
	! cmp -s $(EXCEPTION_NETLIST) $@

# Each case must fail its check on the row that its pattern names.
SELFTEST := $(FLAT_BUILD)/selftest
define expect_failure
@if $(CHECKS_MAKE) $(2) FLAT_OUT=$(SELFTEST)/$(1) > $(SELFTEST)/$(1).log 2>&1; then \
  echo "FAIL $(1): the check passed"; exit 1; \
elif grep -E '$(3)' $(SELFTEST)/$(1).log; then \
  echo "pass $(1): rejected"; \
else \
  echo "FAIL $(1): rejected for another reason, see $(SELFTEST)/$(1).log"; exit 1; \
fi
endef

CASE_full_rate = sram-toggles SRAM_TOGGLE_SESSIONS=$(SELFTEST)/full_rate/sram_toggles/slice.tsv FLAT_SLICE_RUN=$(SELFTEST)/full_rate
CASE_short_period = flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_SDC_func=tests/cases/flat_short_period.sdc
CASE_clock_detour = port-clocks PORT_CLOCK_LEVELS=slice FLAT_CORNERS=SS FLAT_SLICE_NETLIST=$(FLAT_BUILD)/cases/slice_detour.v
CASE_slvt_swap = level-summary SUMMARY_LEVELS=slice FLAT_SLICE_DEF=$(FLAT_BUILD)/cases/slvt_swap.def
CASE_clock_wide = exception-coverage EXCEPTION_MODES=flow EXCEPTION_SDC_flow=$(FLAT_BUILD)/cases/clock_wide.sdc
CASE_unmatched = exception-coverage EXCEPTION_MODES=func EXCEPTION_SDC_func=$(FLAT_BUILD)/cases/unmatched.sdc
CASE_stray_crossing = exception-coverage EXCEPTION_MODES=func EXCEPTION_NETLIST=$(FLAT_BUILD)/cases/stray_crossing.v

exception-selftest: $(FLAT_BUILD)/cases/clock_wide.sdc $(FLAT_BUILD)/cases/unmatched.sdc $(FLAT_BUILD)/cases/stray_crossing.v
	@mkdir -p $(SELFTEST)
	$(call expect_failure,clock_wide,$(CASE_clock_wide),^flow +clk_core to hclk +- +FAIL +u_register_block\..*/SE: under a bound from a whole clock)
	$(call expect_failure,unmatched,$(CASE_unmatched),^func +unmatched\.sdc:[0-9]+ +0 +FAIL .*matches no endpoint)
	$(call expect_failure,stray_crossing,$(CASE_stray_crossing),^func +clk_core to hclk +- +FAIL +u_register_block\.map_flip\[0\].*captured by a register that is not listed)

checks-selftest: exception-selftest $(FLAT_BUILD)/cases/slice_detour.v $(FLAT_BUILD)/cases/slvt_swap.def
	@mkdir -p $(SELFTEST)
	@mkdir -p $(SELFTEST)/full_rate/activity
	@cp tests/cases/sram_toggles_full_rate.tcl $(SELFTEST)/full_rate/activity/activity.tcl
	$(call expect_failure,full_rate,$(CASE_full_rate),^slice +u_ring0\.u_macro\.rclk +1\.000 +0\.300 .* FAIL)
	$(call expect_failure,short_period,$(CASE_short_period),^setup +func +SS +-[0-9.]+ +FAIL)
	$(call expect_failure,clock_detour,$(CASE_clock_detour),^slice +SS +clk_core .* FAIL)
	$(call expect_failure,slvt_swap,$(CASE_slvt_swap),^slice +slvt_share +[0-9.]+% +28% +FAIL)

endif
