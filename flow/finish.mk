# PHYSICAL FLOW FROM THE CLOCK TREE TO GDS
FLOW_CTS_INPUTS := $(FLOW_BUILD)/5_place.odb flow/stages/cts.tcl flow/stages/cts_shift.tcl flow/trk/clock.tcl \
  flow/lib/clock.tcl flow/lib/clock_power.tcl flow/lib/report.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_SETUP) $(FLOW_LIB)
FLOW_GLOBAL_INPUTS := $(FLOW_BUILD)/6_cts.odb flow/stages/global_route.tcl flow/lib/report.tcl \
  constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)
FLOW_ROUTE_INPUTS := $(FLOW_BUILD)/7_global.odb flow/stages/route.tcl flow/lib/report.tcl \
  constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)
FLOW_ECO_SCRIPTS := flow/stages/eco_extract.tcl flow/stages/eco.tcl flow/trk/eco.tcl flow/trk/clock.tcl \
  flow/lib/clock.tcl flow/lib/long_nets.tcl flow/lib/eco_route.tcl flow/lib/report.tcl constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)
FLOW_ECO_INPUTS := $(FLOW_BUILD)/7_route.odb $(FLOW_ECO_SCRIPTS)
FLOW_ECO2_INPUTS := $(FLOW_BUILD)/8_eco.odb $(FLOW_ECO_SCRIPTS)
FLOW_ECO3_INPUTS := $(FLOW_BUILD)/9_eco.odb flow/stages/eco_wires.tcl $(FLOW_ECO_SCRIPTS)
FLOW_FINAL_INPUTS := $(FLOW_BUILD)/10_eco.odb flow/stages/final.tcl flow/lib/report.tcl \
  constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)

$(eval $(call flow_stamp,6_cts,$(FLOW_CTS_INPUTS)))
$(eval $(call flow_stamp,7_global,$(FLOW_GLOBAL_INPUTS)))
$(eval $(call flow_stamp,7_route,$(FLOW_ROUTE_INPUTS)))
$(eval $(call flow_stamp,8_eco,$(FLOW_ECO_INPUTS)))
$(eval $(call flow_stamp,9_eco,$(FLOW_ECO2_INPUTS)))
$(eval $(call flow_stamp,10_eco,$(FLOW_ECO3_INPUTS)))
$(eval $(call flow_stamp,final,$(FLOW_FINAL_INPUTS)))

# ECO ROUND
# A round whose route stops on a pin without an access point lists that pin's
# net and fails (flow/lib/eco_route.tcl). It is run again, at most three times
# in all, with every listed net rerouted whole.
define eco_run
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(FLOW_BUILD)/reports/$(2)_reroute_nets.txt
	@for attempt in 1 2 3; do \
	  echo "$(FLOW_OPENROAD) $(1) > $(FLOW_LOGS)/$(2).log (attempt $$attempt)"; \
	  if $(FLOW_OPENROAD) $(1) > $(FLOW_LOGS)/$(2).log 2>&1; then exit 0; fi; \
	  cp $(FLOW_LOGS)/$(2).log $(FLOW_LOGS)/$(2).attempt$$attempt.log; \
	  grep -q 'DRT-1231, run the round again' $(FLOW_LOGS)/$(2).log || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }; \
	done; tail -20 $(FLOW_LOGS)/$(2).log; exit 1
endef

# STAGES
$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.sha1
	$(call flow_run,flow/stages/cts.tcl,6_cts)
	$(call flow_run,flow/stages/cts_shift.tcl,6_cts_shift)

$(FLOW_BUILD)/7_global.odb: $(FLOW_BUILD)/7_global.sha1
	$(call flow_run,flow/stages/global_route.tcl,7_global)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_route.sha1
	$(call flow_run,flow/stages/route.tcl,7_route)

# Two ECO rounds balance the clock and repair the routed database on its
# extracted wires. The second also resizes what the first added on estimates.
$(FLOW_BUILD)/8_eco.odb: export ECO_FROM := 7_route
$(FLOW_BUILD)/8_eco.odb: export ECO_TO := 8_eco
$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/8_eco.sha1
	$(call flow_run,flow/stages/eco_extract.tcl,8_eco_extract)
	$(call eco_run,flow/stages/eco.tcl,8_eco)

$(FLOW_BUILD)/9_eco.odb: export ECO_FROM := 8_eco
$(FLOW_BUILD)/9_eco.odb: export ECO_TO := 9_eco
$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/9_eco.sha1
	$(call flow_run,flow/stages/eco_extract.tcl,9_eco_extract)
	$(call eco_run,flow/stages/eco.tcl,9_eco)

# A third round edits only nets that break a limit on their extracted wires.
$(FLOW_BUILD)/10_eco.odb: export ECO_FROM := 9_eco
$(FLOW_BUILD)/10_eco.odb: export ECO_TO := 10_eco
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/10_eco.sha1
	$(call flow_run,flow/stages/eco_extract.tcl,10_eco_extract)
	$(call eco_run,flow/stages/eco_wires.tcl,10_eco)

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

# Its layer map also lacks the metal fill layers (datatype 28), which the stream
# would otherwise give new numbers.
FLOW_GDS_FILL := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(FLOW_BUILD)/views/trk.lyt: $(FLOW_PLATFORM)/sky130hd.lyt $(FLOW_VIEWS) flow/finish.mk
	@mkdir -p $(@D)
	sed -e 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(FLOW_GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  -e "s|layer_map('areaid.analog|layer_map($(FLOW_GDS_FILL)'areaid.analog|" $< > $@

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/views/trk.lyt
	@mkdir -p $(FLOW_LOGS)
	klayout -zz -rd design_name=trk -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(FLOW_GDS_CELLS)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(FLOW_BUILD)/views/trk.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/final_gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/final_gds.log; exit 1)
	@! grep -E '^\[ERROR\]' $(FLOW_LOGS)/final_gds.log

.PHONY: cts global route eco final
cts: $(FLOW_BUILD)/6_cts.odb
global: $(FLOW_BUILD)/7_global.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/10_eco.odb
final: $(FLOW_BUILD)/final.gds

# HAND-OFF VIEWS
# Each mode and corner's model and SDC are written in an OpenROAD session of
# their own. The functional session of a corner extracts its SPEF, and the setup
# corner's also writes the netlists, the abstract and the pin file. The shift
# model follows at the flow's corners. The regional clock table comes from the
# clock check at the flow's corners, and the arrival table of the three clocks,
# with the means that the port budgets count from, from the same extraction.
FLOW_HANDOFF := $(FLOW_BUILD)/handoff
FLOW_HANDOFF_CORNERS := $(firstword $(FLOW_CORNERS)) $(FLOW_TYPICAL_CORNER) $(lastword $(FLOW_CORNERS))
FLOW_HANDOFF_SHIFT_CORNERS := $(FLOW_CORNERS)
HANDOFF_CHECK_DIR ?= $(FLOW_HANDOFF)
HANDOFF_CHECK_LOGS ?= $(FLOW_LOGS)

# Runs a command with its output in a log, whose verdicts show on success and
# whose tail shows on failure
define handoff_step
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || (tail -20 $(2); echo "handoff: failed, see $(2)"; exit 1)
	@grep -E '^(PASS|FAIL) ' $(2) || true

endef

# READ-BACK
# The abstract, the pin file and the models are read back in OpenROAD, one mode
# a session, and each SDC with the netlist and SPEF of its corner. The netlists
# are read in Yosys and the GDS in KLayout.
define handoff_read_back
$(call handoff_step,HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_MODE=func HANDOFF_CORNERS="$(FLOW_HANDOFF_CORNERS)" \
  $(FLOW_OPENROAD) scripts/handoff_check.tcl,$(HANDOFF_CHECK_LOGS)/handoff_check.log)
$(call handoff_step,HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_MODE=shift HANDOFF_CORNERS="$(FLOW_HANDOFF_SHIFT_CORNERS)" \
  $(FLOW_OPENROAD) scripts/handoff_check.tcl,$(HANDOFF_CHECK_LOGS)/handoff_check_shift.log)
$(foreach corner,$(FLOW_HANDOFF_CORNERS),$(call handoff_step,HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_MODE=func \
  HANDOFF_CORNER=$(corner) $(FLOW_OPENROAD) scripts/handoff_sdc_check.tcl,$(HANDOFF_CHECK_LOGS)/handoff_sdc_check_func_$(corner).log))
$(foreach corner,$(FLOW_HANDOFF_SHIFT_CORNERS),$(call handoff_step,HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_MODE=shift \
  HANDOFF_CORNER=$(corner) $(FLOW_OPENROAD) scripts/handoff_sdc_check.tcl,$(HANDOFF_CHECK_LOGS)/handoff_sdc_check_shift_$(corner).log))
$(call handoff_step,HANDOFF_DIR=$(HANDOFF_CHECK_DIR) yosys -q -c scripts/handoff_netlist.tcl,$(HANDOFF_CHECK_LOGS)/handoff_netlist.log)
$(call handoff_step,klayout -zz -rd gds=$(HANDOFF_CHECK_DIR)/trk.gds -rd def_file=$(FLOW_BUILD)/final.def -rd top=trk \
  -r scripts/handoff_gds.py,$(HANDOFF_CHECK_LOGS)/handoff_gds.log)
endef

.PHONY: handoff handoff-check
handoff: $(FLOW_BUILD)/final.gds $(FLOW_TYPICAL_VIEWS)
	rm -rf $(FLOW_HANDOFF) $(FLOW_BUILD)/handoff_run
	@mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_BUILD)/final.gds $(FLOW_HANDOFF)/trk.gds
	$(foreach corner,$(FLOW_HANDOFF_CORNERS),$(call handoff_step,HANDOFF_MODE=func HANDOFF_CORNER=$(corner) \
	  $(FLOW_OPENROAD) flow/stages/handoff.tcl,$(FLOW_LOGS)/handoff_$(corner).log))
	$(foreach corner,$(FLOW_HANDOFF_SHIFT_CORNERS),$(call handoff_step,HANDOFF_MODE=shift HANDOFF_CORNER=$(corner) \
	  $(FLOW_OPENROAD) flow/stages/handoff.tcl,$(FLOW_LOGS)/handoff_shift_$(corner).log))
	$(foreach corner,$(FLOW_HANDOFF_CORNERS),$(call handoff_step,HANDOFF_MODE=func HANDOFF_CORNER=$(corner) \
	  $(FLOW_OPENROAD) flow/stages/handoff_sdc.tcl,$(FLOW_LOGS)/handoff_sdc_func_$(corner).log))
	$(foreach corner,$(FLOW_HANDOFF_SHIFT_CORNERS),$(call handoff_step,HANDOFF_MODE=shift HANDOFF_CORNER=$(corner) \
	  $(FLOW_OPENROAD) flow/stages/handoff_sdc.tcl,$(FLOW_LOGS)/handoff_sdc_shift_$(corner).log))
	$(foreach corner,$(FLOW_CORNERS),$(call handoff_step,CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_CORNER=$(corner) \
	  CLOCK_REPORT=$(FLOW_HANDOFF)/trk_clock.txt $(FLOW_OPENROAD) scripts/check_clock.tcl,$(FLOW_LOGS)/handoff_clock_$(corner).log))
	$(foreach corner,$(FLOW_CORNERS),$(call handoff_step,CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_CORNER=$(corner) \
	  CLOCK_SPEF=$(FLOW_BUILD)/final_$(corner).spef CLOCK_TABLE=$(FLOW_HANDOFF)/trk_clock_arrivals.txt \
	  $(FLOW_OPENROAD) scripts/clock_table.tcl,$(FLOW_LOGS)/handoff_arrivals_$(corner).log))
	$(handoff_read_back)
	@ls $(FLOW_HANDOFF)

# The read-back alone, for example on a damaged copy of the views
handoff-check:
	$(handoff_read_back)
