# RELEASE 1.4.1 LAYOUT
# The change is made on the base's last database before fill, in a build of
# its own. The base is rebuilt from the released scripts and must match the
# committed digest before the change starts.
ECO_FLOW := $(ECO_BUILD)/trk
ECO_PLAN_DIR := $(ECO_BUILD)/plan
ECO_SYNTH := $(ECO_BUILD)/synth/1_synth.v
ECO_BASE := build/trk
ECO_OPENROAD := THREADS=$(FLOW_THREADS) openroad -no_init -exit
ECO_FINAL_MAKE := $(MAKE) --no-print-directory -o $(ECO_FLOW)/10_eco.odb FLOW_BUILD=$(ECO_FLOW)

.PHONY: eco-digest eco-plan eco-layout eco-handoff eco-check-all eco-li1 eco-masks eco-paths eco-picture eco-signoff

eco-digest:
	$(MAKE) --no-print-directory check-base-digest FLOW_BUILD=$(ECO_BASE)

$(ECO_SYNTH): $(ECO_STAMP)
	$(MAKE) --no-print-directory eco-synth

# PLAN
# Nets of the base that already compute part of the change are found by
# simulation against the patched synthesis, and the rest is built from spares.
$(ECO_PLAN_DIR)/limited_plan.tcl: $(ECO_BASE)/10_eco.odb $(ECO_SYNTH) eco/flow/patch_plan.py eco/flow/dump_base.tcl
	@mkdir -p $(@D)
	ECO_BASE_DB=$(ECO_BASE)/10_eco.odb ECO_BASE_NETLIST=$(@D)/base.v ECO_BASE_LAYOUT=$(@D)/base_layout.txt \
	  $(ECO_OPENROAD) eco/flow/dump_base.tcl > $(@D)/dump_base.log 2>&1 || (tail -20 $(@D)/dump_base.log; exit 1)
	python3 eco/flow/patch_plan.py --base-netlist $(@D)/base.v --base-layout $(@D)/base_layout.txt \
	  --patched-netlist $(ECO_SYNTH) --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --macro-liberty $(foreach macro,$(FLOW_MACROS),$(ECO_BASE)/views/$(macro)_typical_$(firstword $(FLOW_CORNERS)).lib) --plan $@.new --work $(@D)/work \
	  > $(@D)/patch_plan.log 2>&1 || (tail -30 $(@D)/patch_plan.log; exit 1)
	mv $@.new $@
	@grep -E 'check (PASS|FAIL)|proven|spares' $(@D)/patch_plan.log | tail -8

eco-plan: $(ECO_PLAN_DIR)/limited_plan.tcl

# LAYOUT
# The plan is applied once without routing and proved equal to the patched
# synthesis before the route, which takes most of the change's time.
ECO_STAGE_ENV = FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) ECO_PLAN=$(ECO_PLAN_DIR)/limited_plan.tcl

$(ECO_FLOW)/10_eco_plan.odb: $(ECO_PLAN_DIR)/limited_plan.tcl eco/flow/plan_db.tcl eco/flow/apply_plan.tcl $(ECO_BASE)/10_eco.odb
	@mkdir -p $(ECO_FLOW)/logs
	$(MAKE) --no-print-directory eco-digest
	$(ECO_FINAL_MAKE) $(addprefix $(ECO_FLOW)/views/,$(notdir $(FLOW_VIEWS)))
	$(ECO_STAGE_ENV) $(ECO_OPENROAD) eco/flow/plan_db.tcl > $(ECO_FLOW)/logs/10_eco_plan.log 2>&1 || \
	  (tail -20 $(ECO_FLOW)/logs/10_eco_plan.log; exit 1)
	signoff run signoff/trk_eco.toml --only equiv -D stage=10_eco_plan --out $(ECO_BUILD)/equiv-plan

$(ECO_FLOW)/10_eco.odb: $(ECO_FLOW)/10_eco_plan.odb eco/flow/limited.tcl eco/flow/scratch_route.tcl eco/flow/splice_wires.py eco/flow/prune_ties.py
	$(ECO_STAGE_ENV) $(ECO_OPENROAD) eco/flow/limited.tcl > $(ECO_FLOW)/logs/10_eco.log 2>&1 || \
	  (tail -20 $(ECO_FLOW)/logs/10_eco.log; exit 1)
	@grep -E '^(spares_used|pruned_net|drc_violations|antenna_violations|patched_net)' $(ECO_FLOW)/reports/10_eco.txt

eco-layout: $(ECO_FLOW)/10_eco.odb
	$(ECO_FINAL_MAKE) final

eco-handoff: eco-layout
	$(ECO_FINAL_MAKE) handoff

# CHECKS AND SIGN-OFF
# The project's checks take the patched synthesis, RTL and bench. Utilization
# is a placement figure, and the change moves no cell.
ECO_CHECKS := CHECK_FLOW=$(ECO_FLOW) CHECK_BUILD=$(ECO_BUILD)/checks GATING_INPUT=$(ECO_SYNTH) \
  UTILIZATION_DB=$(ECO_BASE)/5_place.odb XPROP_RTL="$(ECO_RTL)" XPROP_NETLIST=$(ECO_SYNTH) \
  POWER_TB=$(ECO_SRC)/tb/trk_tb.sv POWER_MODEL=$(ECO_SRC)/model/trk_model_pkg.sv

eco-check-all:
	$(MAKE) --no-print-directory check-all $(ECO_CHECKS); checks=$$?; \
	  $(MAKE) --no-print-directory eco-li1; li1=$$?; \
	  [ $$checks -eq 0 ] && [ $$li1 -eq 0 ]

# LI1 MASK
# The li1 of the change's final layout against the base's, merged and XORed
# over the whole block: what the change's contacts (their li1 pads) change in
# li1 itself. Sign-off's [frozen] check counts each new or moved contact.
eco-li1:
	@mkdir -p $(ECO_BUILD)/checks
	$(PYTHON_EXE) eco/flow/li1_xor.py $(ECO_BASE)/final.gds $(ECO_FLOW)/final.gds > $(ECO_BUILD)/checks/li1_xor.txt 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/checks/li1_xor.txt; exit $$status

# MASKS
# Which layers of the change's final layout differ from the base's, each layer
# merged and XORed over the whole block; fails if a layer below mcon differs.
eco-masks:
	@mkdir -p $(ECO_BUILD)/checks
	$(PYTHON_EXE) eco/flow/mask_xor.py --base-only --jobs 4 $(ECO_BASE)/final.gds $(ECO_FLOW)/final.gds > $(ECO_BUILD)/checks/mask_xor.txt 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/checks/mask_xor.txt; exit $$status

# PATCHED PATHS
# Worst setup (ss) and hold (ff) slack at every pin that the plan connects, on
# the final database with the final stage's parasitics.
eco-paths:
	@mkdir -p $(ECO_BUILD)/checks
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  ECO_DB=$(ECO_FLOW)/final.odb ECO_PLAN=$(ECO_PLAN_DIR)/limited_plan.tcl ECO_CORNER=$$corner \
	    openroad -no_init -exit eco/flow/eco_paths.tcl > $(ECO_BUILD)/checks/eco_paths_$$corner.log 2>&1; \
	  grep -q '^eco_paths ' $(ECO_BUILD)/checks/eco_paths_$$corner.log || { tail -5 $(ECO_BUILD)/checks/eco_paths_$$corner.log; exit 1; }; \
	done
	grep -h '^eco_path' $(ECO_BUILD)/checks/eco_paths_*.log > $(ECO_BUILD)/checks/eco_paths.txt
	grep '^eco_paths ' $(ECO_BUILD)/checks/eco_paths.txt

# PICTURE
# The used spares and the wiring of the change's nets, by layer.
eco-picture:
	@mkdir -p $(ECO_BUILD)/picture
	ECO_DB=$(ECO_FLOW)/final.odb ECO_PLAN=$(ECO_PLAN_DIR)/limited_plan.tcl ECO_REPORT=$(ECO_FLOW)/reports/10_eco.txt \
	  ECO_DUMP=$(ECO_BUILD)/picture/change.txt openroad -no_init -exit eco/flow/eco_dump.tcl > $(ECO_BUILD)/picture/change.log 2>&1 || \
	  (tail -20 $(ECO_BUILD)/picture/change.log; exit 1)
	$(PYTHON_EXE) eco/flow/eco_picture.py $(ECO_BUILD)/picture/change.txt $(ECO_BUILD)/picture/change.png

eco-signoff:
	signoff run signoff/trk_eco.toml
