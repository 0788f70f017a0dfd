# PROJECT CHECKS
CI_BUILD := build/ci
SIGNOFF_CONFIG := signoff/trk.toml
CI_FUNCTION := lock,design,bench,coverage,mutants

# Each step is run and counted; the last line gives the totals.
define ci_step
	@if $(2) > $(CI_BUILD)/$(1).log 2>&1; then \
	  echo "ci: $(1) passed"; echo pass >> $(CI_BUILD)/verdicts; \
	else \
	  echo "ci: $(1) FAILED"; tail -25 $(CI_BUILD)/$(1).log; echo fail >> $(CI_BUILD)/verdicts; \
	fi
endef

# The function checks need no layout, so they run beside the flow to placement.
.PHONY: ci ci-function ci-layout
ci:
	@rm -rf $(CI_BUILD); mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@passed=$$(grep -c pass $(CI_BUILD)/verdicts); failed=$$(grep -c fail $(CI_BUILD)/verdicts); \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-function:
	$(call ci_step,function,signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) --out $(CI_BUILD)/function)
	@tail -3 $(CI_BUILD)/function.log
	$(call ci_step,reset_skew,$(MAKE) check-reset-skew CHECK_BUILD=$(CI_BUILD)/checks)

ci-layout:
	$(call ci_step,place,$(MAKE) place THREADS=$(THREADS))
	$(call ci_step,floorplan_check,$(MAKE) floorplan-check)
	$(call ci_step,floorplan_check_fails_on_damage,$(MAKE) floorplan-check-damaged)
	$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) --early build/trk/5_place.odb --out $(CI_BUILD)/early)
	@tail -3 $(CI_BUILD)/early.log

# LAYOUT PICTURE
# runs/*.png are made by this target from the stage database named by STAGE.
# The database is not a prerequisite, so a picture never starts a flow stage.
STAGE ?= 5_place

.PHONY: picture
picture:
	@test -f build/trk/$(STAGE).odb || { echo "picture: build/trk/$(STAGE).odb does not exist"; exit 1; }
	@mkdir -p build/picture
	PICTURE_DB=build/trk/$(STAGE).odb PICTURE_DUMP=build/picture/$(STAGE).txt openroad -no_init -exit scripts/layout_dump.tcl > build/picture/$(STAGE).log
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/$(STAGE).txt build/picture/$(STAGE).png

# WORST PATHS
# runs/*_worst_paths.txt are made by this target from the last whole sign-off
# run's timing reports.
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py build/signoff/trk build/signoff/trk_worst_paths.txt
