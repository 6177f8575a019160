ifndef ECO_FLOW_MK
ECO_FLOW_MK := 1

ECO_TOOL := scripts/eco_netlist.py
ECO_LIBERTY = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
ECO_CHECKS := $(BUILD)/eco/checks
ECO_SLICE_BUILD := $(BUILD)/slice_eco
ECO_TOP_BUILD := $(BUILD)/top_eco

# The ECO starts from the release's routed slice. The endpoints whose
# function differs between the two synthesized netlists are found first,
# then the patch that drives them from the new logic.
ECO_SLICE_ENV = SLICE_BUILD=$(abspath $(ECO_SLICE_BUILD)) SLICE_NETLIST=$(abspath $(ECO_SLICE_SYNTH)/synth.v) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_VIEW_SDC=$(abspath $(SLICE_VIEW_SDC)) THREADS=$(PNR_THREADS)
ECO_SLICE_VIEWS := $(ECO_SLICE_BUILD)/ack_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE_BUILD)/ack_slice_$(corner).lib)
ECO_SLICE_CHANGED := $(ECO_SLICE_BUILD)/endpoints/changed.txt
ECO_SLICE_PATCH := $(ECO_SLICE_BUILD)/patch/patch.tsv

.PHONY: slice-eco slice-eco-endpoints slice-eco-patch slice-eco-views check-eco-clock-gates-slice \
  test-eco-clock-gates-slice
slice-eco: $(ECO_SLICE_BUILD)/6_final.gds $(ECO_SLICE_VIEWS) $(ECO_SLICE_BUILD)/ack_slice.png \
  $(ECO_SLICE_BUILD)/ack_slice_region.png
slice-eco-endpoints: $(ECO_SLICE_CHANGED)
slice-eco-patch: $(ECO_SLICE_PATCH)
slice-eco-views: $(ECO_SLICE_VIEWS)

$(ECO_SLICE_CHANGED): $(call stamp,$(SLICE_SYNTH)/synth.v $(ECO_SLICE_SYNTH)/synth.v $(ECO_TOOL))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 $(ECO_TOOL) endpoints --top ack_slice --base $(SLICE_SYNTH)/synth.v --new $(ECO_SLICE_SYNTH)/synth.v \
	  --liberty $(ECO_LIBERTY) --out $(@D) > $(@D)/endpoints.txt || { cat $(@D)/endpoints.txt; exit 1; }
	cat $(@D)/endpoints.txt

$(ECO_SLICE_PATCH): $(call stamp,$(ECO_SLICE_CHANGED) $(ECO_SLICE_SYNTH)/synth.v $(SLICE_BUILD)/6_final.v $(ECO_TOOL))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 $(ECO_TOOL) patch --top ack_slice --new $(ECO_SLICE_SYNTH)/synth.v --layout $(SLICE_BUILD)/6_final.v \
	  --changed $(ECO_SLICE_CHANGED) --liberty $(ECO_LIBERTY) --out $(@D) > $(@D)/patch.txt \
	  || { cat $(@D)/patch.txt; exit 1; }
	cat $(@D)/patch.txt

# layout stages on the routed base, each from the database of the one before
ECO_SLICE_INPUTS := $(SLICE_STAGE_INPUTS) flow/eco/patch.tcl
$(ECO_SLICE_BUILD)/5_eco_patch.odb: $(call stamp,$(SLICE_BUILD)/6_final.odb $(ECO_SLICE_PATCH) $(ECO_SLICE_INPUTS) \
  flow/eco/slice_patch.tcl)
$(ECO_SLICE_BUILD)/5_route.odb: $(call stamp,$(ECO_SLICE_BUILD)/5_eco_patch.odb $(ECO_SLICE_INPUTS) flow/eco/slice_route.tcl)
$(ECO_SLICE_BUILD)/6_final.odb: $(call stamp,$(ECO_SLICE_BUILD)/5_route.odb $(ECO_SLICE_INPUTS) flow/slice/final.tcl)

$(ECO_SLICE_BUILD)/5_eco_patch.odb: eco_slice_script = flow/eco/slice_patch.tcl
$(ECO_SLICE_BUILD)/5_route.odb: eco_slice_script = flow/eco/slice_route.tcl
$(ECO_SLICE_BUILD)/6_final.odb: eco_slice_script = flow/slice/final.tcl

$(ECO_SLICE_BUILD)/5_eco_patch.odb $(ECO_SLICE_BUILD)/5_route.odb $(ECO_SLICE_BUILD)/6_final.odb:
	mkdir -p $(ECO_SLICE_BUILD)
	rm -f $@
	$(ECO_SLICE_ENV) ECO_BASE_DB=$(abspath $(SLICE_BUILD)/6_final.odb) ECO_PATCH=$(abspath $(ECO_SLICE_PATCH)) \
	  $(PNR_RUN) $(eco_slice_script) > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); rm -f $@; exit 1; }
	@if grep -E '$(PNR_SDC_FAULTS)' $(@:.odb=.log); then \
	  echo "$(@F): the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(ECO_SLICE_BUILD)/6_final.def $(ECO_SLICE_BUILD)/6_final.spef $(ECO_SLICE_BUILD)/6_final.v: $(ECO_SLICE_BUILD)/6_final.odb ;

# the same stream-out as the base
$(ECO_SLICE_BUILD)/6_final.gds: $(call stamp,$(ECO_SLICE_BUILD)/6_final.def flow/common/gds.py)
	klayout -zz -r flow/common/gds.py -rd def_file=$(ECO_SLICE_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(SLICE_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd cell_gds_files="$(SLICE_CELL_GDS)" -rd empty_cells='fakeregfile_.*' \
	  > $(ECO_SLICE_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(ECO_SLICE_BUILD)/6_final_gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO_SLICE_BUILD)/6_final_gds.log

# block views for the top, each corner in a session of its own
eco_slice_view = $(if $(filter %.lef,$@),abstract,$(patsubst ack_slice_%.lib,%,$(notdir $@)))
$(ECO_SLICE_VIEWS): $(call stamp,$(ECO_SLICE_BUILD)/6_final.odb $(ECO_SLICE_BUILD)/6_final.spef $(SLICE_VIEW_SDC) \
  flow/slice/views.tcl)
	$(ECO_SLICE_ENV) SLICE_VIEW=$(eco_slice_view) $(PNR_RUN) flow/slice/views.tcl \
	  > $(ECO_SLICE_BUILD)/view_$(eco_slice_view).log 2>&1 || { tail -20 $(ECO_SLICE_BUILD)/view_$(eco_slice_view).log; exit 1; }
	@if grep -E '$(PNR_SDC_FAULTS)' $(ECO_SLICE_BUILD)/view_$(eco_slice_view).log; then \
	  echo "$(eco_slice_view): the constraints name objects that do not exist"; rm -f $@; exit 1; fi

# pictures: the whole slice, and the region that the ECO changed
$(ECO_SLICE_BUILD)/ack_slice.png: $(ECO_SLICE_BUILD)/6_final.def flow/common/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(ECO_SLICE_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(ECO_SLICE_BUILD)/picture.log; exit 1; }
$(ECO_SLICE_BUILD)/ack_slice_region.png: $(ECO_SLICE_BUILD)/6_final.def $(ECO_SLICE_BUILD)/5_eco_patch.odb \
  flow/eco/region.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_CELLS=$(abspath $(ECO_SLICE_BUILD)/eco_added.tsv) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/eco/region.tcl \
	  > $(ECO_SLICE_BUILD)/region.log 2>&1 || { tail -20 $(ECO_SLICE_BUILD)/region.log; exit 1; }
	grep '^region' $(ECO_SLICE_BUILD)/region.log

# clock gates
# Every clock pin of a layout must hang under the gate that clocks the same
# set of pins in the synthesized netlist of its sources. The checks read the
# layouts of the last change: the ECO's while a patch is in eco/, else the
# release's, from which the next change starts. An ECO also lists the
# registers of its changed endpoints.
ECO_CHECK_SLICE := $(if $(ECO_PATCHES),$(ECO_SLICE_BUILD),$(SLICE_BUILD))
ECO_CHECK_TOP := $(if $(ECO_PATCHES),$(ECO_TOP_BUILD),$(TOP_BUILD))
ECO_CHECK_BOX := $(ECO_CHECK_SLICE)/ack_slice_slow.lib
ECO_SLICE_WATCH = $(if $(ECO_PATCHES),$(ECO_SLICE_CHANGED))
ECO_TOP_WATCH = $(if $(ECO_PATCHES),$(ECO_TOP_CHANGED))
ECO_NETLIST = openroad -no_init -no_splash -exit flow/eco/layout_netlist.tcl
ECO_CLOCK_GATES = python3 $(ECO_TOOL) clock-gates --liberty $(ECO_LIBERTY)

ECO_SLICE_LAYOUT_V := $(ECO_CHECKS)/slice/layout.v
$(ECO_SLICE_LAYOUT_V): $(ECO_CHECK_SLICE)/6_final.def flow/eco/layout_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$(abspath $<) NETLIST_VERILOG=$(abspath $@) $(ECO_NETLIST) > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }
	grep '^netlist' $(@:.v=.log)

check-eco-clock-gates-slice: $(ECO_SLICE_LAYOUT_V) $(ECO_SLICE_SYNTH)/synth.v $(ECO_SLICE_WATCH)
	$(ECO_CLOCK_GATES) --top ack_slice --new $(ECO_SLICE_SYNTH)/synth.v --layout $< $(addprefix --changed ,$(ECO_SLICE_WATCH))

# The check must reject a copy in which a register of the clock port's tree
# hangs on a leaf of the post buffer's entry gate, and name that register.
ECO_SLICE_CASE_FLOP ?= u_post.held[0]$$_SDFF_PP0_
ECO_SLICE_CASE_GATE ?= u_post.entry[0][0]$$_DFFE_PP_
ECO_SLICE_FAULT := $(ECO_CHECKS)/slice_fault
test-eco-clock-gates-slice: $(ECO_CHECK_SLICE)/6_final.def $(ECO_SLICE_SYNTH)/synth.v flow/eco/layout_netlist.tcl \
  tests/cases/eco_clock_gate_fault.tcl $(ECO_SLICE_WATCH)
	rm -rf $(ECO_SLICE_FAULT) && mkdir -p $(ECO_SLICE_FAULT)
	NETLIST_DEF=$(abspath $<) NETLIST_VERILOG=$(abspath $(ECO_SLICE_FAULT))/layout.v \
	  NETLIST_EDIT=tests/cases/eco_clock_gate_fault.tcl CASE_FLOP='$(ECO_SLICE_CASE_FLOP)' \
	  CASE_NEIGHBOUR='$(ECO_SLICE_CASE_GATE)' $(ECO_NETLIST) > $(ECO_SLICE_FAULT)/case.log 2>&1 \
	  || { tail -20 $(ECO_SLICE_FAULT)/case.log; exit 1; }
	grep '^case' $(ECO_SLICE_FAULT)/case.log
	if $(ECO_CLOCK_GATES) --top ack_slice --new $(ECO_SLICE_SYNTH)/synth.v --layout $(ECO_SLICE_FAULT)/layout.v \
	  $(addprefix --changed ,$(ECO_SLICE_WATCH)) > $(ECO_SLICE_FAULT)/check.log 2>&1; then \
	  cat $(ECO_SLICE_FAULT)/check.log; echo "the check accepted a register on another gate's leaf"; exit 1; fi
	grep -F 'fault: $(ECO_SLICE_CASE_FLOP)/CLK: under' $(ECO_SLICE_FAULT)/check.log \
	  || { cat $(ECO_SLICE_FAULT)/check.log; echo "the check failed, but not on the moved register"; exit 1; }

# The top's ECO starts from the release's routed top and is timed with the
# ECO slice's views.
ECO_TOP_ENV = TOP_BUILD=$(abspath $(ECO_TOP_BUILD)) TOP_NETLIST=$(abspath $(ECO_TOP_SYNTH)/synth.v) \
  TOP_SDC=$(abspath $(TOP_SDC)) SLICE_LEF=$(abspath $(ECO_SLICE_BUILD)/ack_slice.lef) \
  SLICE_LIB_SLOW=$(abspath $(ECO_SLICE_BUILD)/ack_slice_slow.lib) \
  SLICE_LIB_FAST=$(abspath $(ECO_SLICE_BUILD)/ack_slice_fast.lib) \
  TOP_BUMP_MAP=$(abspath $(TOP_BUMP_MAP)) THREADS=$(TOP_PNR_THREADS) TOP_PNR_SETUP='$(TOP_PNR_SETUP)'
ECO_TOP_CHANGED := $(ECO_TOP_BUILD)/endpoints/changed.txt
ECO_TOP_PATCH := $(ECO_TOP_BUILD)/patch/patch.tsv
ECO_TOP_BOX := $(ECO_SLICE_BUILD)/ack_slice_slow.lib

.PHONY: top-eco top-eco-endpoints top-eco-patch check-eco-clock-gates-top test-eco-clock-gates-top
top-eco: $(ECO_TOP_BUILD)/6_final.gds $(ECO_TOP_BUILD)/ack_engine.png $(ECO_TOP_BUILD)/ack_engine_region.png
top-eco-endpoints: $(ECO_TOP_CHANGED)
top-eco-patch: $(ECO_TOP_PATCH)

# The slices are boxes whose pins the slice's Liberty view gives.
$(ECO_TOP_CHANGED): $(call stamp,$(TOP_SYNTH)/synth.v $(ECO_TOP_SYNTH)/synth.v $(ECO_TOP_BOX) $(ECO_TOOL))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 $(ECO_TOOL) endpoints --top ack_engine --base $(TOP_SYNTH)/synth.v --new $(ECO_TOP_SYNTH)/synth.v \
	  --liberty $(ECO_LIBERTY) $(ECO_TOP_BOX) --out $(@D) > $(@D)/endpoints.txt || { cat $(@D)/endpoints.txt; exit 1; }
	grep -v '^  ' $(@D)/endpoints.txt

$(ECO_TOP_PATCH): $(call stamp,$(ECO_TOP_CHANGED) $(ECO_TOP_SYNTH)/synth.v $(TOP_BUILD)/6_final.v $(ECO_TOP_BOX) $(ECO_TOOL))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 $(ECO_TOOL) patch --top ack_engine --new $(ECO_TOP_SYNTH)/synth.v --layout $(TOP_BUILD)/6_final.v \
	  --changed $(ECO_TOP_CHANGED) --liberty $(ECO_LIBERTY) $(ECO_TOP_BOX) --out $(@D) > $(@D)/patch.txt \
	  || { cat $(@D)/patch.txt; exit 1; }
	cat $(@D)/patch.txt

ECO_TOP_INPUTS := $(TOP_TIMING) $(TOP_SCRIPTS) $(ECO_SLICE_BUILD)/ack_slice_slow.lib $(ECO_SLICE_BUILD)/ack_slice_fast.lib \
  flow/eco/patch.tcl
$(ECO_TOP_BUILD)/5_eco_patch.odb: $(call stamp,$(TOP_BUILD)/6_final.odb $(ECO_TOP_PATCH) $(ECO_TOP_INPUTS) \
  flow/eco/top_patch.tcl)
$(ECO_TOP_BUILD)/5_route.odb: $(call stamp,$(ECO_TOP_BUILD)/5_eco_patch.odb $(ECO_TOP_INPUTS) flow/eco/top_route.tcl)
$(ECO_TOP_BUILD)/6_final.odb: $(call stamp,$(ECO_TOP_BUILD)/5_route.odb $(ECO_TOP_INPUTS) flow/top/final.tcl)

$(ECO_TOP_BUILD)/5_eco_patch.odb: eco_top_script = flow/eco/top_patch.tcl
$(ECO_TOP_BUILD)/5_route.odb: eco_top_script = flow/eco/top_route.tcl
$(ECO_TOP_BUILD)/6_final.odb: eco_top_script = flow/top/final.tcl

$(ECO_TOP_BUILD)/5_eco_patch.odb $(ECO_TOP_BUILD)/5_route.odb $(ECO_TOP_BUILD)/6_final.odb:
	mkdir -p $(ECO_TOP_BUILD)
	rm -f $@
	$(ECO_TOP_ENV) ECO_BASE_DB=$(abspath $(TOP_BUILD)/6_final.odb) ECO_PATCH=$(abspath $(ECO_TOP_PATCH)) \
	  $(TOP_PNR_RUN) $(eco_top_script) > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); rm -f $@; exit 1; }
	@if grep -E '$(PNR_SDC_FAULTS)' $(@:.odb=.log); then \
	  echo "$(@F): the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(ECO_TOP_BUILD)/6_final.def $(ECO_TOP_BUILD)/6_final.spef $(ECO_TOP_BUILD)/6_final.v: $(ECO_TOP_BUILD)/6_final.odb ;

# the top's stream-out, with the ECO slice as its child cell
ECO_TOP_LEFS := $(filter-out %/ack_slice.lef,$(TOP_LEFS)) $(abspath $(ECO_SLICE_BUILD)/ack_slice.lef)
$(ECO_TOP_BUILD)/6_final.gds: $(call stamp,$(ECO_TOP_BUILD)/6_final.def $(ECO_SLICE_BUILD)/6_final.gds flow/top/gds.py)
	rm -f $@
	klayout -zz -r flow/top/gds.py -rd def_file=$(ECO_TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(ECO_TOP_LEFS)" \
	  -rd cell_gds_files="$(TOP_CELL_GDS)" -rd block_gds_files=$(abspath $(ECO_SLICE_BUILD)/6_final.gds) \
	  -rd empty_cells='fakeram7_.*|fakeregfile_.*' \
	  > $(ECO_TOP_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/6_final_gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO_TOP_BUILD)/6_final_gds.log

$(ECO_TOP_BUILD)/ack_engine.png: $(ECO_TOP_BUILD)/6_final.def flow/top/picture.tcl flow/top/picture_png.py
	PICTURE_DEF=$(abspath $<) PICTURE_PPM=$(abspath $(ECO_TOP_BUILD))/6_final.ppm \
	  SLICE_LEF=$(abspath $(ECO_SLICE_BUILD)/ack_slice.lef) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(TOP_PNR_THREADS) -exit flow/top/picture.tcl \
	  > $(ECO_TOP_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/picture.log; exit 1; }
	python3 flow/top/picture_png.py $(ECO_TOP_BUILD)/6_final.ppm $@
$(ECO_TOP_BUILD)/ack_engine_region.png: $(ECO_TOP_BUILD)/6_final.def $(ECO_TOP_BUILD)/5_eco_patch.odb flow/eco/region.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_CELLS=$(abspath $(ECO_TOP_BUILD)/eco_added.tsv) \
	  SLICE_LEF=$(abspath $(ECO_SLICE_BUILD)/ack_slice.lef) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/eco/region.tcl > $(ECO_TOP_BUILD)/region.log 2>&1 \
	  || { tail -20 $(ECO_TOP_BUILD)/region.log; exit 1; }
	grep '^region' $(ECO_TOP_BUILD)/region.log

ECO_TOP_LAYOUT_V := $(ECO_CHECKS)/top/layout.v
$(ECO_TOP_LAYOUT_V): $(ECO_CHECK_TOP)/6_final.def $(ECO_CHECK_SLICE)/ack_slice.lef flow/eco/layout_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$(abspath $<) NETLIST_VERILOG=$(abspath $@) EXTRA_LEFS=$(abspath $(ECO_CHECK_SLICE)/ack_slice.lef) \
	  $(ECO_NETLIST) > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
	grep '^netlist' $(@:.v=.log)

check-eco-clock-gates-top: $(ECO_TOP_LAYOUT_V) $(ECO_TOP_SYNTH)/synth.v $(ECO_CHECK_BOX) $(ECO_TOP_WATCH)
	$(ECO_CLOCK_GATES) $(ECO_CHECK_BOX) --top ack_engine --new $(ECO_TOP_SYNTH)/synth.v --layout $< \
	  $(addprefix --changed ,$(ECO_TOP_WATCH))

# the same on the top: the post steering's full flag onto a leaf of the gate of its spare entry's data
ECO_TOP_CASE_FLOP ?= u_post.gen_slice[0].register_full$$_DFFE_PP_
ECO_TOP_CASE_GATE ?= u_post.gen_slice[0].spare_data[0]$$_DFFE_PP_
ECO_TOP_FAULT := $(ECO_CHECKS)/top_fault
test-eco-clock-gates-top: $(ECO_CHECK_TOP)/6_final.def $(ECO_CHECK_SLICE)/ack_slice.lef $(ECO_TOP_SYNTH)/synth.v \
  $(ECO_CHECK_BOX) flow/eco/layout_netlist.tcl tests/cases/eco_clock_gate_fault.tcl $(ECO_TOP_WATCH)
	rm -rf $(ECO_TOP_FAULT) && mkdir -p $(ECO_TOP_FAULT)
	NETLIST_DEF=$(abspath $<) NETLIST_VERILOG=$(abspath $(ECO_TOP_FAULT))/layout.v \
	  EXTRA_LEFS=$(abspath $(ECO_CHECK_SLICE)/ack_slice.lef) NETLIST_EDIT=tests/cases/eco_clock_gate_fault.tcl \
	  CASE_FLOP='$(ECO_TOP_CASE_FLOP)' CASE_NEIGHBOUR='$(ECO_TOP_CASE_GATE)' $(ECO_NETLIST) \
	  > $(ECO_TOP_FAULT)/case.log 2>&1 || { tail -20 $(ECO_TOP_FAULT)/case.log; exit 1; }
	grep '^case' $(ECO_TOP_FAULT)/case.log
	if $(ECO_CLOCK_GATES) $(ECO_CHECK_BOX) --top ack_engine --new $(ECO_TOP_SYNTH)/synth.v \
	  --layout $(ECO_TOP_FAULT)/layout.v $(addprefix --changed ,$(ECO_TOP_WATCH)) > $(ECO_TOP_FAULT)/check.log 2>&1; then \
	  cat $(ECO_TOP_FAULT)/check.log; echo "the check accepted a register on another gate's leaf"; exit 1; fi
	grep -F 'fault: $(ECO_TOP_CASE_FLOP)/CLK: under' $(ECO_TOP_FAULT)/check.log \
	  || { cat $(ECO_TOP_FAULT)/check.log; echo "the check failed, but not on the moved register"; exit 1; }

# the pictures that the documents show, copied from the ECO's folders
.PHONY: eco-pictures
ECO_PICTURES := doc/img/ack_slice_eco.png doc/img/ack_slice_eco_region.png doc/img/ack_engine_eco.png \
  doc/img/ack_engine_eco_region.png
eco-pictures: $(ECO_PICTURES)
doc/img/ack_slice_eco.png: $(ECO_SLICE_BUILD)/ack_slice.png
doc/img/ack_slice_eco_region.png: $(ECO_SLICE_BUILD)/ack_slice_region.png
doc/img/ack_engine_eco.png: $(ECO_TOP_BUILD)/ack_engine.png
doc/img/ack_engine_eco_region.png: $(ECO_TOP_BUILD)/ack_engine_region.png
$(ECO_PICTURES):
	mkdir -p $(@D)
	cp $< $@

endif
