ifndef SPARES_EXTRA_MK
SPARES_EXTRA_MK := 1

include flow/flow.mk

.PHONY: spare-detour-slice spare-detour-top spare-pictures
spare-detour-slice: $(SLICE_BUILD)/spare_detour.rpt
spare-detour-top: $(TOP_BUILD)/spare_detour.rpt
spare-pictures: doc/img/ack_slice_spares.png doc/img/ack_engine_spares.png

# Delay at the slow corner of a stage run through a spare beside the logic
# and across a 40 um detour, on the final layout of each level. The
# database is only read.
$(SLICE_BUILD)/spare_detour.rpt: $(call stamp,$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef \
  $(SLICE_STAGE_INPUTS) scripts/spares/detour.tcl)
	$(SLICE_ENV) SPARE_LEVEL=slice SPARE_DETOUR_REPORT=$(abspath $@) $(PNR_RUN) scripts/spares/detour.tcl \
	  > $(SLICE_BUILD)/spare_detour.log 2>&1 || { tail -20 $(SLICE_BUILD)/spare_detour.log; rm -f $@; exit 1; }
	@if grep -E '$(PNR_SDC_FAULTS)' $(SLICE_BUILD)/spare_detour.log; then \
	  echo "spare detour: the constraints name objects that do not exist"; rm -f $@; exit 1; fi
	cat $@

$(TOP_BUILD)/spare_detour.rpt: $(call stamp,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_TIMING) \
  $(TOP_SCRIPTS) scripts/spares/detour.tcl)
	$(TOP_ENV) SPARE_LEVEL=top SPARE_DETOUR_REPORT=$(abspath $@) $(TOP_PNR_RUN) scripts/spares/detour.tcl \
	  > $(TOP_BUILD)/spare_detour.log 2>&1 || { tail -20 $(TOP_BUILD)/spare_detour.log; rm -f $@; exit 1; }
	@if grep -E '$(PNR_SDC_FAULTS)' $(TOP_BUILD)/spare_detour.log; then \
	  echo "spare detour: the constraints name objects that do not exist"; rm -f $@; exit 1; fi
	cat $@

# pictures of the spare groups and clusters, drawn by scripts/spares/picture.py
doc/img/ack_slice_spares.png: $(SLICE_BUILD)/6_final.def scripts/spares/picture.py
	mkdir -p $(dir $@)
	python3 scripts/spares/picture.py --def $< --lef $(SLICE_LEFS) --plan $(SLICE_BUILD)/spares_plan.tsv --png $@

doc/img/ack_engine_spares.png: $(TOP_BUILD)/6_final.def $(TOP_SLICE_LEF) scripts/spares/picture.py
	mkdir -p $(dir $@)
	python3 scripts/spares/picture.py --def $< --lef $(TOP_LEFS) --plan $(TOP_BUILD)/spares_plan.tsv --png $@

endif
