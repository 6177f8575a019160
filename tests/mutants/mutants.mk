ifndef MUTANTS_MK
MUTANTS_MK := 1

BUILD ?= build

SURVIVOR_DIR := $(abspath $(BUILD))/survivors
SURVIVOR_MUTANTS := $(SURVIVOR_DIR)/mutants
SURVIVOR_MUTANT_NAMES := read_gate_open read_gate_and_pin write_gate_open completion_empty \
                         completion_buffer_ignored sequencer_one_cycle_filter
SURVIVOR_MUTANT_FILES := $(addprefix $(SURVIVOR_MUTANTS)/,$(addsuffix .sv,$(SURVIVOR_MUTANT_NAMES)))

# proof file, task and the outcome it must have
SURVIVOR_PROOFS := read_gate_proof:read_gate_open:pass \
                   read_gate_proof:read_gate_and_pin:fail \
                   read_gate_proof:write_gate_open_every_edge:fail \
                   completion_idle_proof:completion_idle:pass \
                   completion_idle_proof:completion_idle_reached:pass \
                   completion_idle_proof:completion_idle_buffer_ignored:fail \
                   sequencer_pulse_proof:sequencer_pulse:pass \
                   sequencer_pulse_proof:sequencer_pulse_reached:pass \
                   sequencer_pulse_proof:sequencer_pulse_three:pass \
                   sequencer_pulse_proof:sequencer_pulse_four:fail \
                   sequencer_pulse_proof:sequencer_one_cycle_filter:fail

SURVIVOR_MUTANT_SOURCES := rtl/common/ram_1r1w_64x64.sv rtl/slice/slice_completion_queue.sv rtl/top/power_sequencer.sv

# RTL that the proofs read: the mutants' sources and the files named in each proof
sby_rtl ?= $(shell sed -n '/^\[files\]/,/^\[/{/^rtl\//p}' $(1))
SURVIVOR_PROOF_FILES := $(sort $(foreach entry,$(SURVIVOR_PROOFS),tests/mutants/$(firstword $(subst :, ,$(entry))).sby))
SURVIVOR_PROOF_RTL = $(sort $(SURVIVOR_MUTANT_SOURCES) $(foreach proof,$(SURVIVOR_PROOF_FILES),$(call sby_rtl,$(proof))))

$(SURVIVOR_MUTANTS)/%.sv: tests/mutants/survivor_mutant.py $(SURVIVOR_MUTANT_SOURCES)
	python3 tests/mutants/survivor_mutant.py $* $@

.PHONY: survivor-mutants survivor-proofs

survivor-mutants: $(SURVIVOR_MUTANT_FILES)

# every task runs, and the target fails if any had another outcome
survivor-proofs: $(SURVIVOR_MUTANT_FILES)
	@passed=0; failed=0; \
	for entry in $(SURVIVOR_PROOFS); do \
	  proof=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; \
	  if SURVIVOR_MUTANTS=$(SURVIVOR_MUTANTS) FORMAL_TIME_LIMIT=600 tests/formal/sby_task.sh \
	       tests/mutants/$$proof.sby $$task $(SURVIVOR_DIR)/$$task $${rest##*:}; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "survivor proofs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
