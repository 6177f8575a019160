ifndef SIGNOFF_MK
SIGNOFF_MK := 1

# sign-off
# Every level is built to GDS, the slice first and the top from the slice's
# views, then judged one at a time, with release 1.3's layouts as the start
# of what is frozen, then checked by the project's own benches and checks on
# the routed netlists.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS_DIR := $(SIGNOFF_OUT)/steps
SIGNOFF_JOBS ?= 8
SIGNOFF_VERIF := $(SIGNOFF_OUT)/verif
SIGNOFF_VARS := FLAT_SLICE_RUN=$(SIGNOFF_OUT)/ack_slice FLAT_TOP_RUN=$(SIGNOFF_OUT)/ack_engine \
  VERIF=$(SIGNOFF_VERIF) VERIF_SLICE_DEF=$(SLICE_BUILD)/6_final.def VERIF_TOP_DEF=$(TOP_BUILD)/6_final.def \
  XCHECK_SLICE_NETLIST=$(SIGNOFF_VERIF)/ack_slice/layout.v XCHECK_TOP_NETLIST=$(SIGNOFF_VERIF)/ack_engine/layout.v \
  ISOLATION_TOP_NETLIST=$(SIGNOFF_VERIF)/ack_engine/layout.v EQ_TOP_NETLIST=$(SIGNOFF_VERIF)/ack_engine/layout.v
SIGNOFF_MAKEFLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# step:the steps it needs, joined by +, run in this order
# The BIST write proof of release 1.1 stood in for a test of ring bank 3's
# inverted BIST write enable, under a rule that no fault appears during a
# BIST pass. Since release 1.2 the bench plants such a fault, which catches
# that mutant in sign-off's mutants check and breaks the proof's rule on
# purpose, so the proof is not run.
SIGNOFF_STEPS := \
  build-slice: build-top:build-slice release-1-3: \
  signoff-slice:build-slice+release-1-3 signoff-top:build-top+release-1-3 \
  upf-check-final:build-top equivalence-slice:build-slice equivalence-top:build-top \
  xcheck-slice:build-slice xcheck-top:build-top isolation-sim:build-top \
  scan-sim-slice:build-slice scan-sim-top:build-top \
  check-floorplan-slice:build-slice check-floorplan-top:build-top \
  test-check-floorplan:build-slice test-check-floorplan-top:build-top test-check-sram-clocks:build-slice \
  flat-timing:signoff-top port-clocks:signoff-top level-summary:signoff-top \
  sram-clocks:signoff-top sram-toggles:signoff-top power-modes:signoff-top \
  model: sim-cases-base: walker-proof: survivor-proofs: collision-runs: bist-faults: bist-faults-gate:build-top \
  exception-coverage:build-top \
  check-eco-clock-gates-slice:build-slice check-eco-clock-gates-top:build-top \
  test-eco-clock-gates-slice:build-slice test-eco-clock-gates-top:build-top \
  test-compare-layouts:build-slice test-check-floorplan-added:build-slice \
  check-spares-slice:build-slice check-spares-top:build-top \
  test-check-spares-slice:build-slice test-check-spares-top:build-top \
  check-spare-fit:build-slice test-check-spare-fit:build-slice \
  spare-detour-slice:build-slice spare-detour-top:build-top \
  handoff:signoff-slice+signoff-top handoff-readback:handoff handoff-readback-selftest:handoff handoff-readback-slice-selftest:handoff

.PHONY: signoff signoff-clean signoff-step-build-slice signoff-step-build-top signoff-step-signoff-slice \
  signoff-step-signoff-top
signoff-step-build-slice: $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/ack_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_BUILD)/ack_slice_$(corner).lib)
signoff-step-build-top: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def

# SIGNOFF_FLAGS=--release holds both levels to the release bars
SIGNOFF_FLAGS ?=
signoff-step-signoff-slice:
	signoff run signoff/ack_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ack_slice

signoff-step-signoff-top:
	signoff run signoff/ack_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ack_engine

signoff-step-%:
	$(MAKE) $(SIGNOFF_MAKEFLAGS) $*

# Release 1.3's reference build stays, since its commit does not change.
signoff-clean:
	rm -rf $(SLICE_SYNTH) $(TOP_SYNTH) $(SLICE_BUILD) $(TOP_BUILD) $(SIGNOFF_OUT)

# A step whose build failed is skipped, and a target that the flow does not
# define yet is reported as missing. Both fail the sign-off, except for the
# optional checks, of which there are none now. A dry run (make -n) keeps its
# step logs apart.
SIGNOFF_OPTIONAL :=
SIGNOFF_DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_LOGS := $(SIGNOFF_STEPS_DIR)$(if $(SIGNOFF_DRY),_dry)

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/status; \
	for entry in $(SIGNOFF_STEPS); do \
	  step=$${entry%%:*}; needs=$${entry#*:}; log=$(SIGNOFF_LOGS)/$$step.log; start=$$(date +%s); \
	  blocked=; for need in $$(echo $$needs | tr + ' '); do \
	    grep -q "^$$need pass" $(SIGNOFF_LOGS)/status || blocked=$$need; done; \
	  if [ -n "$$blocked" ]; then echo "$$step skipped 0" >> $(SIGNOFF_LOGS)/status; continue; fi; \
	  if ! $(MAKE) $(SIGNOFF_MAKEFLAGS) -n $(SIGNOFF_VARS) signoff-step-$$step > $$log 2>&1 \
	    && grep -q "No rule to make target '$$step'" $$log; then \
	    case " $(SIGNOFF_OPTIONAL) " in *" $$step "*) result=absent;; *) result=missing;; esac; \
	    echo "$$step $$result 0" >> $(SIGNOFF_LOGS)/status; continue; fi; \
	  echo "sign-off: $$step"; \
	  if $(MAKE) $(SIGNOFF_MAKEFLAGS) $(SIGNOFF_VARS) signoff-step-$$step > $$log 2>&1; then result=pass; else result=fail; fi; \
	  $(if $(SIGNOFF_DRY),cat $$log;) \
	  echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(SIGNOFF_LOGS)/status; \
	done; \
	echo; printf '%-28s %-8s %8s  %s\n' step result seconds verdict; \
	failed=0; while read step result seconds; do \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -1); \
	  case "$$verdict" in ""|"SIGNOFF PASS"*) ;; *) result=fail;; esac; \
	  case "$$result" in pass|absent) ;; *) failed=$$((failed + 1));; esac; \
	  printf '%-28s %-8s %8s  %s\n' $$step $$result $$seconds "$$verdict"; \
	done < $(SIGNOFF_LOGS)/status; \
	echo "logs in $(SIGNOFF_LOGS)"; \
	[ $$failed -eq 0 ]

endif
