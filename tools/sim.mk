ifndef SIM_MK
SIM_MK := 1

include tools/equivalence.mk

VERIF ?= $(BUILD)/verif
SIM_THREADS ?= 4
SIM_RUN = THREADS=$(SIM_THREADS) tools/poppy_run.sh

# netlists under test; the layouts' final netlists take their place later
XCHECK_SLICE_NETLIST ?= $(SLICE_SYNTH)/synth.v
XCHECK_TOP_NETLIST ?= $(TOP_SYNTH)/synth.v
ISOLATION_TOP_NETLIST ?= $(TOP_SYNTH)/synth.v
SCAN_SLICE_NETLIST ?= $(VERIF_SLICE_LAYOUT)
VERIF_TOP_DEF ?= $(BUILD)/top/3_place.def
VERIF_SLICE_LEF ?= $(BUILD)/slice/ack_slice.lef
SCAN_TOP_NETLIST ?= $(VERIF)/ack_engine/layout.v

$(eval $(call layout_netlist,$(VERIF)/ack_engine/layout.v,$(VERIF_TOP_DEF),$(abspath $(VERIF_SLICE_LEF))))

# kit cell models in every threshold-voltage flavour, and the memory models
SIM_CELLS := $(VERIF)/cells/cells.f
SIM_MACROS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_2048x39.sv

$(SIM_CELLS): tb/cells/asap7_cells.f tests/gate/cell_models.py
	python3 tests/gate/cell_models.py tb/cells/asap7_cells.f $(dir $@)

NETLIST_EDIT := python3 tests/gate/netlist_edit.py
EDIT_SCRIPTS := tests/gate/netlist_edit.py tests/gate/netlist.py tests/gate/scan_chains.py

.PHONY: xcheck-slice xcheck-top isolation-sim scan-sim-slice scan-sim-top
.PHONY: xcheck-selftest isolation-selftest scan-sim-selftest sim-selftest

# four-state reset check
XCHECK_SLICE_FILES = -f $(SIM_CELLS) $(SIM_MACROS) $(1) tests/gate/xcheck_slice_tb.sv
XCHECK_TOP_FILES = -f $(SIM_CELLS) $(SIM_MACROS) $(XCHECK_SLICE_NETLIST) $(1) \
  tests/gate/switched_supply_pkg.sv tests/gate/regulator_model.sv tests/gate/xcheck_top_tb.sv

xcheck-slice: $(SIM_CELLS) $(XCHECK_SLICE_NETLIST)
	$(SIM_RUN) $(VERIF)/xcheck/ack_slice pass xcheck_slice_tb $(call XCHECK_SLICE_FILES,$(XCHECK_SLICE_NETLIST))

xcheck-top: $(SIM_CELLS) $(XCHECK_SLICE_NETLIST) $(XCHECK_TOP_NETLIST)
	$(SIM_RUN) $(VERIF)/xcheck/ack_engine pass xcheck_top_tb $(call XCHECK_TOP_FILES,$(XCHECK_TOP_NETLIST))

# The ready flops hold their unknown start value through reset. At the top the
# synchronized core reset is the QN of its second stage, so active high.
$(VERIF)/faults/ack_slice_reset.v: $(XCHECK_SLICE_NETLIST) $(EDIT_SCRIPTS)
	mkdir -p $(dir $@)
	$(NETLIST_EDIT) --top ack_slice $< $@ drop-reset --output desc_ready --reset rst_n --active low

$(VERIF)/faults/ack_engine_reset.v: $(XCHECK_TOP_NETLIST) $(EDIT_SCRIPTS)
	mkdir -p $(dir $@)
	$(NETLIST_EDIT) --top ack_engine $< $@ drop-reset --flop 'u_ingress.u_skid.ready_q*' \
	  --reset 'u_core_reset.second_stage*/QN' --active high

xcheck-selftest: $(SIM_CELLS) $(XCHECK_SLICE_NETLIST) $(VERIF)/faults/ack_slice_reset.v $(VERIF)/faults/ack_engine_reset.v
	$(SIM_RUN) $(VERIF)/xcheck/ack_slice_fault fail xcheck_slice_tb \
	  $(call XCHECK_SLICE_FILES,$(VERIF)/faults/ack_slice_reset.v)
	$(SIM_RUN) $(VERIF)/xcheck/ack_engine_fault fail xcheck_top_tb \
	  $(call XCHECK_TOP_FILES,$(VERIF)/faults/ack_engine_reset.v)

# isolation of the switched slices
# The slices of the top netlist become power models around the slice RTL.
ISOLATION_SLICE_SOURCES ?= $(SLICE_SOURCES)
ISOLATION_FILES = -f $(SIM_CELLS) $(SIM_MACROS) $(ISOLATION_SLICE_SOURCES) tests/gate/switched_supply_pkg.sv \
  tests/gate/regulator_model.sv tests/gate/switched_slice.sv $(1)/ack_engine.v +incdir+$(1) \
  tests/gate/isolation_tb.sv

$(VERIF)/isolation/ack_engine.v: $(ISOLATION_TOP_NETLIST) $(EDIT_SCRIPTS)
	mkdir -p $(dir $@)
	$(NETLIST_EDIT) --top ack_engine $< $@ rename-master ack_slice switched_slice

$(VERIF)/isolation_fault/ack_engine.v: $(VERIF)/isolation/ack_engine.v $(EDIT_SCRIPTS)
	mkdir -p $(dir $@)
	$(NETLIST_EDIT) --top ack_engine $< $@ open-clamp --instance 'u_clamp0.gen_bit[[]2[]].u_and' --pin B

$(VERIF)/%/flop_probes.svh: $(VERIF)/%/ack_engine.v tests/gate/flop_probes.py
	python3 tests/gate/flop_probes.py --top ack_engine $< $@

isolation-sim: $(SIM_CELLS) $(VERIF)/isolation/ack_engine.v $(VERIF)/isolation/flop_probes.svh
	$(SIM_RUN) $(VERIF)/isolation pass isolation_tb $(call ISOLATION_FILES,$(VERIF)/isolation)

isolation-selftest: $(SIM_CELLS) $(VERIF)/isolation_fault/ack_engine.v $(VERIF)/isolation_fault/flop_probes.svh
	$(SIM_RUN) $(VERIF)/isolation_fault fail isolation_tb $(call ISOLATION_FILES,$(VERIF)/isolation_fault)

# scan shift through every chain, with lengths traced from the netlist
SCAN_TRACE = mkdir -p $(1) && python3 tests/gate/scan_chains.py --top $(2) --json $(1)/chains.json \
  --include $(1)/scan_chains.svh
SCAN_SLICE_FILES = -f $(SIM_CELLS) $(SIM_MACROS) $(2) +incdir+$(1) tests/gate/scan_shift_checker.sv \
  tests/gate/scan_shift_slice_tb.sv

scan-sim-slice: $(SIM_CELLS) $(SCAN_SLICE_NETLIST) $(EDIT_SCRIPTS)
	$(call SCAN_TRACE,$(VERIF)/scan/ack_slice,ack_slice) $(SCAN_SLICE_NETLIST)
	$(SIM_RUN) $(VERIF)/scan/ack_slice pass scan_shift_slice_tb \
	  $(call SCAN_SLICE_FILES,$(VERIF)/scan/ack_slice,$(SCAN_SLICE_NETLIST))

scan-sim-top: $(SIM_CELLS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(EDIT_SCRIPTS)
	$(call SCAN_TRACE,$(VERIF)/scan/ack_engine,ack_engine) $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(SIM_RUN) $(VERIF)/scan/ack_engine pass scan_shift_top_tb -f $(SIM_CELLS) $(SIM_MACROS) \
	  $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) +incdir+$(VERIF)/scan/ack_engine \
	  tests/gate/scan_shift_checker.sv tests/gate/scan_shift_top_tb.sv

# One link of chain 2 left open: the trace must find the break, and the shift,
# with the lengths of the intact netlist, must lose the pattern.
$(VERIF)/faults/ack_slice_cut.v: $(SCAN_SLICE_NETLIST) $(EDIT_SCRIPTS)
	mkdir -p $(dir $@)
	$(NETLIST_EDIT) --top ack_slice $< $@ cut-chain --chain 2

scan-sim-selftest: $(SIM_CELLS) $(SCAN_SLICE_NETLIST) $(VERIF)/faults/ack_slice_cut.v
	$(call SCAN_TRACE,$(VERIF)/scan/ack_slice_fault,ack_slice) $(SCAN_SLICE_NETLIST)
	! python3 tests/gate/scan_chains.py --top ack_slice $(VERIF)/faults/ack_slice_cut.v
	$(SIM_RUN) $(VERIF)/scan/ack_slice_fault fail scan_shift_slice_tb \
	  $(call SCAN_SLICE_FILES,$(VERIF)/scan/ack_slice_fault,$(VERIF)/faults/ack_slice_cut.v)

sim-selftest: xcheck-selftest isolation-selftest scan-sim-selftest

endif
