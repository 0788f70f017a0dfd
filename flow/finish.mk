# PHYSICAL FLOW FROM THE CLOCK TREE TO GDS
FLOW_CTS_INPUTS := $(FLOW_BUILD)/5_place.odb flow/stages/cts.tcl flow/trk/clock.tcl flow/lib/clock.tcl \
  flow/lib/report.tcl constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)
FLOW_ROUTE_INPUTS := $(FLOW_BUILD)/6_cts.odb flow/stages/route.tcl flow/lib/report.tcl \
  constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)
FLOW_FINAL_INPUTS := $(FLOW_BUILD)/7_route.odb flow/stages/final.tcl flow/lib/report.tcl \
  constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)

$(eval $(call flow_stamp,6_cts,$(FLOW_CTS_INPUTS)))
$(eval $(call flow_stamp,7_route,$(FLOW_ROUTE_INPUTS)))
$(eval $(call flow_stamp,final,$(FLOW_FINAL_INPUTS)))

# STAGES
$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.sha1
	$(call flow_run,flow/stages/cts.tcl,6_cts)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_route.sha1
	$(call flow_run,flow/stages/route.tcl,7_route)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.sha1
	$(call flow_run,flow/stages/final.tcl,final)

# GDS
# KLayout reads the LEFs that its technology file names, relative to the DEF's
# folder, and drops the signal vias with only a warning when they are missing.
# The run-time copy names them by absolute path.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
FLOW_GDS_LEFS := $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach macro,$(FLOW_MACROS),$(abspath $(FLOW_BUILD)/views/$(macro).lef))
FLOW_GDS_CELLS := $(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/gds/$(macro).gds)

$(FLOW_BUILD)/views/trk.lyt: $(FLOW_PLATFORM)/sky130hd.lyt $(FLOW_VIEWS)
	@mkdir -p $(@D)
	sed 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(FLOW_GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/views/trk.lyt
	@mkdir -p $(FLOW_LOGS)
	klayout -zz -rd design_name=trk -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(FLOW_GDS_CELLS)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(FLOW_BUILD)/views/trk.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/final_gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/final_gds.log; exit 1)
	@! grep -E '^\[ERROR\]' $(FLOW_LOGS)/final_gds.log

.PHONY: cts route final
cts: $(FLOW_BUILD)/6_cts.odb
route: $(FLOW_BUILD)/7_route.odb
final: $(FLOW_BUILD)/final.gds
