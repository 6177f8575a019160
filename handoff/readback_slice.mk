ifndef READBACK_SLICE_MK
READBACK_SLICE_MK := 1

# timing model of the slice against the slice's own timing
# The slice is timed with the parasitics of the whole sign-off run that
# judged its layout, or with the layout's own extraction while it has no
# such run, and the rows name the file. Its model is then timed in a wrapper
# under the same constraints and judged with the top's tolerances and
# corners.
READBACK ?= $(BUILD)/readback
READBACK_SLICE_LAYOUT ?= $(HANDOFF_SLICE_LAYOUT)
READBACK_SLICE_RUN ?= $(HANDOFF_SLICE_SIGNOFF)
READBACK_SLICE_NETLIST ?= $(READBACK_SLICE_LAYOUT)/6_final.v
READBACK_SLICE_MODEL ?= $(HANDOFF)/ack_slice/ack_slice_{corner}.lib
READBACK_SLICE_SDC ?= constraints/ack_slice.sdc
READBACK_SLICE_SIGNED = $(wildcard $(READBACK_SLICE_RUN)/report.json)
READBACK_SLICE_SPEF ?= $(if $(READBACK_SLICE_SIGNED),$(READBACK_SLICE_RUN)/parasitics/{process}.spef,$(READBACK_SLICE_LAYOUT)/6_final.spef)

READBACK_SLICE_ROWS := $(foreach corner,slow typical fast,$(READBACK)/slice/$(corner)/rows.tsv)
READBACK_SLICE_TABLES := $(READBACK_SLICE_ROWS:rows.tsv=model.tsv)
READBACK_ROWS += $(READBACK_SLICE_ROWS)
READBACK_SLICE_HEADER := corner	group	ports	setup own	setup model	difference	hold own	hold model	difference	verdict	detail

# OpenSTA's warnings for a name or clock that matches nothing
READBACK_STA_FAULTS := ^Warning [0-9]+: .*('[^']*' (clock )?not found|there is no clock|does nothing)

# corner, output folder, SPEF path, further variables
readback_slice_own = TIMING_LEVEL=slice TIMING_CORNER=$(READBACK_PROCESS_$(1)) TIMING_SEQ_DIR=$(abspath $(FLAT_BUILD)/lib) \
  SLICE_NETLIST=$(abspath $(READBACK_SLICE_NETLIST)) SLICE_SPEF=$(call readback_path,$(1),$(3)) \
  PORT_TIMING_SDC=$(abspath $(READBACK_SLICE_SDC)) PORT_TIMING_OUT=$(abspath $(2)) $(4) \
  sta -no_splash -threads $(READBACK_THREADS) -exit handoff/slice_timing.tcl > $(2)/session.log 2>&1

# corner, own timing folder, output folder, model, SPEF path, sign-off run
# of the SPEF (empty without one)
readback_slice_model = READBACK_CORNER=$(1) READBACK_OWN=$(abspath $(2)) READBACK_OUT=$(abspath $(3)) \
  READBACK_SLICE_MODEL=$(abspath $(4)) READBACK_SLICE_NETLIST=$(abspath $(READBACK_SLICE_NETLIST)) \
  READBACK_SLICE_SPEF=$(5) READBACK_SLICE_SIGNOFF=$(6) READBACK_SEQ_DIR=$(abspath $(FLAT_BUILD)/lib) \
  READBACK_MODEL_SETUP=$(READBACK_MODEL_SETUP) READBACK_MODEL_HOLD=$(READBACK_MODEL_HOLD) \
  READBACK_MODEL_SETUP_CORNERS='$(READBACK_MODEL_SETUP_CORNERS)' READBACK_MODEL_HOLD_CORNERS='$(READBACK_MODEL_HOLD_CORNERS)' \
  sta -no_splash -threads $(READBACK_THREADS) -exit handoff/readback_slice.tcl > $(3)/session.log 2>&1

# A sign-off run of another layout has other parasitics, so the run must
# have judged the layout's DEF before its SPEF files are read.
readback_slice_run = sha256sum $(READBACK_SLICE_LAYOUT)/6_final.def $(READBACK_SLICE_RUN)/layout/final.v \
  $(foreach process,SS TT FF,$(READBACK_SLICE_RUN)/parasitics/$(process).spef) 2>&1 \
  | tclsh handoff/signoff_run.tcl $(READBACK_SLICE_RUN) $(READBACK_SLICE_LAYOUT)/6_final.def > $(1) 2>&1

# check, file, verdict, detail, into the row file $@
readback_slice_row = printf '%s\t%s\tfunc\t%s\t-\t%s\t%s\n' '$(1)' '$(2)' '$*' "$(3)" "$(4)" >> $@

readback_slice_corner_model = $(subst {corner},$*,$(READBACK_SLICE_MODEL))
readback_slice_corner_spef = $(call readback_path,$*,$(READBACK_SLICE_SPEF))
readback_slice_signoff = $(if $(READBACK_SLICE_SIGNED),$(abspath $(READBACK_SLICE_RUN)))

$(READBACK)/slice/%/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/own
	@if [ -n "$(READBACK_SLICE_SIGNED)" ] && ! $(call readback_slice_run,$(@D)/signoff.log); then \
	  $(call readback_slice_row,own timing,$(notdir $(READBACK_SLICE_RUN)),FAIL,$$(grep 'hand-off fault' $(@D)/signoff.log | head -2 | tr '\n' ' ')); \
	else \
	  $(call readback_slice_own,$*,$(@D)/own,$(READBACK_SLICE_SPEF)); \
	  $(call readback_slice_model,$*,$(@D)/own,$(@D),$(readback_slice_corner_model),$(readback_slice_corner_spef),$(readback_slice_signoff)); \
	  if [ -f $@ ] && grep -qE "$(READBACK_STA_FAULTS)" $(@D)/own/session.log $(@D)/session.log; then \
	    $(call readback_slice_row,constraints,$(notdir $(READBACK_SLICE_SDC)),FAIL,names that match nothing in $(@D)); fi; \
	fi

.PHONY: handoff-readback-slice
handoff-readback-slice:
	@rm -rf $(READBACK)/slice
	@mkdir -p $(READBACK)/slice
	@$(READBACK_MAKE) -s $(FLAT_SEQ_LIBS)
	-@$(READBACK_MAKE) -k -j$(READBACK_JOBS) $(READBACK_SLICE_ROWS)
	@echo "slice: $(abspath $(READBACK_SLICE_NETLIST)), $(abspath $(READBACK_SLICE_SPEF)), $(abspath $(READBACK_SLICE_MODEL))" \
	  > $(READBACK)/slice/summary.txt
	@echo "slice model against the slice's own timing, slack in ps" > $(READBACK)/slice/model.txt
	-@tclsh scripts/check_table.tcl "$(READBACK_SLICE_HEADER)" $(READBACK)/slice/model.txt $(READBACK_SLICE_TABLES) > /dev/null
	@cat $(READBACK)/slice/model.txt
	@tclsh scripts/check_table.tcl "$(READBACK_HEADER)" $(READBACK)/slice/summary.txt $(READBACK_SLICE_ROWS)

# The read-back of the slice's model must pass the slow model and fail on a
# copy with one arc 20% faster, on one without the pin desc_valid and on one
# cut off halfway. The layout's models are written from the layout's own
# extraction, without the full adder's arcs from CON to SN, so the slice's
# own timing takes that extraction and leaves those arcs out here. The
# selftest then judges the comparison alone.
READBACK_SLICE_SELFTEST := $(READBACK)/slice-selftest
READBACK_SLICE_SELFTEST_SPEF ?= $(READBACK_SLICE_LAYOUT)/6_final.spef
# The hand-off's models come from sign-off's parasitics instead, and would
# differ from this extraction by up to 16 ps of hold, so the selftest reads
# the layout's own slow view.
READBACK_SLICE_SELFTEST_MODEL ?= $(READBACK_SLICE_LAYOUT)/ack_slice_slow.lib

# rows that each case must give
slice_model_good := ^model setup[[:space:]].*[[:space:]]pass[[:space:]]rtx: worst at
slice_model_scaled := ^model setup[[:space:]].*[[:space:]]\+[0-9.]+[[:space:]]FAIL[[:space:]]rtx: worst at rtx_valid (rise|fall)
slice_model_missing := ^model[[:space:]].*[[:space:]]FAIL[[:space:]]desc: desc_valid not a pin of the model
slice_model_unread := ^model[[:space:]].*[[:space:]]FAIL[[:space:]]not read:

# case, model, expected verdict, pattern of the row
define slice_model_verdict
@mkdir -p $(READBACK_SLICE_SELFTEST)/$(1)
@if $(call readback_slice_model,slow,$(READBACK_SLICE_SELFTEST)/own,$(READBACK_SLICE_SELFTEST)/$(1),$(2),$(abspath $(READBACK_SLICE_SELFTEST_SPEF))); \
  then verdict=pass; else verdict=FAIL; fi; \
if [ $$verdict != $(3) ]; then \
  echo "FAIL $(1): the read-back gave $$verdict"; exit 1; \
elif grep -E '$(4)' $(READBACK_SLICE_SELFTEST)/$(1)/rows.tsv; then \
  echo "pass $(1): $$verdict as expected"; \
else \
  echo "FAIL $(1): $$verdict for another reason, see $(READBACK_SLICE_SELFTEST)/$(1)"; exit 1; \
fi
endef

.PHONY: handoff-readback-slice-selftest
handoff-readback-slice-selftest:
	@rm -rf $(READBACK_SLICE_SELFTEST)
	@mkdir -p $(READBACK_SLICE_SELFTEST)/own
	@test -f $(READBACK_SLICE_SELFTEST_MODEL) || { echo "no $(READBACK_SLICE_SELFTEST_MODEL)"; exit 1; }
	@$(READBACK_MAKE) -s $(FLAT_SEQ_LIBS)
	$(call readback_slice_own,slow,$(READBACK_SLICE_SELFTEST)/own,$(READBACK_SLICE_SELFTEST_SPEF),$(READBACK_SELFTEST_ARCS))
	CASE_MODEL=$(READBACK_SLICE_SELFTEST_MODEL) CASE_OUT=$(READBACK_SLICE_SELFTEST)/faults CASE_ARC_PIN=rtx_valid \
	  CASE_MISSING_PIN=desc_valid tclsh tests/cases/slice_model_faults.tcl
	$(call slice_model_verdict,good,$(READBACK_SLICE_SELFTEST_MODEL),pass,$(slice_model_good))
	$(call slice_model_verdict,scaled_arc,$(READBACK_SLICE_SELFTEST)/faults/scaled_arc.lib,FAIL,$(slice_model_scaled))
	$(call slice_model_verdict,missing_port,$(READBACK_SLICE_SELFTEST)/faults/missing_port.lib,FAIL,$(slice_model_missing))
	$(call slice_model_verdict,unreadable,$(READBACK_SLICE_SELFTEST)/faults/unreadable.lib,FAIL,$(slice_model_unread))

endif
