ifndef HANDOFF_MK
HANDOFF_MK := 1

SLICE_BUILD ?= $(BUILD)/slice
TOP_BUILD ?= $(BUILD)/top
SLICE_SYNTH ?= $(BUILD)/ack_slice/synth
TOP_SYNTH ?= $(BUILD)/ack_engine/synth

# power intent checks
UPF_BUILD := $(BUILD)/upf
UPF_THREADS ?= 2
UPF_CHECK = openroad -no_init -no_splash -threads $(UPF_THREADS) -exit upf/check.tcl
UPF_READER_FAULTS := \[(WARNING|ERROR) UPF-[0-9]+\]
UPF_TOP_RTL := rtl/top/ack_engine.sv

# The top is linked with the slice's abstract once layout has written it,
# and with a stand-in made from the slice's ports before.
UPF_SLICE_VIEW = $(if $(wildcard $(SLICE_BUILD)/ack_slice.lef),UPF_LEFS=$(SLICE_BUILD)/ack_slice.lef,UPF_BLACKBOX="ack_slice $(SLICE_SYNTH)/synth.v")

# clamp_pass is isolation_open || test_mode in the top's RTL
UPF_SIGNAL_CASES := {{u_sequencer.isolation_open* 0 test_mode 0} 0} {{u_sequencer.isolation_open* 1 test_mode 0} 1} \
  {{u_sequencer.isolation_open* 0 test_mode 1} 1}
UPF_TOP_ENV = UPF_TOP=ack_engine UPF_RTL=$(UPF_TOP_RTL) UPF_SWITCHED_MASTER=ack_slice UPF_BUMPS=flow/top/bumps.csv \
  UPF_SIGNAL_CASES="$(UPF_SIGNAL_CASES)"

# level, log, design variables
define upf_check
	mkdir -p $(UPF_BUILD)
	UPF_FILE=upf/$(1).upf UPF_OUT=$(abspath $(UPF_BUILD))/$(2) THREADS=$(UPF_THREADS) $(3) \
	  $(UPF_CHECK) > $(UPF_BUILD)/$(2).log 2>&1 \
	  || { grep -E 'UPF fault|Error' $(UPF_BUILD)/$(2).log | head -20; grep 'UPF check' $(UPF_BUILD)/$(2).log; \
	  mv $(UPF_BUILD)/$(2).log $(UPF_BUILD)/$(2).failed; exit 1; }
	@if grep -E '$(UPF_READER_FAULTS)' $(UPF_BUILD)/$(2).log; then \
	  echo "$(2): OpenROAD's UPF reader did not take the file"; mv $(UPF_BUILD)/$(2).log $(UPF_BUILD)/$(2).failed; exit 1; fi
	grep 'UPF check' $(UPF_BUILD)/$(2).log
endef

.PHONY: upf-check upf-check-final upf-selftest
upf-check: $(UPF_BUILD)/ack_slice_synth.log $(UPF_BUILD)/ack_engine_synth.log
upf-check-final: $(UPF_BUILD)/ack_slice_final.log $(UPF_BUILD)/ack_engine_final.log

$(UPF_BUILD)/ack_slice_synth.log: upf/ack_slice.upf upf/check.tcl $(SLICE_SYNTH)/synth.v
	$(call upf_check,ack_slice,ack_slice_synth,UPF_TOP=ack_slice UPF_NETLIST=$(SLICE_SYNTH)/synth.v)

$(UPF_BUILD)/ack_engine_synth.log: upf/ack_engine.upf upf/check.tcl $(TOP_SYNTH)/synth.v $(SLICE_SYNTH)/synth.v \
  $(UPF_TOP_RTL) flow/top/bumps.csv
	$(call upf_check,ack_engine,ack_engine_synth,$(UPF_TOP_ENV) UPF_NETLIST=$(TOP_SYNTH)/synth.v $(UPF_SLICE_VIEW))

# on the final layouts, where the supply pins are checked too
$(UPF_BUILD)/ack_slice_final.log: upf/ack_slice.upf upf/check.tcl $(SLICE_BUILD)/6_final.def
	$(call upf_check,ack_slice,ack_slice_final,UPF_TOP=ack_slice UPF_DEF=$(SLICE_BUILD)/6_final.def)

$(UPF_BUILD)/ack_engine_final.log: upf/ack_engine.upf upf/check.tcl $(TOP_BUILD)/6_final.def $(SLICE_BUILD)/ack_slice.lef \
  $(UPF_TOP_RTL) flow/top/bumps.csv
	$(call upf_check,ack_engine,ack_engine_final,$(UPF_TOP_ENV) UPF_DEF=$(TOP_BUILD)/6_final.def UPF_LEFS=$(SLICE_BUILD)/ack_slice.lef)

# the check must fail on faulty copies of the power intent, netlist and RTL
upf-selftest: upf/ack_engine.upf upf/check.tcl upf/selftest.sh $(TOP_SYNTH)/synth.v $(SLICE_SYNTH)/synth.v
	$(UPF_TOP_ENV) UPF_NETLIST=$(TOP_SYNTH)/synth.v $(UPF_SLICE_VIEW) THREADS=$(UPF_THREADS) \
	  upf/selftest.sh $(abspath $(UPF_BUILD))/faults

# hand-off views
# The views come from the final layout of each level and from the whole
# sign-off run that judged it: the run's layout netlist and its extraction
# are handed off as they stand, and the timing views are written from that
# extraction.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift sleep
HANDOFF_PROCESS_slow := SS
HANDOFF_PROCESS_typical := TT
HANDOFF_PROCESS_fast := FF

HANDOFF_SLICE_LAYOUT ?= $(SLICE_BUILD)
HANDOFF_TOP_LAYOUT ?= $(TOP_BUILD)
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/ack_slice
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/ack_engine

HANDOFF_RUN = HANDOFF_OUT=$(abspath $(dir $@)) HANDOFF_FLOW=$(abspath flow) THREADS=$(PNR_THREADS) $(PNR_RUN) handoff/views.tcl

# The sign-off run must have judged exactly the layout that is handed off,
# and must hold its layout netlist and the SPEF file of each corner. Its log
# changes only with the files, so the copies are redone only then.
# level, layout folder, sign-off run, other files that the run read
define handoff_run
$(HANDOFF)/$(1)/signoff.log: $(2)/6_final.def $(2)/6_final.gds $(4) handoff/signoff_run.tcl FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2)/6_final.def $(2)/6_final.gds $(4) $(3)/layout/final.v \
	  $(foreach process,SS TT FF,$(3)/parasitics/$(process).spef) 2>&1 \
	  | tclsh handoff/signoff_run.tcl $(3) $(2)/6_final.def $(2)/6_final.gds $(4) > $$@.new \
	  || { cat $$@.new; rm -f $$@.new; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/signoff.log
	cp $(3)/layout/final.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/signoff.log
	cp $(3)/parasitics/$$(HANDOFF_PROCESS_$$*).spef $$@
endef

$(eval $(call handoff_run,ack_slice,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_SIGNOFF),))
$(eval $(call handoff_run,ack_engine,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_SIGNOFF),\
  $(HANDOFF_SLICE_LAYOUT)/ack_slice.lef $(HANDOFF_SLICE_LAYOUT)/6_final.gds))

# level, layout folder, Liberty of the blocks inside by corner (% for the
# corner), outputs of the database session, its further variables
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(4) &: $(2)/6_final.odb handoff/views.tcl
	mkdir -p $$(dir $$@)
	HANDOFF_DESIGN=$(1) HANDOFF_VIEW=netlist HANDOFF_DB=$$(abspath $$<) $(5) $$(HANDOFF_RUN) \
	  > $(HANDOFF)/$(1)/netlist.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/netlist.log; rm -f $(4); exit 1; }

$(HANDOFF)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_slow.spef $(subst %,slow,$(3)) \
  $(wildcard constraints/$(1)*.sdc) handoff/views.tcl
	mkdir -p $$(dir $$@)
	HANDOFF_DESIGN=$(1) HANDOFF_VIEW=sdc HANDOFF_MODE=$$* HANDOFF_CORNER=slow HANDOFF_DB=$$(abspath $$<) \
	  HANDOFF_SPEF=$$(abspath $(HANDOFF)/$(1)/$(1)_slow.spef) HANDOFF_LIBS="$(abspath $(subst %,slow,$(3)))" \
	  HANDOFF_SDC=$$(abspath constraints/$(1)$$(if $$(filter func,$$*),,_$$*).sdc) $$(HANDOFF_RUN) \
	  > $(HANDOFF)/$(1)/sdc_$$*.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/sdc_$$*.log; rm -f $$@; exit 1; }
	@if grep -E '$$(PNR_SDC_FAULTS)' $(HANDOFF)/$(1)/sdc_$$*.log; then \
	  echo "$$*: the constraints name objects that do not exist"; rm -f $$@; exit 1; fi

# timing model of the level, each corner in a session of its own
$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_%.spef $(3) $$(HANDOFF_MODEL_SDC_$(1)) \
  $(wildcard constraints/$(1)*.sdc) handoff/views.tcl
	mkdir -p $$(dir $$@)
	HANDOFF_DESIGN=$(1) HANDOFF_VIEW=model HANDOFF_CORNER=$$* HANDOFF_DB=$$(abspath $$<) \
	  HANDOFF_SPEF=$$(abspath $(HANDOFF)/$(1)/$(1)_$$*.spef) HANDOFF_LIBS="$$(abspath $$(subst %,$$*,$(3)))" \
	  HANDOFF_SDC=$$(abspath $$(HANDOFF_MODEL_SDC_$(1))) $$(HANDOFF_RUN) > $(HANDOFF)/$(1)/model_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/model_$$*.log; rm -f $$@; exit 1; }
	@if grep -E '$$(PNR_SDC_FAULTS)' $(HANDOFF)/$(1)/model_$$*.log; then \
	  echo "$$*: the constraints name objects that do not exist"; rm -f $$@; exit 1; fi

$(HANDOFF)/$(1)/$(1).upf: upf/$(1).upf $(HANDOFF)/upf/$(1)_final.log
	mkdir -p $$(dir $$@)
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(4) $(HANDOFF)/$(1)/$(1).upf \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
endef

# The models carry no driving cell, so that no driver is counted into their
# arcs. The top's slices are timed by the slice's models of the hand-off.
HANDOFF_MODEL_SDC_ack_slice ?= constraints/ack_slice_views.sdc
HANDOFF_MODEL_SDC_ack_engine ?= constraints/ack_engine_views.sdc

$(eval $(call handoff_level,ack_slice,$(HANDOFF_SLICE_LAYOUT),,$(HANDOFF)/ack_slice/ack_slice_power.v,))
$(eval $(call handoff_level,ack_engine,$(HANDOFF_TOP_LAYOUT),$(HANDOFF)/ack_slice/ack_slice_%.lib,\
  $(HANDOFF)/ack_engine/ack_engine_power.v $(HANDOFF)/ack_engine/ack_engine.lef,HANDOFF_ABSTRACT=1))

# the slice's abstract, as its layout wrote it
$(HANDOFF)/ack_slice/ack_slice.lef: $(HANDOFF_SLICE_LAYOUT)/ack_slice.lef
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/ack_engine/bumps.csv: flow/top/bumps.csv
	mkdir -p $(dir $@)
	cp $< $@

HANDOFF_FILES += $(HANDOFF)/ack_slice/ack_slice.lef $(HANDOFF)/ack_engine/bumps.csv

# spare cells of each level: where they stand and what they hold, as the
# spare rules list and draw them
HANDOFF_SPARES := $(HANDOFF)/ack_slice/spare_ledger.tsv $(HANDOFF)/ack_slice/ack_slice_spares.png \
  $(HANDOFF)/ack_engine/spare_ledger.tsv $(HANDOFF)/ack_engine/ack_engine_spares.png
$(HANDOFF)/ack_slice/spare_ledger.tsv: $(HANDOFF_SLICE_LAYOUT)/spare_ledger.tsv
$(HANDOFF)/ack_engine/spare_ledger.tsv: $(HANDOFF_TOP_LAYOUT)/spare_ledger.tsv
$(HANDOFF)/ack_slice/ack_slice_spares.png: doc/img/ack_slice_spares.png
$(HANDOFF)/ack_engine/ack_engine_spares.png: doc/img/ack_engine_spares.png
$(HANDOFF_SPARES):
	mkdir -p $(dir $@)
	cp $< $@

HANDOFF_FILES += $(HANDOFF_SPARES)

# power intent, checked against the layouts that are handed off
# The checks keep their logs in the hand-off, whatever UPF_BUILD the command
# line gives, so that a hand-off of other layouts never finds them done.
$(HANDOFF)/upf/ack_slice_final.log: upf/ack_slice.upf upf/check.tcl $(HANDOFF_SLICE_LAYOUT)/6_final.def
	$(let UPF_BUILD,$(HANDOFF)/upf,\
	  $(call upf_check,ack_slice,ack_slice_final,UPF_TOP=ack_slice UPF_DEF=$(HANDOFF_SLICE_LAYOUT)/6_final.def))

$(HANDOFF)/upf/ack_engine_final.log: upf/ack_engine.upf upf/check.tcl $(HANDOFF_TOP_LAYOUT)/6_final.def \
  $(HANDOFF_SLICE_LAYOUT)/ack_slice.lef flow/top/bumps.csv $(UPF_TOP_RTL)
	$(let UPF_BUILD,$(HANDOFF)/upf,\
	  $(call upf_check,ack_engine,ack_engine_final,$(UPF_TOP_ENV) UPF_DEF=$(HANDOFF_TOP_LAYOUT)/6_final.def \
	  UPF_LEFS=$(HANDOFF_SLICE_LAYOUT)/ack_slice.lef))

.PHONY: handoff handoff-slice handoff-top
handoff: $(HANDOFF)/MANIFEST.sha256
handoff-slice: $(filter $(HANDOFF)/ack_slice/%,$(HANDOFF_FILES))
handoff-top: $(filter $(HANDOFF)/ack_engine/%,$(HANDOFF_FILES))

$(HANDOFF)/README.rst: handoff/README.rst
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/MANIFEST.sha256: $(HANDOFF_FILES) $(HANDOFF)/README.rst
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > MANIFEST.sha256
	@echo "hand-off: $(words $^) files in $(HANDOFF)"

# read-back of the hand-off views
# The views are read as they stand, and the sub-makes hold the synthesized
# and hand-off netlists old, so that nothing upstream is made again. A part
# that stops early leaves no rows.tsv, which fails the summary.
READBACK ?= $(BUILD)/readback
READBACK_THREADS ?= 2
READBACK_JOBS ?= 1
READBACK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(HANDOFF) READBACK=$(READBACK)
READBACK_HELD = -o $(SLICE_SYNTH)/synth.v -o $(TOP_SYNTH)/synth.v
READBACK_HEADER := check	file	mode	corner	value	verdict	detail

READBACK_TIMING := $(foreach level,slice top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(READBACK)/timing/$(level)_$(mode)_$(corner)/rows.tsv)))
READBACK_MODEL := $(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/model/$(corner)/rows.tsv)
READBACK_ROWS := $(READBACK)/manifest/rows.tsv $(READBACK_TIMING) $(READBACK_MODEL) \
  $(foreach design,ack_slice ack_engine,$(READBACK)/equivalence/$(design)/rows.tsv $(READBACK)/upf/$(design)/rows.tsv)
READBACK_MODEL_HEADER := corner	group	ports	setup flat	setup model	difference	hold flat	hold model	difference	verdict	detail

# check, file, verdict, detail, into the row file $@
readback_row = printf '%s\t%s\t-\t-\t-\t%s\t%s\n' '$(1)' '$(2)' "$(3)" "$(4)" >> $@

.PHONY: handoff-readback
handoff-readback:
	@rm -rf $(READBACK)
	@mkdir -p $(READBACK)
	@$(READBACK_MAKE) -s $(or $(FLAT_SEQ_LIBS),$(error the read-back needs the sequential libraries of scripts/checks.mk))
	-@$(READBACK_MAKE) -k -j$(READBACK_JOBS) $(READBACK_ROWS)
	@echo "hand-off: $(abspath $(HANDOFF))" > $(READBACK)/summary.txt
	@printf '%s\t%s\t-\t-\t-\tnot read\t%s\n' \
	  GDS 'ack_slice.gds ack_engine.gds' 'the SRAMs are empty cells until the memory layouts are merged' \
	  netlist 'ack_slice_power.v ack_engine_power.v' 'for LVS and power-aware simulation' > $(READBACK)/not_read.tsv
	-@echo "model against flat timing, slack in ps" > $(READBACK)/model.txt
	-@tclsh scripts/check_table.tcl "$(READBACK_MODEL_HEADER)" $(READBACK)/model.txt $(READBACK_MODEL:rows.tsv=model.tsv)
	-@echo "slice model against the slice's own timing, slack in ps" > $(READBACK)/slice_model.txt
	-@tclsh scripts/check_table.tcl "$(READBACK_SLICE_HEADER)" $(READBACK)/slice_model.txt $(READBACK_SLICE_TABLES)
	@tclsh scripts/check_table.tcl "$(READBACK_HEADER)" $(READBACK)/summary.txt $(READBACK_ROWS) $(READBACK)/not_read.tsv

$(READBACK)/manifest/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@if (cd $(HANDOFF) && sha256sum --check --strict MANIFEST.sha256) > $(@D)/session.log 2>&1; then \
	  $(call readback_row,manifest,MANIFEST.sha256,pass,$$(grep -c ': OK$$' $(@D)/session.log) files with their sums); \
	else \
	  $(call readback_row,manifest,MANIFEST.sha256,FAIL,$$(grep -v ': OK$$' $(@D)/session.log | head -3 | tr '\n' ' ')); fi

# level_mode_corner
readback_part = $(word $(1),$(subst _, ,$*))
$(READBACK)/timing/%/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-READBACK_LEVEL=$(call readback_part,1) READBACK_MODE=$(call readback_part,2) READBACK_CORNER=$(call readback_part,3) \
	  READBACK_HANDOFF=$(abspath $(HANDOFF)) READBACK_OUT=$(abspath $(@D)) READBACK_SEQ_DIR=$(abspath $(FLAT_BUILD)/lib) \
	  THREADS=$(READBACK_THREADS) openroad -no_init -no_splash -exit handoff/readback.tcl > $(@D)/session.log 2>&1
	@if grep -qE '$(PNR_SDC_FAULTS)' $(@D)/session.log; then \
	  $(call readback_row,constraints,$(call readback_part,2),FAIL,names that match nothing in $(@D)/session.log); fi

# timing model of the top against flat timing of its ports
# Flat timing reads the netlists and parasitics of both levels, those of the
# hand-off unless named here, and the top's functional constraints. In a
# parasitics path {corner} stands for slow, typical or fast and {process}
# for SS, TT or FF. It writes each port's slack for a rising and a falling
# edge and the wrapper's constraints, in which every port delay counts from
# the clock edge. The model is then timed in a wrapper under those
# constraints. A model more optimistic than flat timing by more than
# READBACK_MODEL_SETUP or READBACK_MODEL_HOLD (ps) at any port and edge
# fails, at the corners where that check signs the design off: setup at the
# slow corner, hold at the slow and the fast one. Elsewhere the difference
# is recorded only.
READBACK_MODEL_SETUP ?= 5
READBACK_MODEL_HOLD ?= 5
READBACK_MODEL_SETUP_CORNERS ?= slow
READBACK_MODEL_HOLD_CORNERS ?= slow fast
READBACK_FLAT_TOP_NETLIST ?= $(HANDOFF)/ack_engine/ack_engine.v
READBACK_FLAT_TOP_SPEF ?= $(HANDOFF)/ack_engine/ack_engine_{corner}.spef
READBACK_FLAT_SLICE_NETLIST ?= $(HANDOFF)/ack_slice/ack_slice.v
READBACK_FLAT_SLICE_SPEF ?= $(HANDOFF)/ack_slice/ack_slice_{corner}.spef
READBACK_PROCESS_slow := SS
READBACK_PROCESS_typical := TT
READBACK_PROCESS_fast := FF

# corner, path
readback_path = $(abspath $(subst {corner},$(1),$(subst {process},$(READBACK_PROCESS_$(1)),$(2))))

# corner, output folder, further variables
readback_flat = TIMING_LEVEL=flat TIMING_CORNER=$(READBACK_PROCESS_$(1)) TIMING_SEQ_DIR=$(abspath $(FLAT_BUILD)/lib) \
  TOP_NETLIST=$(abspath $(READBACK_FLAT_TOP_NETLIST)) TOP_SPEF=$(call readback_path,$(1),$(READBACK_FLAT_TOP_SPEF)) \
  SLICE_NETLIST=$(abspath $(READBACK_FLAT_SLICE_NETLIST)) SLICE_SPEF=$(call readback_path,$(1),$(READBACK_FLAT_SLICE_SPEF)) \
  PORT_TIMING_SDC=$(abspath constraints/ack_engine.sdc) PORT_TIMING_OUT=$(abspath $(2)) $(3) \
  sta -no_splash -threads $(READBACK_THREADS) -exit handoff/port_timing.tcl > $(2)/session.log 2>&1

# corner, flat timing folder, output folder, further variables
readback_model = READBACK_LEVEL=model READBACK_MODE=func READBACK_CORNER=$(1) READBACK_HANDOFF=$(abspath $(HANDOFF)) \
  READBACK_FLAT=$(abspath $(2)) READBACK_OUT=$(abspath $(3)) READBACK_SEQ_DIR=$(abspath $(FLAT_BUILD)/lib) \
  READBACK_MODEL_SETUP=$(READBACK_MODEL_SETUP) READBACK_MODEL_HOLD=$(READBACK_MODEL_HOLD) \
  READBACK_MODEL_SETUP_CORNERS='$(READBACK_MODEL_SETUP_CORNERS)' READBACK_MODEL_HOLD_CORNERS='$(READBACK_MODEL_HOLD_CORNERS)' $(4) \
  THREADS=$(READBACK_THREADS) openroad -no_init -no_splash -exit handoff/readback.tcl > $(3)/session.log 2>&1

$(READBACK)/model/%/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/flat
	-$(call readback_flat,$*,$(@D)/flat)
	-$(call readback_model,$*,$(@D)/flat,$(@D))
	@if grep -qE '$(PNR_SDC_FAULTS)' $(@D)/session.log; then \
	  $(call readback_row,constraints,wrapper.sdc,FAIL,names that match nothing in $(@D)/session.log); fi

# The read-back of the model must pass the slow model and fail on a copy
# with one arc 20% faster, on one without the pin pwr_sw_req and on one cut
# off halfway. The model writer leaves out the full adder's arcs from CON to
# SN, which makes the model optimistic at cqe_ready, so flat timing leaves
# them out here too. The selftest then judges the comparison alone.
READBACK_SELFTEST := $(READBACK)/selftest
READBACK_FAULTS := $(READBACK_SELFTEST)/faults
READBACK_SELFTEST_ARCS := PORT_TIMING_DISABLE='*/FAx1_ASAP7_75t_* CON SN'

# case, model, expected verdict, pattern of the row
define model_verdict
@mkdir -p $(READBACK_SELFTEST)/$(1)
@if $(call readback_model,slow,$(READBACK_SELFTEST)/flat,$(READBACK_SELFTEST)/$(1),READBACK_MODEL_LIB=$(abspath $(2))); \
  then verdict=pass; else verdict=FAIL; fi; \
if [ $$verdict != $(3) ]; then \
  echo "FAIL $(1): the read-back gave $$verdict"; exit 1; \
elif grep -E '$(4)' $(READBACK_SELFTEST)/$(1)/rows.tsv; then \
  echo "pass $(1): $$verdict as expected"; \
else \
  echo "FAIL $(1): $$verdict for another reason, see $(READBACK_SELFTEST)/$(1)"; exit 1; \
fi
endef

.PHONY: handoff-readback-selftest
handoff-readback-selftest:
	@rm -rf $(READBACK_SELFTEST)
	@mkdir -p $(READBACK_SELFTEST)/flat
	@test -f $(HANDOFF)/ack_engine/ack_engine_slow.lib || { echo "no $(HANDOFF)/ack_engine/ack_engine_slow.lib"; exit 1; }
	@$(READBACK_MAKE) -s $(FLAT_SEQ_LIBS)
	$(call readback_flat,slow,$(READBACK_SELFTEST)/flat,$(READBACK_SELFTEST_ARCS))
	CASE_MODEL=$(HANDOFF)/ack_engine/ack_engine_slow.lib CASE_OUT=$(READBACK_FAULTS) tclsh tests/cases/timing_model_faults.tcl
	$(call model_verdict,good,$(HANDOFF)/ack_engine/ack_engine_slow.lib,pass,^model[[:space:]].*[[:space:]]pass[[:space:]])
	$(call model_verdict,scaled_arc,$(READBACK_FAULTS)/scaled_arc.lib,FAIL,^model[[:space:]].*[[:space:]]FAIL[[:space:]].*cqe setup \+[0-9.]+ ps at cqe_valid (rise|fall))
	$(call model_verdict,missing_port,$(READBACK_FAULTS)/missing_port.lib,FAIL,^model[[:space:]].*[[:space:]]FAIL[[:space:]].*pwr_sw: pwr_sw_req without setup timing in the model)
	$(call model_verdict,unreadable,$(READBACK_FAULTS)/unreadable.lib,FAIL,^model[[:space:]].*[[:space:]]FAIL[[:space:]]not read: )

$(READBACK)/equivalence/ack_slice/rows.tsv: FORCE
	@rm -rf $(@D) $(READBACK)/verif
	@mkdir -p $(@D) $(READBACK)/verif/ack_slice
	@if cp $(HANDOFF)/ack_slice/ack_slice.v $(READBACK)/verif/ack_slice/layout.v && \
	  $(READBACK_MAKE) $(READBACK_HELD) -o $(READBACK)/verif/ack_slice/layout.v VERIF=$(READBACK)/verif \
	  EQ_THREADS=$(READBACK_THREADS) equivalence-slice > $(@D)/session.log 2>&1; then \
	  $(call readback_row,equivalence,ack_slice.v,pass,equal to the RTL); \
	else $(call readback_row,equivalence,ack_slice.v,FAIL,see $(@D)/session.log); fi

$(READBACK)/equivalence/ack_engine/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@if [ -f $(HANDOFF)/ack_engine/ack_engine.v ] && \
	  $(READBACK_MAKE) $(READBACK_HELD) -o $(HANDOFF)/ack_engine/ack_engine.v EQ_TOP_NETLIST=$(HANDOFF)/ack_engine/ack_engine.v \
	  VERIF=$(READBACK)/verif-top EQ_THREADS=$(READBACK_THREADS) equivalence-top > $(@D)/session.log 2>&1; then \
	  $(call readback_row,equivalence,ack_engine.v,pass,equal to the RTL with the slices as black boxes); \
	else $(call readback_row,equivalence,ack_engine.v,FAIL,see $(@D)/session.log); fi

# power intent against the hand-off netlists, slice abstract and bump map
$(READBACK)/upf/%/rows.tsv: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@if $(READBACK_MAKE) readback-upf-$* > $(@D)/session.log 2>&1; then \
	  $(call readback_row,upf,$*.upf,pass,$$(grep '^UPF check: .* passed' $(READBACK)/upf/check/$*.log)); \
	else $(call readback_row,upf,$*.upf,FAIL,see $(@D)/session.log); fi

.PHONY: readback-upf-ack_slice readback-upf-ack_engine
readback-upf-ack_slice:
	$(let UPF_BUILD,$(READBACK)/upf/check,\
	  $(call upf_check,ack_slice,ack_slice,UPF_TOP=ack_slice UPF_FILE=$(HANDOFF)/ack_slice/ack_slice.upf \
	  UPF_NETLIST=$(HANDOFF)/ack_slice/ack_slice.v))

readback-upf-ack_engine:
	$(let UPF_BUILD,$(READBACK)/upf/check,\
	  $(call upf_check,ack_engine,ack_engine,$(UPF_TOP_ENV) UPF_FILE=$(HANDOFF)/ack_engine/ack_engine.upf \
	  UPF_BUMPS=$(HANDOFF)/ack_engine/bumps.csv UPF_NETLIST=$(HANDOFF)/ack_engine/ack_engine.v \
	  UPF_LEFS=$(HANDOFF)/ack_slice/ack_slice.lef))

endif
