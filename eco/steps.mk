ifndef ECO_STEPS_MK
ECO_STEPS_MK := 1

# ECO layouts, netlists and sign-off runs
ECO_SLICE_BUILD ?= $(BUILD)/slice_eco
ECO_TOP_BUILD ?= $(BUILD)/top_eco
ECO_SLICE_SYNTH ?= $(BUILD)/ack_slice_eco/synth
ECO_TOP_SYNTH ?= $(BUILD)/ack_engine_eco/synth
ECO_SLICE_RUN ?= $(SIGNOFF_OUT)/ack_slice_eco
ECO_TOP_RUN ?= $(SIGNOFF_OUT)/ack_engine_eco
ECO_STEPS_OUT ?= $(SIGNOFF_OUT)/eco

# patched RTL of each level, and the patched bench with the ECO's cases
ECO_SLICE_SOURCES ?= $(call synth_json_files,designs/ack_slice_eco.json)
ECO_SLICE_INCLUDES ?= $(call synth_json_includes,designs/ack_slice_eco.json)
ECO_TOP_SOURCES ?= $(call synth_json_files,designs/ack_engine_eco.json)
ECO_TOP_INCLUDES ?= $(call synth_json_includes,designs/ack_engine_eco.json)
ECO_TB_HEADERS = $(foreach folder,$(ECO_TB_INC),$(wildcard $(folder)/*.svh))

# scan held off at the ECO's top
ECO_TOP_CONSTANTS ?= scan_en: 0, test_mode: 0

# values of every step
# The layout flow's rules are left out (FLOW_MK), so that none of them can take
# the ECO's folders for its own, and its checks of the placed and clock tree
# stages are replaced below.
ECO_VERIF = $(ECO_STEPS_OUT)/verif
ECO_STEP_VARS = ECO_STEP=1 FLOW_MK=1 \
  RTL_FILES="$(ECO_RTL_FILES)" TB_FILES="$(ECO_TB_FILES)" TB_INC="$(ECO_TB_INC)" TB_RUNS="$(ECO_TB_RUNS)" \
  TB_HEADERS="$(ECO_TB_HEADERS)" TB_DIR=$(ECO_STEPS_OUT)/tb \
  UPF_BUILD=$(ECO_STEPS_OUT)/upf UPF_TOP_RTL=$(ECO_SRC)/rtl/top/ack_engine.sv \
  VERIF=$(ECO_VERIF) VERIF_SLICE_DEF=$(ECO_SLICE_BUILD)/6_final.def VERIF_TOP_DEF=$(ECO_TOP_BUILD)/6_final.def \
  VERIF_SLICE_LEF=$(ECO_SLICE_BUILD)/ack_slice.lef \
  EQ_SLICE_SYNTH=$(ECO_SLICE_SYNTH) EQ_SLICE_SOURCES="$(ECO_SLICE_SOURCES)" \
  EQ_SLICE_INCLUDES="$(ECO_SLICE_INCLUDES)" EQ_TOP_SYNTH=$(ECO_TOP_SYNTH) \
  EQ_TOP_SOURCES="$(ECO_TOP_SOURCES)" EQ_TOP_INCLUDES="$(ECO_TOP_INCLUDES)" \
  EQ_TOP_NETLIST=$(ECO_VERIF)/ack_engine/layout.v EQ_TOP_CONSTANTS="$(ECO_TOP_CONSTANTS)" \
  XCHECK_SLICE_NETLIST=$(ECO_VERIF)/ack_slice/layout.v XCHECK_TOP_NETLIST=$(ECO_VERIF)/ack_engine/layout.v \
  ISOLATION_TOP_NETLIST=$(ECO_VERIF)/ack_engine/layout.v ISOLATION_SLICE_SOURCES="$(ECO_SLICE_SOURCES)" \
  FLAT_SLICE_RUN=$(ECO_SLICE_RUN) FLAT_TOP_RUN=$(ECO_TOP_RUN) FLAT_BUILD=$(ECO_STEPS_OUT)/flat \
  FLAT_SLICE_VIEWS=$(ECO_SLICE_BUILD) FLAT_TOP_DEF=$(ECO_TOP_BUILD)/6_final.def \
  EXCEPTION_NETLIST=$(ECO_TOP_BUILD)/6_final.v EXCEPTION_SPEF=$(ECO_TOP_BUILD)/6_final.spef \
  POWER_SLICE_RUN=$(ECO_SLICE_RUN) POWER_TOP_RUN=$(ECO_TOP_RUN) POWER_BUILD=$(ECO_STEPS_OUT)/power \
  MODEL_BUILD=$(ECO_STEPS_OUT)/model FORMAL_DIR=$(abspath $(ECO_STEPS_OUT))/formal BIST_WRITE_TREE=$(ECO_SRC)/ \
  SURVIVOR_DIR=$(abspath $(ECO_STEPS_OUT))/survivors COLLISION_DIR=$(ECO_STEPS_OUT)/collision \
  BIST_FAULTS=$(ECO_STEPS_OUT)/bist_faults BIST_SLICE_DEF=$(ECO_SLICE_BUILD)/6_final.def \
  BIST_TOP_DEF=$(ECO_TOP_BUILD)/6_final.def BIST_SLICE_LEF=$(ECO_SLICE_BUILD)/ack_slice.lef \
  HANDOFF=$(ECO_STEPS_OUT)/handoff READBACK=$(ECO_STEPS_OUT)/readback

# The power intent rules read each level's layout folder, and the hand-off
# rules its layout, sign-off run and synthesis as well.
ECO_LAYOUT_VARS = SLICE_BUILD=$(ECO_SLICE_BUILD) TOP_BUILD=$(ECO_TOP_BUILD)
ECO_HANDOFF_VARS = $(ECO_LAYOUT_VARS) HANDOFF_FROM=eco \
  HANDOFF_SLICE_LAYOUT=$(ECO_SLICE_BUILD) HANDOFF_TOP_LAYOUT=$(ECO_TOP_BUILD) \
  HANDOFF_SLICE_SIGNOFF=$(ECO_SLICE_RUN) HANDOFF_TOP_SIGNOFF=$(ECO_TOP_RUN) \
  HANDOFF_SLICE_SYNTH=$(ECO_SLICE_SYNTH) HANDOFF_TOP_SYNTH=$(ECO_TOP_SYNTH)
ECO_STEP_VARS_upf-check-final = $(ECO_LAYOUT_VARS)
ECO_STEP_VARS_handoff = $(ECO_HANDOFF_VARS)
ECO_STEP_VARS_handoff-readback = $(ECO_HANDOFF_VARS)
ECO_STEP_VARS_handoff-readback-selftest = $(ECO_HANDOFF_VARS)

# a project step on the ECO: make eco-step-TARGET
eco-step-%: eco-sources
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_STEP_VARS) $(ECO_STEP_VARS_$*) $*

ifdef ECO_STEP

# The flow's floorplan and SRAM clock checks read its placement and clock tree
# stages, which the ECO has no copy of: in a step they read the final layouts.
.PHONY: check-floorplan-slice check-floorplan-top test-check-floorplan-top test-check-sram-clocks
check-floorplan-slice: $(ECO_SLICE_BUILD)/6_final.def $(ECO_SLICE_BUILD)/eco_added.tsv
	CHECK_DEF=$< CHECK_ADDED_CELLS=$(word 2,$^) CHECK_SETTINGS=flow/slice/settings.tcl \
	  CHECK_LIMITS=signoff/ack_slice_eco.limits.toml openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: $(ECO_TOP_BUILD)/6_final.def $(ECO_SLICE_BUILD)/ack_slice.lef
	CHECK_DEF=$< CHECK_SLICE_LEF=$(word 2,$^) CHECK_BUMPS=flow/top/bumps.csv CHECK_SETTINGS=flow/top/settings.tcl \
	  CHECK_LIMITS=signoff/ack_engine_eco.limits.toml openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl

test-check-floorplan-top: $(ECO_TOP_BUILD)/6_final.def $(ECO_SLICE_BUILD)/ack_slice.lef
	tests/test_check_floorplan_top.sh $^ $(ECO_STEPS_OUT)/floorplan_top_faults

test-check-sram-clocks: $(ECO_SLICE_BUILD)/6_final.def
	CASE_DEF=$< CASE_MACRO=u_ring0.u_macro openroad -no_init -no_splash -exit tests/cases/sram_clock_bypass.tcl

# The walker, BIST write and survivor proofs read only RTL that the patch
# leaves alone. They run on release 1.1's files once each of them is seen to
# equal its patched copy, and the BIST write mutant's slice and every bench
# come from the patched tree.
ECO_UNTOUCHED = $(sort $(WALKER_PROOF_RTL) $(BIST_WRITE_PROOF_RTL) $(SURVIVOR_PROOF_RTL))
ECO_COPIED_SCRIPTS := tests/formal/bist_write_full.py

.PHONY: eco-untouched
walker-proof bist-write-proof survivor-proofs: eco-untouched
eco-untouched:
	@for file in $(ECO_UNTOUCHED) $(ECO_COPIED_SCRIPTS); do \
	  cmp $$file $(ECO_SRC)/$$file || { echo "$$file differs from its copy in $(ECO_SRC)"; exit 1; }; \
	done
	@echo "$(words $(ECO_UNTOUCHED)) RTL files of the proofs are equal to their patched copies"

endif

endif
