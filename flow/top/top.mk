ifndef TOP_MK
TOP_MK := 1

TOP_BUILD := $(BUILD)/top
TOP_NETLIST ?= $(BUILD)/ack_engine/synth/synth.v
TOP_SDC ?= constraints/ack_engine_flow.sdc
TOP_SLICE_LEF ?= $(BUILD)/slice/ack_slice.lef
TOP_SLICE_LIB_SLOW ?= $(BUILD)/slice/ack_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(BUILD)/slice/ack_slice_fast.lib
TOP_SLICE_GDS ?= $(BUILD)/slice/6_final.gds
TOP_BUMP_MAP := flow/top/bumps.csv
TOP_SCRIPTS := flow/top/settings.tcl flow/common/physical.tcl
TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB_SLOW)) \
  SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) \
  TOP_BUMP_MAP=$(abspath $(TOP_BUMP_MAP)) THREADS=$(TOP_PNR_THREADS) TOP_PNR_SETUP='$(TOP_PNR_SETUP)'

TOP_TIMING := $(TOP_SDC) $(wildcard constraints/ack_engine*.sdc) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) \
  flow/top/timing.tcl flow/common/timing.tcl flow/common/liberty.tcl flow/common/reports.tcl

.PHONY: top-floorplan top-pdn top-gpl top-spares top-place top-cts top-route top-final top-ir top-bumps top-bump-sources top-picture
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-gpl: $(TOP_BUILD)/3_1_global.odb
top-spares: $(TOP_BUILD)/3_2_spares.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.gds doc/img/ack_engine.png
top-ir: $(TOP_BUILD)/6_final_ir.rpt

$(TOP_BUILD)/1_floorplan.odb: $(call stamp,$(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SCRIPTS) \
  flow/top/floorplan.tcl flow/top/pins.tsv)

# The pin table is written from release 1.3's final layout, whose pins the
# top keeps.
.PHONY: top-pin-table
top-pin-table: release-1-3
	python3 scripts/pin_table.py $(RELEASE_1_3)/build/top/6_final.def \
	  --source "release 1.3's final top layout (commit $(RELEASE_1_3_COMMIT), top/6_final.def)" > flow/top/pins.tsv
$(TOP_BUILD)/2_pdn.odb: $(call stamp,$(TOP_BUILD)/1_floorplan.odb $(TOP_BUMP_MAP) $(TOP_SCRIPTS) \
  flow/top/pdn.tcl)
$(TOP_BUILD)/3_1_global.odb: $(call stamp,$(TOP_BUILD)/2_pdn.odb $(TOP_SDC) $(wildcard \
  constraints/ack_engine*.sdc) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) $(TOP_SCRIPTS) flow/top/global.tcl \
  flow/top/scan.tcl flow/top/ports.tcl flow/common/timing.tcl flow/common/scan.tcl flow/common/reports.tcl)
$(TOP_BUILD)/3_2_spares.odb: $(call stamp,$(TOP_BUILD)/3_1_global.odb $(TOP_SCRIPTS) flow/top/spares.tcl \
  flow/common/spares.tcl flow/common/spares.tsv flow/common/spare_points.py)
$(TOP_BUILD)/3_place.odb: $(call stamp,$(TOP_BUILD)/3_2_spares.odb $(TOP_TIMING) $(TOP_SCRIPTS) flow/top/place.tcl \
  flow/common/adders.tcl)

$(TOP_BUILD)/4_cts.odb: $(call stamp,$(TOP_BUILD)/3_place.odb $(TOP_TIMING) $(TOP_SCRIPTS) flow/top/cts.tcl \
  flow/top/clock.tcl flow/common/clock.tcl flow/common/adders.tcl)
$(TOP_BUILD)/5_1_global_route.odb: $(call stamp,$(TOP_BUILD)/4_cts.odb $(TOP_TIMING) $(TOP_SCRIPTS) \
  flow/top/route_global.tcl)
$(TOP_BUILD)/5_route.odb: $(call stamp,$(TOP_BUILD)/5_1_global_route.odb $(TOP_TIMING) $(TOP_SCRIPTS) \
  flow/top/route.tcl)
$(TOP_BUILD)/6_final.odb: $(call stamp,$(TOP_BUILD)/5_route.odb $(TOP_TIMING) $(TOP_SCRIPTS) \
  flow/top/final.tcl)

$(TOP_BUILD)/1_floorplan.odb: top_script = flow/top/floorplan.tcl
$(TOP_BUILD)/2_pdn.odb: top_script = flow/top/pdn.tcl
$(TOP_BUILD)/3_1_global.odb: top_script = flow/top/global.tcl
$(TOP_BUILD)/3_2_spares.odb: top_script = flow/top/spares.tcl
$(TOP_BUILD)/3_place.odb: top_script = flow/top/place.tcl
$(TOP_BUILD)/4_cts.odb: top_script = flow/top/cts.tcl
$(TOP_BUILD)/5_1_global_route.odb: top_script = flow/top/route_global.tcl
$(TOP_BUILD)/5_route.odb: top_script = flow/top/route.tcl
$(TOP_BUILD)/6_final.odb: top_script = flow/top/final.tcl

# A stage that stops leaves no database behind, and one whose log shows
# constraints naming what is not there fails too.
$(TOP_BUILD)/%.odb:
	mkdir -p $(TOP_BUILD)
	rm -f $@
	$(TOP_ENV) $(TOP_PNR_RUN) $(top_script) > $(TOP_BUILD)/$*.log 2>&1 || { tail -20 $(TOP_BUILD)/$*.log; rm -f $@; exit 1; }
	$(if $(PNR_SDC_FAULTS),@if grep -E '$(PNR_SDC_FAULTS)' $(TOP_BUILD)/$*.log; then \
	  echo "$*: the constraints name objects that do not exist"; rm -f $@; exit 1; fi)

$(TOP_BUILD)/%.def: $(TOP_BUILD)/%.odb ;
$(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb ;

# The slice's GDS goes in as a child cell. The SRAMs have no layout in the
# kit, so they stay empty cells.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64,$(TOP_PLATFORM)/lef/$(macro).lef) \
  $(abspath $(TOP_SLICE_LEF))
TOP_CELL_GDS := $(foreach flavour,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(TOP_BUILD)/6_final.gds: $(call stamp,$(TOP_BUILD)/6_final.def $(TOP_SLICE_GDS) flow/top/gds.py)
	rm -f $@
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	  -rd cell_gds_files="$(TOP_CELL_GDS)" -rd block_gds_files=$(abspath $(TOP_SLICE_GDS)) \
	  -rd empty_cells='fakeram7_.*|fakeregfile_.*' \
	  > $(TOP_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/6_final_gds.log; rm -f $@; exit 1; }
	tail -1 $(TOP_BUILD)/6_final_gds.log

# static drop on each supply net, fed at the bumps
$(TOP_BUILD)/6_final_ir.rpt: $(call stamp,$(TOP_BUILD)/6_final.odb $(TOP_BUMP_MAP) $(TOP_SCRIPTS) \
  flow/top/ir.tcl)
	$(TOP_ENV) $(TOP_PNR_RUN) flow/top/ir.tcl > $(TOP_BUILD)/6_final_ir.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/6_final_ir.log; rm -f $@; exit 1; }
	cat $@

# The bump map is committed, so it is rewritten only on request, after a
# change of the outline.
top-bumps: $(TOP_BUILD)/1_floorplan.odb flow/top/bumps.tcl
	TOP_BUMPS_DB=$(abspath $<) TOP_BUMP_MAP_OUT=$(abspath $(TOP_BUMP_MAP)) \
	  $(TOP_PNR_RUN) flow/top/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1 || { tail -20 $(TOP_BUILD)/bumps.log; exit 1; }
	grep FLW-0021 $(TOP_BUILD)/bumps.log

# feed points on the M9 straps under each pad, for the sign-off configuration
top-bump-sources: $(TOP_BUILD)/power_sources.toml
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/2_pdn.odb $(TOP_BUMP_MAP) flow/top/bumps.tcl
	TOP_BUMPS_DB=$(abspath $<) TOP_BUMP_MAP=$(abspath $(TOP_BUMP_MAP)) TOP_BUMP_SOURCES_OUT=$(abspath $@) \
	  $(TOP_PNR_RUN) flow/top/bumps.tcl > $(TOP_BUILD)/bump_sources.log 2>&1 || { tail -20 $(TOP_BUILD)/bump_sources.log; exit 1; }

# pictures of the placed and the routed top for the documents
top-picture: doc/img/ack_engine_place.png
doc/img/ack_engine_place.png: $(TOP_BUILD)/3_place.def
doc/img/ack_engine.png: $(TOP_BUILD)/6_final.def
doc/img/ack_engine_place.png doc/img/ack_engine.png: flow/top/picture.tcl flow/top/picture_png.py
	mkdir -p $(dir $@)
	PICTURE_DEF=$(abspath $(filter %.def,$^)) PICTURE_PPM=$(abspath $(TOP_BUILD))/$(basename $(notdir $(filter %.def,$^))).ppm \
	  SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(TOP_PNR_THREADS) -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	python3 flow/top/picture_png.py $(TOP_BUILD)/$(basename $(notdir $(filter %.def,$^))).ppm $@

# floorplan check of the placed top, and its faulty copies
TOP_CHECK_DEF ?= $(TOP_BUILD)/3_place.def
TOP_CHECK_SETTINGS := flow/top/settings.tcl
TOP_CHECK_LIMITS := signoff/ack_engine.limits.toml

.PHONY: check-floorplan-top test-check-floorplan-top
check-floorplan-top: $(TOP_CHECK_DEF) $(TOP_SLICE_LEF)
	CHECK_DEF=$(TOP_CHECK_DEF) CHECK_SLICE_LEF=$(TOP_SLICE_LEF) CHECK_BUMPS=$(TOP_BUMP_MAP) \
	  CHECK_SETTINGS=$(TOP_CHECK_SETTINGS) CHECK_LIMITS=$(TOP_CHECK_LIMITS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl

test-check-floorplan-top: $(TOP_CHECK_DEF) $(TOP_SLICE_LEF)
	tests/test_check_floorplan_top.sh $(TOP_CHECK_DEF) $(TOP_SLICE_LEF) $(TOP_BUILD)/faults

endif
