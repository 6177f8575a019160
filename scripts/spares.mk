ifndef SPARES_MK
SPARES_MK := 1

SLICE_BUILD ?= $(BUILD)/slice
TOP_BUILD ?= $(BUILD)/top
TOP_SLICE_LEF ?= $(BUILD)/slice/ack_slice.lef

# views of the cells and macros, and the typical RVT Liberty for the
# functions of the cells that the fit map names
SPARE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SPARE_LEFS := $(foreach flavour,R L SL,$(SPARE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39,$(SPARE_PLATFORM)/lef/$(macro).lef)
SPARE_LIBERTY := $(foreach group,AO_RVT_TT_nldm_211120.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
  SIMPLE_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz SEQ_RVT_TT_nldm_220123.lib,\
  $(SPARE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))
SPARE_CONTENTS := flow/common/spares.tsv
SPARE_FIT_MAP := scripts/spare_fit.tsv
SPARE_SCRIPTS := scripts/spares/layout.py $(SPARE_CONTENTS)
SPARE_FAULTS ?= $(BUILD)/spare_faults

# the layouts, ledgers and plans checked, each level's final ones unless given
SPARE_SLICE_DEF ?= $(SLICE_BUILD)/6_final.def
SPARE_SLICE_LEDGER ?= $(SLICE_BUILD)/spare_ledger.tsv
SPARE_SLICE_PLAN ?= $(SLICE_BUILD)/spares_plan.tsv
SPARE_TOP_DEF ?= $(TOP_BUILD)/6_final.def
SPARE_TOP_LEDGER ?= $(TOP_BUILD)/spare_ledger.tsv
SPARE_TOP_PLAN ?= $(TOP_BUILD)/spares_plan.tsv

.PHONY: spare-ledgers check-spares-slice check-spares-top check-spare-fit \
  test-check-spares-slice test-check-spares-top test-check-spare-fit
spare-ledgers: $(SLICE_BUILD)/spare_ledger.tsv $(TOP_BUILD)/spare_ledger.tsv

$(SLICE_BUILD)/spare_ledger.tsv: $(SLICE_BUILD)/6_final.def scripts/spares/ledger.py $(SPARE_SCRIPTS)
	python3 scripts/spares/ledger.py --def $< --lef $(SPARE_LEFS) --contents $(SPARE_CONTENTS) --out $@

$(TOP_BUILD)/spare_ledger.tsv: $(TOP_BUILD)/6_final.def $(TOP_SLICE_LEF) scripts/spares/ledger.py $(SPARE_SCRIPTS)
	python3 scripts/spares/ledger.py --def $< --lef $(SPARE_LEFS) $(TOP_SLICE_LEF) --contents $(SPARE_CONTENTS) --out $@

SPARE_SLICE_ENV = SPARE_DEF=$(SPARE_SLICE_DEF) SPARE_LEDGER=$(SPARE_SLICE_LEDGER) SPARE_PLAN=$(SPARE_SLICE_PLAN) \
  SPARE_SETTINGS=flow/slice/settings.tcl SPARE_HALO=halo_width SPARE_LEFS="$(SPARE_LEFS)" \
  SPARE_LIBERTY="$(SPARE_LIBERTY)" SPARE_FIT_MAP=$(SPARE_FIT_MAP)
# The top's SRAMs have no placement halo of their own: the rows stop
# row_halo short of them, so that is the halo a cluster stands outside.
SPARE_TOP_ENV = SPARE_DEF=$(SPARE_TOP_DEF) SPARE_LEDGER=$(SPARE_TOP_LEDGER) SPARE_PLAN=$(SPARE_TOP_PLAN) \
  SPARE_SETTINGS=flow/top/settings.tcl SPARE_HALO=row_halo SPARE_LEFS="$(SPARE_LEFS) $(TOP_SLICE_LEF)"

check-spares-slice: $(SPARE_SLICE_DEF) $(SPARE_SLICE_LEDGER)
	python3 scripts/spares/check.py --def $(SPARE_SLICE_DEF) --lef $(SPARE_LEFS) --ledger $(SPARE_SLICE_LEDGER) \
	  --contents $(SPARE_CONTENTS) --plan $(SPARE_SLICE_PLAN) --settings flow/slice/settings.tcl --halo-setting halo_width

check-spares-top: $(SPARE_TOP_DEF) $(SPARE_TOP_LEDGER) $(TOP_SLICE_LEF)
	python3 scripts/spares/check.py --def $(SPARE_TOP_DEF) --lef $(SPARE_LEFS) $(TOP_SLICE_LEF) \
	  --ledger $(SPARE_TOP_LEDGER) --contents $(SPARE_CONTENTS) --plan $(SPARE_TOP_PLAN) \
	  --settings flow/top/settings.tcl --halo-setting row_halo

# release 1.2's change of the slice in the free spares near the post path
check-spare-fit: $(SPARE_SLICE_DEF) $(SPARE_SLICE_LEDGER)
	python3 scripts/spares/fit.py --def $(SPARE_SLICE_DEF) --lef $(SPARE_LEFS) --ledger $(SPARE_SLICE_LEDGER) \
	  --contents $(SPARE_CONTENTS) --map $(SPARE_FIT_MAP) --liberty $(SPARE_LIBERTY)

# each check must fail on faulty copies of the final layout
test-check-spares-slice: $(SPARE_SLICE_DEF) $(SPARE_SLICE_LEDGER)
	$(SPARE_SLICE_ENV) tests/test_check_spares.sh slice $(SPARE_FAULTS)/slice

test-check-spares-top: $(SPARE_TOP_DEF) $(SPARE_TOP_LEDGER) $(TOP_SLICE_LEF)
	$(SPARE_TOP_ENV) tests/test_check_spares.sh top $(SPARE_FAULTS)/top

test-check-spare-fit: $(SPARE_SLICE_DEF) $(SPARE_SLICE_LEDGER)
	$(SPARE_SLICE_ENV) tests/test_check_spares.sh fit $(SPARE_FAULTS)/fit

endif
