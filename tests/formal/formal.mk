ifndef FORMAL_MK
FORMAL_MK := 1

BUILD ?= build

ifndef TB_SOURCES
include tb/tb.mk
endif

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

$(WALKER_MUTANT_DIR)/%.sv: tests/formal/walker_mutant.py rtl/slice/slice_retire_walker.sv
	python3 tests/formal/walker_mutant.py $* $@

# the engine bench as it stands, with the walker rules bound into every slice
$(WALKER_BENCH_BINARY): $(TB_SOURCES) $(wildcard tb/*.svh tests/cases/*.svh) $(WALKER_BENCH_FILES)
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

endif
