ifndef FLOW_MK
FLOW_MK := 1

SLICE_BUILD := $(BUILD)/slice
SLICE_NETLIST ?= $(BUILD)/ack_slice/synth/synth.v
SLICE_SDC ?= constraints/ack_slice_flow.sdc
SLICE_CONSTRAINTS := $(wildcard constraints/ack_slice*.sdc)
SLICE_ENV = SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) THREADS=$(PNR_THREADS)
SLICE_SCRIPTS := flow/common/physical.tcl flow/common/timing.tcl flow/common/scan.tcl flow/common/reports.tcl \
  flow/slice/settings.tcl

.PHONY: slice-floorplan slice-place slice-picture check-floorplan-slice test-check-floorplan
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb

# each stage starts from the database of the one before
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_CONSTRAINTS) $(SLICE_SCRIPTS) \
  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/pdn.tcl
$(SLICE_BUILD)/3_1_global.odb: $(SLICE_BUILD)/2_floorplan.odb flow/slice/global.tcl
$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_1_global.odb flow/slice/place.tcl

$(SLICE_BUILD)/2_floorplan.odb: slice_script = flow/slice/floorplan.tcl
$(SLICE_BUILD)/3_1_global.odb: slice_script = flow/slice/global.tcl
$(SLICE_BUILD)/3_place.odb: slice_script = flow/slice/place.tcl

$(SLICE_BUILD)/%.odb:
	mkdir -p $(SLICE_BUILD)
	$(SLICE_ENV) $(PNR_RUN) $(slice_script) > $(SLICE_BUILD)/$*.log 2>&1 || { tail -20 $(SLICE_BUILD)/$*.log; exit 1; }

$(SLICE_BUILD)/%.def: $(SLICE_BUILD)/%.odb ;

# picture of the placed slice for the documents
slice-picture: doc/img/ack_slice_place.png
doc/img/ack_slice_place.png: $(SLICE_BUILD)/3_place.def flow/common/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/picture.log; exit 1; }

check-floorplan-slice: $(SLICE_BUILD)/3_place.def
	CHECK_DEF=$< CHECK_SETTINGS=flow/slice/settings.tcl CHECK_LIMITS=signoff/ack_slice.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the check must also fail on faulty copies of the placed slice
test-check-floorplan: $(SLICE_BUILD)/3_place.def
	tests/test_check_floorplan.sh $<

endif
