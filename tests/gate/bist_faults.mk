ifndef BIST_FAULTS_MK
BIST_FAULTS_MK := 1

BIST_FAULTS ?= $(BUILD)/bist_faults
BIST_SLICE_DEF ?= $(BUILD)/slice/6_final.def
BIST_TOP_DEF ?= $(BUILD)/top/6_final.def
BIST_SLICE_LEF ?= $(BUILD)/slice/ack_slice.lef
BIST_RUN = RUN_ARGS="+period_ns=$(TB_PERIOD_NS) $(1)" tests/gate/bist_faults.sh

# name, failed units expected (slice 3 down to the top), fault for +mem_fault0;
# each kind in every unit, and every kind of macro once
BIST_FAULT_CASES := \
  top-stuck/00001/u_qpn_map.u_macro:stuck:2047:38:0 \
  top-couple/00001/u_cqe_stage_hi.u_macro:couple:127:0:63:fall:0 \
  top-stage-lo/00001/u_cqe_stage_lo.u_macro:stuck:64:31:1 \
  slice0-stuck/00010/u_slice0.u_state_lo.u_macro:stuck:63:63:1 \
  slice0-couple/00010/u_slice0.u_ring3.u_macro:couple:127:1:63:rise:1 \
  slice1-stuck/00100/u_slice1.u_ring0.u_macro:stuck:0:0:0 \
  slice1-couple/00100/u_slice1.u_state_hi.u_macro:couple:10:50:31:write:flip \
  slice2-stuck/01000/u_slice2.u_ring1.u_macro:stuck:64:32:1 \
  slice2-couple/01000/u_slice2.u_ring2.u_macro:couple:90:20:7:write:1 \
  slice3-stuck/10000/u_slice3.u_state_hi.u_macro:stuck:31:16:0 \
  slice3-couple/10000/u_slice3.u_state_lo.u_macro:couple:5:40:48:fall:0

# a fault left out, and a fault put in another slice than expected
BIST_FAULT_BAD_CASES := \
  no-fault/00100/none \
  other-slice/00100/u_slice2.u_ring0.u_macro:stuck:0:0:0

.PHONY: bist-faults bist-faults-gate bist-faults-selftest

bist-faults: $(TB_BINARY)
	$(call BIST_RUN) $(TB_BINARY) $(BIST_FAULTS)/rtl pass $(BIST_FAULT_CASES)

bist-faults-selftest: $(TB_BINARY)
	$(call BIST_RUN) $(TB_BINARY) $(BIST_FAULTS)/selftest fail $(BIST_FAULT_BAD_CASES)

# the final netlists of both levels, with the bench and the macro models
$(eval $(call layout_netlist,$(BIST_FAULTS)/gate/ack_slice.v,$(BIST_SLICE_DEF)))
$(eval $(call layout_netlist,$(BIST_FAULTS)/gate/ack_engine.v,$(BIST_TOP_DEF),$(abspath $(BIST_SLICE_LEF))))

BIST_GATE_BINARY := $(BIST_FAULTS)/gate/obj/V$(TB_TOP)
BIST_GATE_SOURCES := tests/gate/flop_models.sv $(SIM_MACROS) $(BIST_FAULTS)/gate/ack_slice.v \
  $(BIST_FAULTS)/gate/ack_engine.v $(TB_FILES)

TB_HEADERS ?= $(wildcard tb/*.svh tests/cases/*.svh)
$(BIST_GATE_BINARY): $(SIM_CELLS) $(BIST_GATE_SOURCES) $(TB_HEADERS)
	verilator --binary --timing -j $(TB_THREADS) --threads 1 --top-module $(TB_TOP) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  $(addprefix +incdir+,$(TB_INC)) -Mdir $(@D) -o $(@F) -f $(SIM_CELLS) $(wildcard tb/cells/*.vlt) \
	  $(BIST_GATE_SOURCES) > $(BIST_FAULTS)/gate/build.log 2>&1 \
	  || { tail -n 40 $(BIST_FAULTS)/gate/build.log; exit 1; }

# every flop and memory word starts at random
bist-faults-gate: $(BIST_GATE_BINARY)
	$(call BIST_RUN,+verilator+rand+reset+2 +verilator+seed+7) $(BIST_GATE_BINARY) $(BIST_FAULTS)/gate/logs pass \
	  $(BIST_FAULT_CASES)

endif
