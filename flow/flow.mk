ifndef FLOW_MK
FLOW_MK := 1

SLICE_BUILD := $(BUILD)/slice
SLICE_NETLIST ?= $(BUILD)/ack_slice/synth/synth.v
SLICE_SDC ?= constraints/ack_slice_flow.sdc
SLICE_VIEW_SDC ?= constraints/ack_slice_views.sdc
SLICE_CONSTRAINTS := $(wildcard constraints/ack_slice*.sdc)
SLICE_ENV = SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_VIEW_SDC=$(abspath $(SLICE_VIEW_SDC)) THREADS=$(PNR_THREADS)
SLICE_SCRIPTS := flow/common/physical.tcl flow/common/liberty.tcl flow/common/timing.tcl flow/common/scan.tcl \
  flow/common/reports.tcl flow/common/checks.tcl flow/slice/settings.tcl
SLICE_STAGE_INPUTS := $(SLICE_CONSTRAINTS) $(SLICE_SCRIPTS)
SLICE_VIEWS := $(SLICE_BUILD)/ack_slice.lef $(foreach corner,slow typical fast,$(SLICE_BUILD)/ack_slice_$(corner).lib)

.PHONY: slice-floorplan slice-gpl slice-spares slice-place slice-cts slice-route slice-final slice-views slice-picture \
  check-floorplan-slice test-check-floorplan test-check-sram-clocks
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-gpl: $(SLICE_BUILD)/3_1_global.odb
slice-spares: $(SLICE_BUILD)/3_2_spares.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-final: $(SLICE_BUILD)/6_final.gds doc/img/ack_slice.png
slice-views: $(SLICE_VIEWS)

# Each stage starts from the database of the one before. The settings and
# constraints are read by every stage, so a change there redoes them all.
$(SLICE_BUILD)/2_floorplan.odb: $(call stamp,$(SLICE_NETLIST) $(SLICE_CONSTRAINTS) $(SLICE_SCRIPTS) \
  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/pdn.tcl)
$(SLICE_BUILD)/3_1_global.odb: $(call stamp,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_STAGE_INPUTS) flow/slice/global.tcl)
$(SLICE_BUILD)/3_2_spares.odb: $(call stamp,$(SLICE_BUILD)/3_1_global.odb $(SLICE_STAGE_INPUTS) flow/slice/spares.tcl \
  flow/common/spares.tcl flow/common/spares.tsv flow/common/spare_points.py)
$(SLICE_BUILD)/3_place.odb: $(call stamp,$(SLICE_BUILD)/3_2_spares.odb $(SLICE_STAGE_INPUTS) flow/slice/place.tcl \
  flow/common/adders.tcl)
$(SLICE_BUILD)/4_cts.odb: $(call stamp,$(SLICE_BUILD)/3_place.odb $(SLICE_STAGE_INPUTS) flow/slice/cts.tcl \
  flow/common/clock.tcl flow/common/adders.tcl)
$(SLICE_BUILD)/5_1_global_route.odb: $(call stamp,$(SLICE_BUILD)/4_cts.odb $(SLICE_STAGE_INPUTS) flow/slice/route_global.tcl)
$(SLICE_BUILD)/5_route.odb: $(call stamp,$(SLICE_BUILD)/5_1_global_route.odb $(SLICE_STAGE_INPUTS) flow/slice/route.tcl)
$(SLICE_BUILD)/6_final.odb: $(call stamp,$(SLICE_BUILD)/5_route.odb $(SLICE_STAGE_INPUTS) flow/slice/final.tcl)

$(SLICE_BUILD)/2_floorplan.odb: slice_script = flow/slice/floorplan.tcl
$(SLICE_BUILD)/3_1_global.odb: slice_script = flow/slice/global.tcl
$(SLICE_BUILD)/3_2_spares.odb: slice_script = flow/slice/spares.tcl
$(SLICE_BUILD)/3_place.odb: slice_script = flow/slice/place.tcl
$(SLICE_BUILD)/4_cts.odb: slice_script = flow/slice/cts.tcl
$(SLICE_BUILD)/5_1_global_route.odb: slice_script = flow/slice/route_global.tcl
$(SLICE_BUILD)/5_route.odb: slice_script = flow/slice/route.tcl
$(SLICE_BUILD)/6_final.odb: slice_script = flow/slice/final.tcl

# A stage also fails where the constraints name something that is not there.
$(SLICE_BUILD)/%.odb:
	mkdir -p $(SLICE_BUILD)
	rm -f $@
	$(SLICE_ENV) $(PNR_RUN) $(slice_script) > $(SLICE_BUILD)/$*.log 2>&1 || { tail -20 $(SLICE_BUILD)/$*.log; exit 1; }
	@if grep -E '$(PNR_SDC_FAULTS)' $(SLICE_BUILD)/$*.log; then \
	  echo "$*: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(SLICE_BUILD)/%.def: $(SLICE_BUILD)/%.odb ;
$(SLICE_BUILD)/6_final.spef $(SLICE_BUILD)/6_final.v: $(SLICE_BUILD)/6_final.odb ;

# The SRAMs have no layout in the kit, so they stay empty cells in the GDS.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64,$(SLICE_PLATFORM)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach flavour,R L SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(SLICE_BUILD)/6_final.gds: $(call stamp,$(SLICE_BUILD)/6_final.def flow/common/gds.py)
	klayout -zz -r flow/common/gds.py -rd def_file=$(SLICE_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(SLICE_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd cell_gds_files="$(SLICE_CELL_GDS)" -rd empty_cells='fakeregfile_.*' \
	  > $(SLICE_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/6_final_gds.log; rm -f $@; exit 1; }
	tail -1 $(SLICE_BUILD)/6_final_gds.log

# block views for the top, each Liberty corner in a session of its own
slice_view = $(if $(filter %.lef,$@),abstract,$(patsubst ack_slice_%.lib,%,$(notdir $@)))
$(SLICE_VIEWS): $(call stamp,$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_VIEW_SDC) flow/slice/views.tcl)
	$(SLICE_ENV) SLICE_VIEW=$(slice_view) $(PNR_RUN) flow/slice/views.tcl > $(SLICE_BUILD)/view_$(slice_view).log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/view_$(slice_view).log; exit 1; }
	@if grep -E '$(PNR_SDC_FAULTS)' $(SLICE_BUILD)/view_$(slice_view).log; then \
	  echo "$(slice_view): the constraints name objects that do not exist"; rm -f $@; exit 1; fi

# pictures of the placed and the routed slice for the documents
slice-picture: doc/img/ack_slice_place.png
doc/img/ack_slice_place.png: $(SLICE_BUILD)/3_place.def
doc/img/ack_slice.png: $(SLICE_BUILD)/6_final.def
doc/img/ack_slice_place.png doc/img/ack_slice.png: flow/common/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$(abspath $(filter %.def,$^)) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/picture.log; exit 1; }

check-floorplan-slice: $(SLICE_BUILD)/3_place.def
	CHECK_DEF=$< CHECK_SETTINGS=flow/slice/settings.tcl CHECK_LIMITS=signoff/ack_slice.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The SRAM clock check of the tree stage must reject a bypassed pin.
test-check-sram-clocks: $(SLICE_BUILD)/4_cts.def
	CASE_DEF=$< CASE_MACRO=u_ring0.u_macro openroad -no_init -no_splash -exit tests/cases/sram_clock_bypass.tcl

# the check must also fail on faulty copies of the placed slice
test-check-floorplan: $(SLICE_BUILD)/3_place.def
	tests/test_check_floorplan.sh $<

include flow/top/top.mk

endif
