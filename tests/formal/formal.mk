ifndef FORMAL_MK
FORMAL_MK := 1

BUILD ?= build

ifndef TB_SOURCES
include tb/tb.mk
endif
TB_HEADERS ?= $(wildcard tb/*.svh tests/cases/*.svh)

# RTL files named in a proof's [files]
sby_rtl ?= $(shell sed -n '/^\[files\]/,/^\[/{/^rtl\//p}' $(1))

FORMAL_DIR := $(abspath $(BUILD))/formal
WALKER_DIR := $(FORMAL_DIR)/walker
WALKER_MUTANT_DIR := $(WALKER_DIR)/mutants
WALKER_MUTANT_NAMES := select_bit0 select_bit1 first_at_psn_high first_at_psn_low
WALKER_MUTANT_FILES := $(addprefix $(WALKER_MUTANT_DIR)/,$(addsuffix .sv,$(WALKER_MUTANT_NAMES)))

# task of walker_proof.sby and the outcome it must have. The two sign-off
# survivors are select_bit0 and first_at_psn_high; select_bit1 and
# first_at_psn_low change the result and must fail, and so must select_bit0
# without either ring rule.
WALKER_TASKS := select_bit0:pass \
                select_bit0_reach:pass \
                first_at_psn_high:pass \
                first_at_psn_high_reach:pass \
                select_bit1:fail \
                first_at_psn_low:fail \
                select_bit0_no_span:fail \
                select_bit0_no_order:fail

WALKER_BENCH_DIR := $(FORMAL_DIR)/walker_bench
WALKER_BENCH_BINARY := $(WALKER_BENCH_DIR)/obj/V$(TB_TOP)
WALKER_BENCH_FILES := tests/formal/walker_input_rules.sv tests/formal/walker_rules_bench.sv
WALKER_THREADS := 3

WALKER_PROOF_RTL = $(sort rtl/slice/slice_retire_walker.sv \
  $(call sby_rtl,tests/formal/walker_proof.sby) $(call sby_rtl,tests/formal/walker_rules_pipeline.sby))

$(WALKER_MUTANT_DIR)/%.sv: tests/formal/walker_mutant.py rtl/slice/slice_retire_walker.sv
	python3 tests/formal/walker_mutant.py $* $@

# the engine bench as it stands, with the walker rules bound into every slice
$(WALKER_BENCH_BINARY): $(TB_SOURCES) $(TB_HEADERS) $(WALKER_BENCH_FILES)
	@mkdir -p $(WALKER_BENCH_DIR)
	verilator --binary --timing --assert -j $(WALKER_THREADS) --threads 1 --top-module $(TB_TOP) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(addprefix +incdir+,$(TB_INC) $(RTL_INC)) \
	  -Mdir $(WALKER_BENCH_DIR)/obj -o V$(TB_TOP) $(TB_CELL_ARGS) $(TB_SOURCES) $(WALKER_BENCH_FILES) \
	  > $(WALKER_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(WALKER_BENCH_DIR)/build.log; exit 1; }

.PHONY: walker-mutants walker-equivalence walker-rules-pipeline walker-rules-bench walker-proof

define walker_equivalence
passed=0; failed=0; \
for entry in $(WALKER_TASKS); do \
  task=$${entry%%:*}; \
  if WALKER_MUTANTS=$(WALKER_MUTANT_DIR) tests/formal/sby_task.sh tests/formal/walker_proof.sby \
       $$task $(WALKER_DIR)/$$task $${entry##*:}; then \
    passed=$$((passed + 1)); \
  else \
    failed=$$((failed + 1)); \
  fi; \
done; \
echo "walker equivalence: $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

walker_rules_pipeline = tests/formal/sby_task.sh tests/formal/walker_rules_pipeline.sby "" $(WALKER_DIR)/rules_pipeline pass
walker_rules_bench = tests/formal/bench_rules.sh $(WALKER_BENCH_BINARY) $(WALKER_BENCH_DIR)/logs $(TB_PERIOD_NS) $(TB_RUNS)

walker-mutants: $(WALKER_MUTANT_FILES)

walker-equivalence: $(WALKER_MUTANT_FILES)
	@$(walker_equivalence)

walker-rules-pipeline:
	@$(walker_rules_pipeline)

walker-rules-bench: $(WALKER_BENCH_BINARY)
	@$(walker_rules_bench)

# every part runs, and the target fails if any did
walker-proof: $(WALKER_MUTANT_FILES) $(WALKER_BENCH_BINARY)
	@parts=0; \
	( $(walker_equivalence) ) && parts=$$((parts + 1)); \
	$(walker_rules_pipeline) && parts=$$((parts + 1)); \
	$(walker_rules_bench) && parts=$$((parts + 1)); \
	echo "walker proof: $$parts passed, $$((3 - parts)) failed"; \
	test $$parts -eq 3

BIST_WRITE_DIR := $(FORMAL_DIR)/bist_write
BIST_WRITE_SMALL := $(BIST_WRITE_DIR)/small.sv
BIST_WRITE_WIDE := $(BIST_WRITE_DIR)/wide.sv
BIST_WRITE_THREADS := 3

# task of bist_write_proof.sby and the outcome it must have. mutant checks
# the surviving mutant over a whole pass of eight words, and mutant_16_words
# over one of sixteen. The gates and between_passes tasks prove the two
# steps that join passes into any run. A reach task fails where its case is
# reached. The other variants have a real difference and must fail.
BIST_WRITE_TASKS := mutant_16_words:pass \
                    mutant:pass \
                    gates_original:pass \
                    gates_mutant:pass \
                    between_passes:pass \
                    reach_write:fail \
                    reach_read:fail \
                    reach_clean:fail \
                    reach_caught:fail \
                    reach_apart:fail \
                    mutant_fault_in_pass:fail \
                    mutant_reset_in_pass:fail \
                    mutant_new_on_collision:fail \
                    read_inverted:fail \
                    gates_without_latch:fail \
                    between_passes_bist_free:fail

BIST_WRITE_BENCH_DIR := $(FORMAL_DIR)/bist_write_bench
BIST_WRITE_BENCH_BINARY := $(BIST_WRITE_BENCH_DIR)/obj/V$(TB_TOP)
BIST_WRITE_BENCH_FILES := tests/formal/bist_write_rules_bench.sv

BIST_WRITE_PROOF_RTL = $(sort rtl/slice/slice_bist.sv rtl/common/ram_1r1w_128x64.sv \
  $(call sby_rtl,tests/formal/bist_write_proof.sby))

$(BIST_WRITE_SMALL): tests/formal/bist_write_small.py rtl/slice/slice_bist.sv rtl/common/ram_1r1w_128x64.sv
	python3 tests/formal/bist_write_small.py --address-bits 3 $@

$(BIST_WRITE_WIDE): tests/formal/bist_write_small.py rtl/slice/slice_bist.sv rtl/common/ram_1r1w_128x64.sv
	python3 tests/formal/bist_write_small.py --address-bits 4 $@

# the engine bench as it stands, with the BIST rules bound into every slice
$(BIST_WRITE_BENCH_BINARY): $(TB_SOURCES) $(TB_HEADERS) $(BIST_WRITE_BENCH_FILES)
	@mkdir -p $(BIST_WRITE_BENCH_DIR)
	verilator --binary --timing --assert -j $(BIST_WRITE_THREADS) --threads 1 --top-module $(TB_TOP) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(addprefix +incdir+,$(TB_INC) $(RTL_INC)) \
	  -Mdir $(BIST_WRITE_BENCH_DIR)/obj -o V$(TB_TOP) $(TB_CELL_ARGS) $(TB_SOURCES) $(BIST_WRITE_BENCH_FILES) \
	  > $(BIST_WRITE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BIST_WRITE_BENCH_DIR)/build.log; exit 1; }

# a ring 3 fault that appears 4 us into the bist run, inside the slices' first pass
BIST_WRITE_BAD_RUN := test=bist,mem_fault0=u_slice0.u_ring3:stuck:5:0:1,mem_fault0_from_ns=4000

# the bench with the mutant in u_ring3, and a coupling fault from word 1 to
# word 0 that appears during ring 3's last two elements in that pass
BIST_WRITE_MUTANT_DIR := $(FORMAL_DIR)/bist_write_mutant
BIST_WRITE_MUTANT_RTL := $(BIST_WRITE_MUTANT_DIR)/rtl/ack_slice.sv $(BIST_WRITE_MUTANT_DIR)/rtl/ram_1r1w_128x64_mutant.sv
BIST_WRITE_MUTANT_BINARY := $(BIST_WRITE_MUTANT_DIR)/obj/V$(TB_TOP)
BIST_WRITE_ONSET_RUN := test=bist,mem_fault0=u_slice0.u_ring3:couple:1:0:0:write:1,mem_fault0_from_ns=7600

# The generator reads the slice from its own copy of the tree, so a patched
# tree (a folder ending in /) gives the patched slice with the mutant.
BIST_WRITE_TREE ?=
BIST_WRITE_SLICE := $(BIST_WRITE_TREE)rtl/slice/ack_slice.sv

$(BIST_WRITE_MUTANT_RTL) &: $(BIST_WRITE_TREE)tests/formal/bist_write_full.py $(BIST_WRITE_SLICE) \
                            $(BIST_WRITE_TREE)rtl/common/ram_1r1w_128x64.sv
	python3 $(BIST_WRITE_TREE)tests/formal/bist_write_full.py $(BIST_WRITE_MUTANT_DIR)/rtl

$(BIST_WRITE_MUTANT_BINARY): $(filter-out $(BIST_WRITE_SLICE),$(TB_SOURCES)) $(BIST_WRITE_MUTANT_RTL) $(TB_HEADERS)
	@mkdir -p $(BIST_WRITE_MUTANT_DIR)
	verilator --binary --timing -j $(BIST_WRITE_THREADS) --threads 1 --top-module $(TB_TOP) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(addprefix +incdir+,$(TB_INC) $(RTL_INC)) \
	  -Mdir $(BIST_WRITE_MUTANT_DIR)/obj -o V$(TB_TOP) $(TB_CELL_ARGS) \
	  $(patsubst $(BIST_WRITE_SLICE),$(BIST_WRITE_MUTANT_RTL),$(TB_SOURCES)) \
	  > $(BIST_WRITE_MUTANT_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BIST_WRITE_MUTANT_DIR)/build.log; exit 1; }

.PHONY: bist-write-small bist-write-equivalence bist-write-rules-bench bist-write-rules-selftest \
        bist-write-fault-in-pass bist-write-proof

bist_write_equivalence = BIST_WRITE_SMALL=$(BIST_WRITE_SMALL) BIST_WRITE_WIDE=$(BIST_WRITE_WIDE) FORMAL_TIME_LIMIT=600 \
  tests/formal/bist_write_tasks.sh tests/formal/bist_write_proof.sby $(BIST_WRITE_DIR) $(BIST_WRITE_THREADS) \
  $(BIST_WRITE_TASKS)
bist_write_rules_bench = tests/formal/bist_write_bench.sh $(BIST_WRITE_BENCH_BINARY) $(BIST_WRITE_BENCH_DIR)/logs \
  $(TB_PERIOD_NS) $(TB_RUNS)
bist_write_fault_in_pass = tests/formal/bist_write_onset.sh $(TB_BINARY) $(BIST_WRITE_MUTANT_BINARY) \
  $(BIST_WRITE_MUTANT_DIR)/logs $(TB_PERIOD_NS) $(BIST_WRITE_ONSET_RUN)
bist_write_rules_selftest = log=$(BIST_WRITE_BENCH_DIR)/selftest.log; \
  $(BIST_WRITE_BENCH_BINARY) $$(echo "+$(BIST_WRITE_BAD_RUN)" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
  if grep -q 'bist write rule fault_fixed broken' $$log; then \
    echo "pass  rules selftest: fault_fixed broken by a fault that appears in a pass"; \
  else \
    echo "FAIL  rules selftest: no rule broken by a fault that appears in a pass, $$log"; false; \
  fi

bist-write-small: $(BIST_WRITE_SMALL) $(BIST_WRITE_WIDE)

bist-write-equivalence: $(BIST_WRITE_SMALL) $(BIST_WRITE_WIDE)
	@$(bist_write_equivalence)

bist-write-rules-bench: $(BIST_WRITE_BENCH_BINARY)
	@$(bist_write_rules_bench)

bist-write-rules-selftest: $(BIST_WRITE_BENCH_BINARY)
	@$(bist_write_rules_selftest)

bist-write-fault-in-pass: $(TB_BINARY) $(BIST_WRITE_MUTANT_BINARY)
	@$(bist_write_fault_in_pass)

# every part runs, and the target fails if any did
bist-write-proof: $(BIST_WRITE_SMALL) $(BIST_WRITE_WIDE) $(BIST_WRITE_BENCH_BINARY) $(TB_BINARY) \
                  $(BIST_WRITE_MUTANT_BINARY)
	@parts=0; \
	$(bist_write_equivalence) && parts=$$((parts + 1)); \
	$(bist_write_rules_bench) && parts=$$((parts + 1)); \
	( $(bist_write_rules_selftest) ) && parts=$$((parts + 1)); \
	$(bist_write_fault_in_pass) && parts=$$((parts + 1)); \
	echo "bist write proof: $$parts passed, $$((4 - parts)) failed"; \
	test $$parts -eq 4

endif
