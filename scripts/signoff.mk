ifndef SIGNOFF_MK
SIGNOFF_MK := 1

# sign-off
# Both levels are built as release 1.1 built them, the ECO stage patches that
# base, and release 1.2 is then judged on the ECO's layouts: the sign-off
# command on the ECO's configurations, then the project's own checks on the
# ECO's netlists, patched RTL and patched bench (eco/steps.mk).
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS_DIR := $(SIGNOFF_OUT)/steps
SIGNOFF_JOBS ?= 8
SIGNOFF_MAKEFLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# step:the steps it needs, joined by +, run in this order. Release 1.1's own
# configurations are not run again: they stand as release 1.1 signed them off.
# The BIST write proof of release 1.1 stood in for a test of ring bank 3's
# inverted BIST write enable, under a rule that no fault appears during a
# BIST pass. Release 1.2's bench plants such a fault, which catches that
# mutant in sign-off's mutants check and breaks the proof's rule on purpose,
# so the proof is not run on the ECO.
SIGNOFF_STEPS := \
  build-slice: build-top:build-slice eco-sources: slice-eco:build-slice+eco-sources top-eco:build-top+slice-eco \
  signoff-slice-eco:slice-eco signoff-top-eco:top-eco \
  upf-check-final:top-eco equivalence-slice:slice-eco equivalence-top:top-eco \
  xcheck-slice:slice-eco xcheck-top:top-eco isolation-sim:top-eco \
  scan-sim-slice:slice-eco scan-sim-top:top-eco \
  check-floorplan-slice:slice-eco check-floorplan-top:top-eco test-check-floorplan-top:top-eco \
  test-check-sram-clocks:slice-eco \
  flat-timing:signoff-top-eco port-clocks:signoff-top-eco level-summary:signoff-top-eco \
  sram-clocks:signoff-top-eco sram-toggles:signoff-top-eco power-modes:signoff-top-eco \
  check-eco-clock-gates-slice:slice-eco check-eco-clock-gates-top:top-eco \
  test-eco-clock-gates-slice:slice-eco test-eco-clock-gates-top:top-eco test-check-floorplan-added:build-slice \
  model: walker-proof:eco-sources survivor-proofs:eco-sources \
  collision-runs:eco-sources bist-faults:eco-sources bist-faults-gate:top-eco \
  exception-coverage:top-eco handoff:signoff-top-eco handoff-readback:handoff handoff-readback-selftest:handoff

.PHONY: signoff signoff-clean \
  $(addprefix signoff-step-,build-slice build-top eco-sources slice-eco top-eco signoff-slice-eco signoff-top-eco)
signoff-step-build-slice: $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/ack_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_BUILD)/ack_slice_$(corner).lib)
signoff-step-build-top: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def

signoff-step-eco-sources signoff-step-slice-eco signoff-step-top-eco \
  signoff-step-check-eco-clock-gates-slice signoff-step-check-eco-clock-gates-top \
  signoff-step-test-eco-clock-gates-slice signoff-step-test-eco-clock-gates-top \
  signoff-step-test-check-floorplan-added:
	$(MAKE) $(SIGNOFF_MAKEFLAGS) $(@:signoff-step-%=%)

# SIGNOFF_FLAGS=--release holds both levels to the release bars
SIGNOFF_FLAGS ?=
signoff-step-signoff-slice-eco:
	signoff run signoff/ack_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ack_slice_eco

signoff-step-signoff-top-eco:
	signoff run signoff/ack_engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ack_engine_eco

# every other step is a project target run with the ECO's values
signoff-step-%:
	$(MAKE) $(SIGNOFF_MAKEFLAGS) eco-step-$*

signoff-clean:
	rm -rf $(SLICE_SYNTH) $(TOP_SYNTH) $(SLICE_BUILD) $(TOP_BUILD) $(ECO_SRC) $(ECO_SLICE_SYNTH) $(ECO_TOP_SYNTH) \
	  $(ECO_SLICE_BUILD) $(ECO_TOP_BUILD) $(SIGNOFF_OUT)

# A step whose build failed is skipped, and a target that the flow does not
# define yet is reported as missing. Both fail the sign-off, except for the
# optional checks, of which there are none now. A dry run (make -n) keeps its
# step logs apart.
SIGNOFF_OPTIONAL :=
SIGNOFF_DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_LOGS := $(SIGNOFF_STEPS_DIR)$(if $(SIGNOFF_DRY),_dry)

signoff:
	@test -n "$(ECO_STEPS_MK)" || { echo "sign-off: the ECO's steps (eco/steps.mk) are not included"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/status; \
	for entry in $(SIGNOFF_STEPS); do \
	  step=$${entry%%:*}; needs=$${entry#*:}; log=$(SIGNOFF_LOGS)/$$step.log; start=$$(date +%s); \
	  blocked=; for need in $$(echo $$needs | tr + ' '); do \
	    grep -q "^$$need pass" $(SIGNOFF_LOGS)/status || blocked=$$need; done; \
	  if [ -n "$$blocked" ]; then echo "$$step skipped 0" >> $(SIGNOFF_LOGS)/status; continue; fi; \
	  if ! $(MAKE) $(SIGNOFF_MAKEFLAGS) -n signoff-step-$$step > $$log 2>&1 \
	    && grep -q "No rule to make target '$$step'" $$log; then \
	    case " $(SIGNOFF_OPTIONAL) " in *" $$step "*) result=absent;; *) result=missing;; esac; \
	    echo "$$step $$result 0" >> $(SIGNOFF_LOGS)/status; continue; fi; \
	  echo "sign-off: $$step"; \
	  if $(MAKE) $(SIGNOFF_MAKEFLAGS) signoff-step-$$step > $$log 2>&1; then result=pass; else result=fail; fi; \
	  $(if $(SIGNOFF_DRY),cat $$log;) \
	  echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(SIGNOFF_LOGS)/status; \
	done; \
	echo; printf '%-26s %-8s %8s  %s\n' step result seconds verdict; \
	failed=0; while read step result seconds; do \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -1); \
	  case "$$verdict" in ""|"SIGNOFF PASS"*) ;; *) result=fail;; esac; \
	  case "$$result" in pass|absent) ;; *) failed=$$((failed + 1));; esac; \
	  printf '%-26s %-8s %8s  %s\n' $$step $$result $$seconds "$$verdict"; \
	done < $(SIGNOFF_LOGS)/status; \
	echo "logs in $(SIGNOFF_LOGS)"; \
	[ $$failed -eq 0 ]

endif
