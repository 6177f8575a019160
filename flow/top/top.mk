ifndef TOP_MK
TOP_MK := 1

TOP_BUILD := $(BUILD)/top
TOP_NETLIST ?= $(BUILD)/ack_engine/synth/synth.v
TOP_SDC ?= constraints/ack_engine_flow.sdc
TOP_SLICE_LEF ?= $(BUILD)/slice/ack_slice.lef
TOP_SLICE_LIB_SLOW ?=
TOP_SLICE_LIB_FAST ?=
TOP_BUMP_MAP := flow/top/bumps.csv
TOP_SCRIPTS := flow/top/settings.tcl flow/common/physical.tcl
TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB_SLOW)) \
  SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) \
  TOP_BUMP_MAP=$(abspath $(TOP_BUMP_MAP)) THREADS=$(TOP_PNR_THREADS)

.PHONY: top-floorplan top-pdn top-place top-bumps top-bump-sources top-picture
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SCRIPTS) flow/top/floorplan.tcl
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUMP_MAP) $(TOP_SCRIPTS) flow/top/pdn.tcl
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb $(TOP_SDC) $(wildcard constraints/ack_engine*.sdc) \
  $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) $(TOP_SCRIPTS) flow/top/place.tcl flow/top/scan.tcl \
  flow/common/timing.tcl flow/common/scan.tcl flow/common/reports.tcl

$(TOP_BUILD)/1_floorplan.odb: top_script = flow/top/floorplan.tcl
$(TOP_BUILD)/2_pdn.odb: top_script = flow/top/pdn.tcl
$(TOP_BUILD)/3_place.odb: top_script = flow/top/place.tcl

$(TOP_BUILD)/%.odb:
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(TOP_PNR_RUN) $(top_script) > $(TOP_BUILD)/$*.log 2>&1 || { tail -20 $(TOP_BUILD)/$*.log; exit 1; }

$(TOP_BUILD)/%.def: $(TOP_BUILD)/%.odb ;

# The bump map is committed, so it is rewritten only on request, after a
# change of the outline.
top-bumps: $(TOP_BUILD)/1_floorplan.odb flow/top/bumps.tcl
	TOP_BUMPS_DB=$(abspath $<) TOP_BUMP_MAP_OUT=$(abspath $(TOP_BUMP_MAP)) \
	  $(TOP_PNR_RUN) flow/top/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1 || { tail -20 $(TOP_BUILD)/bumps.log; exit 1; }
	grep FLW-0021 $(TOP_BUILD)/bumps.log

# feed points on the M9 straps under each pad, for the sign-off configuration
top-bump-sources: $(TOP_BUILD)/power_sources.toml
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/2_pdn.odb flow/top/bumps.tcl
	TOP_BUMPS_DB=$(abspath $<) TOP_BUMP_SOURCES_OUT=$(abspath $@) \
	  $(TOP_PNR_RUN) flow/top/bumps.tcl > $(TOP_BUILD)/bump_sources.log 2>&1 || { tail -20 $(TOP_BUILD)/bump_sources.log; exit 1; }

# picture of the placed top for the documents
top-picture: doc/img/ack_engine_place.png
doc/img/ack_engine_place.png: $(TOP_BUILD)/3_place.def flow/top/picture.tcl flow/top/picture_png.py
	mkdir -p $(dir $@)
	PICTURE_DEF=$(abspath $<) PICTURE_PPM=$(abspath $(TOP_BUILD))/3_place.ppm SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_PNR_THREADS) -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	python3 flow/top/picture_png.py $(TOP_BUILD)/3_place.ppm $@

endif
