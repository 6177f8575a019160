ifndef COLLISION_MK
COLLISION_MK := 1

COLLISION_DIR := $(BUILD)/collision
COLLISION_BINARY := $(COLLISION_DIR)/obj/V$(TB_TOP)
COLLISION_JOBS := 3
COLLISION_TIMEOUT_S := 300

# directed cases that also run alone, outside the twelve runs
COLLISION_CASES := post_stop init_post_race init_meets_descriptor post_spare_entry \
                   ecc_triple_error ahb_reset_mid_command
COLLISION_RUNS := $(TB_RUNS) $(addprefix test=,$(COLLISION_CASES))

# a slice macro's name matches that macro in all four slices
COLLISION_SLICES := 4
COLLISION_SLICE_MACROS := u_state_lo u_state_hi u_ring0 u_ring1 u_ring2 u_ring3
COLLISION_TOP_MACROS := u_cqe_stage_lo u_cqe_stage_hi

# macros whose same-edge read of a written address must return the old word
COLLISION_RELIED := u_state_hi

.PHONY: collision-build collision-runs

collision-build: $(COLLISION_BINARY)

TB_HEADERS ?= $(wildcard tb/*.svh tests/cases/*.svh)
$(COLLISION_BINARY): $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(COLLISION_DIR)
	verilator --binary --timing -j $(COLLISION_JOBS) --threads 1 --top-module $(TB_TOP) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(addprefix +incdir+,$(TB_INC) $(RTL_INC)) \
	  -Mdir $(@D) -o $(@F) $(TB_CELL_ARGS) $(TB_SOURCES) > $(COLLISION_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(COLLISION_DIR)/build.log; exit 1; }

# Arguments: job number, macro, instances it matches, run. The pass rule is the
# one of make sim, applied after the models' closing count lines are taken
# out, since they follow BENCH PASS. A run that prints fewer counts than the
# macros it names is an error, because its collisions went unseen.
COLLISION_RUN = \
  log=$(COLLISION_DIR)/logs/$$1/$$3.log; \
  mkdir -p $$(dirname $$log); \
  start=$$(date +%s.%N); \
  timeout $(COLLISION_TIMEOUT_S) $(COLLISION_BINARY) $$(echo "+$$3" | sed 's/,/ +/g') \
    +period_ns=$(TB_PERIOD_NS) +mem_collision=$$1 > $$log 2>&1; \
  status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
  counts=$$(grep -c '^memory collisions in [^ ]*: [0-9]*$$' $$log); \
  collisions=$$(sed -n 's/^memory collisions in [^ ]*: \([0-9]*\)$$/\1/p' $$log | awk '{ n += $$1 } END { print n + 0 }'); \
  last=$$(grep -v -e '^- ' -e '^memory collisions in [^ ]*: [0-9]*$$' $$log | tail -n 1); \
  if [ $$counts -ne $$2 ]; then \
    verdict=error; \
  elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
       && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
    verdict=pass; \
  else \
    verdict=FAIL; \
  fi; \
  name=$$(echo "$$3" | tr , '\n' | grep -e '^test=' -e '^seed=' | paste -s -d ,); \
  echo "$$1 $$name $$collisions $$verdict $$seconds $$log" > $(COLLISION_DIR)/results/$$0
export COLLISION_RUN

# one row a run, one column a macro, each cell its collisions and verdict
define COLLISION_TABLE
!($$1 in seen) { seen[$$1] = 1; macros[++macro_count] = $$1 }
!($$2 in known) { known[$$2] = 1; runs[++run_count] = $$2 }
{ cell[$$1, $$2] = $$3 " " $$4; total[$$1] += $$3; seconds += $$5 }
$$4 == "FAIL" { failed[$$1]++; failures[$$1] = failures[$$1] (failed[$$1] > 1 ? ", " : "") $$2 }
$$4 == "error" { print "no collision count from " $$1 " in " $$6 > "/dev/stderr" }
END {
  rule = sprintf("%-28s", "============================")
  for (m = 1; m <= macro_count; m++) rule = rule "  " sprintf("%-14s", "==============")
  header = sprintf("%-28s", "run")
  for (m = 1; m <= macro_count; m++) header = header "  " sprintf("%-14s", macros[m])
  sub(/ +$$/, "", rule); sub(/ +$$/, "", header)
  print rule; print header; print rule
  for (r = 1; r <= run_count; r++) {
    line = sprintf("%-28s", runs[r])
    for (m = 1; m <= macro_count; m++) line = line "  " sprintf("%-14s", cell[macros[m], runs[r]])
    sub(/ +$$/, "", line); print line
  }
  line = sprintf("%-28s", "failed runs")
  for (m = 1; m <= macro_count; m++) line = line "  " sprintf("%-14s", failed[macros[m]] + 0)
  sub(/ +$$/, "", line); print line
  line = sprintf("%-28s", "collisions")
  for (m = 1; m <= macro_count; m++) line = line "  " sprintf("%-14s", total[macros[m]])
  sub(/ +$$/, "", line); print line
  print rule
  printf "\n%d runs in %.1f s of simulation\n", NR, seconds
  if (NR != jobs)
    print "results of " NR " runs out of " jobs > "/dev/stderr"
  listed = split(relied, names, " ")
  for (n = 1; n <= listed; n++)
    if (!(names[n] in seen))
      print names[n] " is relied on, yet was not run" > "/dev/stderr"
  for (m = 1; m <= macro_count; m++) {
    name = macros[m]
    if (index(" " relied " ", " " name " ")) {
      if (!failed[name])
        print name " is relied on, yet no run failed under collisions" > "/dev/stderr"
      else if (!total[name])
        print name " is relied on, yet no collision was seen" > "/dev/stderr"
      else
        print name " is relied on and failed " failures[name]
    } else if (failed[name]) {
      print name " is not relied on, yet failed " failures[name] > "/dev/stderr"
    }
  }
}
endef
export COLLISION_TABLE

collision-runs: $(COLLISION_BINARY)
	@rm -rf $(COLLISION_DIR)/logs $(COLLISION_DIR)/results
	@mkdir -p $(COLLISION_DIR)/results
	@job=100; \
	for macro in $(COLLISION_SLICE_MACROS) $(COLLISION_TOP_MACROS); do \
	  count=1; \
	  case " $(COLLISION_SLICE_MACROS) " in *" $$macro "*) count=$(COLLISION_SLICES) ;; esac; \
	  for run in $(COLLISION_RUNS); do \
	    job=$$((job + 1)); echo "$$job $$macro $$count $$run"; \
	  done; \
	done > $(COLLISION_DIR)/jobs
	@start=$$(date +%s); \
	xargs -P $(COLLISION_JOBS) -L 1 sh -c "$$COLLISION_RUN" < $(COLLISION_DIR)/jobs || exit 1; \
	echo "wall time $$(( $$(date +%s) - start )) s" > $(COLLISION_DIR)/wall_time
	@cat $(COLLISION_DIR)/results/* \
	  | awk -v relied="$(COLLISION_RELIED)" -v jobs=$$(wc -l < $(COLLISION_DIR)/jobs) "$$COLLISION_TABLE" \
	  > $(COLLISION_DIR)/matrix.rst 2> $(COLLISION_DIR)/problems \
	  || { cat $(COLLISION_DIR)/problems; exit 1; }; \
	cat $(COLLISION_DIR)/matrix.rst $(COLLISION_DIR)/wall_time; \
	if [ -s $(COLLISION_DIR)/problems ]; then cat $(COLLISION_DIR)/problems; exit 1; fi

endif
