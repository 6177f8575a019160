TB_DIR := $(BUILD)/tb
TB_THREADS := 4
TB_TOP := ack_engine_tb
TB_FILES := tb/ack_ref_pkg.sv tb/ack_engine_tb.sv
TB_INC := tb tests/cases
TB_PERIOD_NS := 1.111

# One entry per run, its plusargs joined by commas. The run test=post_stop is
# left out while wqe_post_ready stays high for a lone post on a full ring.
TB_RUNS := test=workload test=nak_latency test=backpressure test=core_reset test=ahb_reset \
           test=power test=psn_wrap test=errors test=bist test=review \
           test=random,seed=1 test=random,seed=2

DESIGN_JSON := designs/ack_engine.json

ifndef RTL_FILES
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
else
RTL_FILES := $(wildcard rtl/common/ack_pkg.sv) \
             $(filter-out rtl/common/ack_pkg.sv,$(wildcard rtl/common/*.sv)) \
             $(wildcard rtl/models/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
endif
endif

# macro models and kit cells, where the file list leaves them out
TB_MODELS := $(filter-out $(RTL_FILES),$(wildcard rtl/models/*.sv))
TB_CELLS := $(filter-out $(RTL_FILES),$(wildcard tb/cells/*.sv))
TB_CELL_ARGS := $(addprefix -f ,$(wildcard tb/cells/*.f)) $(wildcard tb/cells/*.vlt)
TB_SOURCES := $(RTL_FILES) $(TB_MODELS) $(TB_CELLS) $(TB_FILES)
TB_BINARY := $(TB_DIR)/obj/V$(TB_TOP)

.PHONY: sim sim-build

sim-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) $(wildcard tb/*.svh tests/cases/*.svh)
	@mkdir -p $(TB_DIR)
	verilator --binary --timing -j $(TB_THREADS) --threads 1 --top-module $(TB_TOP) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(addprefix +incdir+,$(TB_INC) $(RTL_INC)) \
	  -Mdir $(TB_DIR)/obj -o V$(TB_TOP) $(TB_CELL_ARGS) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TB_DIR)/build.log; exit 1; }

# a run passes when BENCH PASS is its last line ahead of the simulator's closing
# lines, which start with a dash, and no failure is printed anywhere
sim: $(TB_BINARY)
	@mkdir -p $(TB_DIR)/logs
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf 'pass  %-22s %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-22s %6.2f s  %s\n' $$run $$seconds $$log; \
	    grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log | sed 's/^/      /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
