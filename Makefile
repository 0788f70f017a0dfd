# Colborne-TRK block build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD ?= build
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all help test test-lanes ci signoff clean

all: place

include tb/tb.mk
include flow/flow.mk
-include flow/finish.mk
include scripts/checks.mk
-include scripts/project.mk
-include eco/eco.mk
-include eco/flow/flow.mk
include scripts/digest.mk

help:
	@echo "make test         testbench runs on RTL (Verilator)"
	@echo "make test-lanes   testbench at Lanes 6 and 12"
	@echo "make synth|floorplan|pdn|scan|place|cts|global|route|eco|final"
	@echo "make handoff      GDS, abstract LEF, Liberty (func at ss, tt, ff, shift at ss, ff), netlists, SPEF, SDC a mode and corner, pin file and clock report, read back"
	@echo "make ci           the CI checks (function, flow to global placement, early sign-off, floorplan check)"
	@echo "make base-digest  instance names, masters, places and stage stamps of build/trk/final.odb"
	@echo "make check-base-digest  the same against runs/base_digest.txt"
	@echo "make eco-test     the bench of release 1.4.1 on its patched RTL"
	@echo "make eco-handoff  release 1.4.1 on the rebuilt base: digest check, patch plan, change, final stage, hand-off"
	@echo "make signoff      releases 1.4 and 1.4.1 from a clean build to GDS, then sign-off and the project's scripts on both"

clean:
	rm -rf $(BUILD)/trk $(BUILD)/tb $(BUILD)/signoff $(BUILD)/ci $(BUILD)/eco

# Whole block from a clean build, then sign-off and the project's checks.
# Whole block from a clean build: release 1.4 to GDS and its hand-off, its
# digest against the committed one, then the change of release 1.4.1 and its
# hand-off. Both are signed off side by side, and the project's checks run on
# both builds.
signoff:
	rm -rf $(BUILD)/trk $(BUILD)/eco $(BUILD)/signoff-logs
	$(MAKE) final handoff THREADS=$(THREADS)
	$(MAKE) base-digest
	$(MAKE) eco-handoff THREADS=$(THREADS)
	@mkdir -p $(BUILD)/signoff-logs
	signoff run signoff/trk.toml > $(BUILD)/signoff-logs/trk.log 2>&1 & base=$$!; \
	signoff run signoff/trk_eco.toml > $(BUILD)/signoff-logs/trk_eco.log 2>&1 & eco=$$!; \
	wait $$base; base_verdict=$$?; wait $$eco; eco_verdict=$$?; \
	cat $(BUILD)/signoff-logs/trk.log $(BUILD)/signoff-logs/trk_eco.log; \
	$(MAKE) check-all; checks=$$?; $(MAKE) eco-check-all; eco_checks=$$?; \
	[ $$base_verdict -eq 0 ] && [ $$eco_verdict -eq 0 ] && [ $$checks -eq 0 ] && [ $$eco_checks -eq 0 ]
