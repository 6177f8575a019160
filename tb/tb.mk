TB_DIR := $(BUILD)/tb
TB_THREADS := 4
TB_TOP := ack_engine_tb
TB_FILES := tb/ack_ref_pkg.sv tb/ack_engine_tb.sv
TB_INC := tb tests/cases
TB_PERIOD_NS := 1.111

# One entry per run, its plusargs joined by commas. The same list, in the same
# order, is the bench's plusargs list in designs/ack_engine.json and
# designs/ack_slice.json, which sign-off allows twelve runs. Directed cases run
# inside the run whose purpose they share: test=review holds the design-review
# cases with the lone post on a full ring (post_stop, R12), the init held in
# its slice against later posts (init_post_race, P4) and against a descriptor
# (init_meets_descriptor), and the post register's spare entry
# (post_spare_entry), and the init's acceptance edge against the posts of its
# connection: a stale READ (f2_stale_read, F2), posts on both sides of the
# edge (init_edge_divide, H5), stale posts in every place and move
# (init_stale_places, H1), other connections kept (init_neighbours, P4) and
# the counters of discarded posts (discard_counts, H4 and h3, last because it
# sleeps); test=errors holds the three-bit map errors (ecc_triple_error);
# test=ahb_reset holds hresetn in mid-command (ahb_reset_mid_command) and
# across INIT_CMD (init_hreset, h1). Each of these also runs alone as
# test=NAME, outside the twelve. In test=bist, mem_fault0 appears in the last
# elements of the slices' first pass, which must miss it. The run's name is
# also its log's file name, which allows 251 characters, so it replaces the
# ring fault that all slices gained in a second phase.
TB_RUNS := test=workload \
           test=nak_latency \
           test=backpressure \
           test=core_reset \
           test=ahb_reset \
           test=power \
           test=psn_wrap \
           test=errors \
           test=bist,mem_fault_from_ns=85000,mem_fault0=u_slice0.u_ring3:couple:1:0:0:write:1,mem_fault0_from_ns=7600,mem_fault0_late=1,mem_fault1=u_slice1.u_state_lo:stuck:63:0:1,mem_fault2=u_qpn_map:couple:2047:1024:38:fall:0 \
           test=review \
           test=random,seed=1 \
           test=random,seed=2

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
