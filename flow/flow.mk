# PHYSICAL FLOW TO GLOBAL PLACEMENT
FLOW_BUILD ?= build/trk
export FLOW_BUILD
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_OPENROAD := THREADS=$(FLOW_THREADS) openroad -no_init -exit

# Runs a Tcl script in OpenROAD with its output in a log, whose tail shows on failure
define flow_run
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || (tail -20 $(FLOW_LOGS)/$(2).log; exit 1)
endef
FLOW_SETUP := flow/trk/setup.tcl
FLOW_LIB := flow/lib/stage.tcl flow/lib/netlist.tcl

FLOW_RTL_PACKAGES := $(wildcard rtl/*_pkg.sv)
FLOW_RTL ?= $(FLOW_RTL_PACKAGES) $(filter-out $(FLOW_RTL_PACKAGES),$(wildcard rtl/*.sv))

# SRAM VIEWS
# Run-time copies of the kit's views, as flow/trk/setup.tcl describes them.
FLOW_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_CORNERS := $(shell sed -n 's/^set corners {\(.*\)}/\1/p' $(FLOW_SETUP))
FLOW_VIEWS := $(foreach macro,$(FLOW_MACROS),$(FLOW_BUILD)/views/$(macro).lef \
  $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/views/$(macro)_typical_$(corner).lib))

$(FLOW_BUILD)/views/%.lef: $(FLOW_SRAM)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

define flow_sram_lib
$(FLOW_BUILD)/views/$(1)_typical_$(2).lib: $(FLOW_SRAM)/lib/$(1)_TT_1p8V_25C.lib
	@mkdir -p $$(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/^library *(\([^)]*\))/library (\1_$(2))/' $$< > $$@
endef
$(foreach macro,$(FLOW_MACROS),$(foreach corner,$(FLOW_CORNERS),$(eval $(call flow_sram_lib,$(macro),$(corner)))))

# The hand-off also times the block at the typical corner, which the flow does
# not repair at. Its views stay out of FLOW_VIEWS, so no stage depends on them.
FLOW_TYPICAL_CORNER := tt_025C_1v80
FLOW_TYPICAL_VIEWS := $(foreach macro,$(FLOW_MACROS),$(FLOW_BUILD)/views/$(macro)_typical_$(FLOW_TYPICAL_CORNER).lib)
$(foreach macro,$(FLOW_MACROS),$(eval $(call flow_sram_lib,$(macro),$(FLOW_TYPICAL_CORNER))))

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes. The stamp is
# rewritten only then, so a new date alone rebuilds nothing.
define flow_stamp
$(FLOW_BUILD)/$(1).sha1: $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_SYNTH_INPUTS := $(FLOW_RTL) flow/synth.tcl flow/abc.script $(FLOW_SETUP) $(FLOW_VIEWS)
FLOW_FLOORPLAN_INPUTS := $(FLOW_BUILD)/1_synth.v flow/stages/floorplan.tcl flow/trk/floorplan.tcl \
  flow/trk/pins.tcl $(FLOW_SETUP) $(FLOW_LIB) $(FLOW_VIEWS)
FLOW_PDN_INPUTS := $(FLOW_BUILD)/2_floorplan.odb flow/stages/pdn.tcl flow/trk/pdn.tcl $(FLOW_SETUP) $(FLOW_LIB)
FLOW_SCAN_INPUTS := $(FLOW_BUILD)/3_pdn.odb flow/stages/scan.tcl $(FLOW_SETUP) $(FLOW_LIB)
FLOW_PLACE_INPUTS := $(FLOW_BUILD)/4_scan.odb flow/stages/place.tcl flow/stages/stitch.tcl flow/stages/spares.tcl \
  constraints/func.sdc $(FLOW_SETUP) $(FLOW_LIB)

$(eval $(call flow_stamp,1_synth,$(FLOW_SYNTH_INPUTS)))
$(eval $(call flow_stamp,2_floorplan,$(FLOW_FLOORPLAN_INPUTS)))
$(eval $(call flow_stamp,3_pdn,$(FLOW_PDN_INPUTS)))
$(eval $(call flow_stamp,4_scan,$(FLOW_SCAN_INPUTS)))
$(eval $(call flow_stamp,5_place,$(FLOW_PLACE_INPUTS)))

# STAGES
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sha1
	@mkdir -p $(FLOW_LOGS)
	RTL_FILES="$(FLOW_RTL)" yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl
	@tail -4 $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.sha1
	$(call flow_run,flow/stages/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.sha1
	$(call flow_run,flow/stages/pdn.tcl,3_pdn)

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/4_scan.sha1
	$(call flow_run,flow/stages/scan.tcl,4_scan)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.sha1
	$(call flow_run,flow/stages/place.tcl,5_place)

.PHONY: synth floorplan pdn scan place drop ci-place floorplan-check floorplan-check-damaged FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
place: $(FLOW_BUILD)/5_place.odb

# STATIC DROP ESTIMATE
drop: $(FLOW_BUILD)/5_place.odb
	$(call flow_run,flow/stages/drop.tcl,drop)
	@grep -E '^(Total power|Worstcase IR drop|Percentage drop)' $(FLOW_LOGS)/drop.log

# CHECKS
# The constraints must match what they name. Placement itself stops on an
# unconstrained endpoint or a supply pin left open.
floorplan-check: $(FLOW_BUILD)/5_place.odb
	$(call flow_run,scripts/check_floorplan.tcl,floorplan_check)
	@grep -E '^(FAIL|PASS)' $(FLOW_LOGS)/floorplan_check.log

ci-place: $(FLOW_BUILD)/5_place.odb floorplan-check
	@! grep -E 'STA-0(349|351|354|361|363|366|471)' $(FLOW_LOGS)/5_place.log
	@cat $(FLOW_BUILD)/reports/5_place.txt

# A copy with a bank turned, a pin out of order and a scan hop cut must fail
# the check, which this target shows.
floorplan-check-damaged: $(FLOW_BUILD)/5_place.odb
	@mkdir -p $(FLOW_BUILD)/damaged
	$(call flow_run,scripts/damage_floorplan.tcl,damage)
	! CHECK_DB=$(FLOW_BUILD)/damaged/5_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/floorplan_check_damaged.log 2>&1
	@grep -E '^(FAIL|PASS)' $(FLOW_LOGS)/floorplan_check_damaged.log
