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
include scripts/digest.mk

help:
	@echo "make test         testbench runs on RTL (Verilator)"
	@echo "make test-lanes   testbench at Lanes 6 and 12"
	@echo "make synth|floorplan|pdn|scan|place|cts|global|route|eco|final"
	@echo "make handoff      GDS, abstract LEF, Liberty (func at ss, tt, ff, shift at ss, ff), netlists, SPEF, SDC a mode and corner, pin file and clock report, read back"
	@echo "make ci           the CI checks (function, flow to global placement, early sign-off, floorplan check)"
	@echo "make base-digest  instance names, masters, places and stage stamps of build/trk/final.odb"
	@echo "make check-base-digest  the same against runs/base_digest.txt"
	@echo "make signoff      the block from a clean build to GDS and hand-off views, then sign-off and the project's checks"

clean:
	rm -rf $(BUILD)/trk $(BUILD)/tb $(BUILD)/signoff $(BUILD)/ci

# Whole block from a clean build to GDS and its hand-off views, the digest of
# its final database, then sign-off and the project's checks.
signoff:
	rm -rf $(BUILD)/trk $(BUILD)/signoff-logs
	$(MAKE) final handoff THREADS=$(THREADS)
	$(MAKE) base-digest
	@mkdir -p $(BUILD)/signoff-logs
	signoff run signoff/trk.toml > $(BUILD)/signoff-logs/trk.log 2>&1; verdict=$$?; \
	cat $(BUILD)/signoff-logs/trk.log; \
	$(MAKE) check-all; checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]
