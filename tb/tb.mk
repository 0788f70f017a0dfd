# TESTBENCH ON RTL
TB_BUILD := build/tb
TB_THREADS := 4
TB_KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

TB_RTL_PACKAGES := $(wildcard rtl/*_pkg.sv)
TB_RTL := $(TB_RTL_PACKAGES) $(filter-out $(TB_RTL_PACKAGES),$(wildcard rtl/*.sv))
TB_SRAM := $(wildcard model/sram/*.v)

# The clock-gate cell takes the project's model if there is one, else the kit's functional view.
TB_CELLS := $(wildcard model/cells/*.v)
ifeq ($(TB_CELLS),)
TB_CELLS := $(TB_KIT_VERILOG)/primitives.v $(TB_KIT_VERILOG)/sky130_fd_sc_hd.v
endif

TB_SOURCES := model/trk_model_pkg.sv $(TB_SRAM) $(TB_CELLS) tb/trk_tb.sv

TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --top-module trk_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --build-jobs $(TB_THREADS) -CFLAGS -O1 -o bench

# name:seed, one entry a run
TB_RUNS := workload:1 paused:2 reset_traffic:3 reset_min:4 reset_access:5 reset_handoff:6 \
  window:7 capture:8 pause:9 limits:10 sums:11 ties:12
TB_LANE_RUNS := workload:21 window:22 sums:23 ties:24

# BUILDS
$(TB_BUILD)/rtl/bench: $(TB_RTL) $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)/rtl
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/rtl $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/rtl/build.log 2>&1 || \
	  (tail -30 $(TB_BUILD)/rtl/build.log; exit 1)

# Verilator cannot override a parameter below the top, so the lane builds
# compile a copy of rtl/trk.sv with another default for Lanes.
$(TB_BUILD)/lanes%/bench: $(TB_RTL) $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)/lanes$*
	sed -E 's/(parameter[[:space:]]+(int[[:space:]]+)?Lanes[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' rtl/trk.sv \
	  > $(TB_BUILD)/lanes$*/trk.sv
	grep -Eq 'Lanes[[:space:]]*=[[:space:]]*$*\b' $(TB_BUILD)/lanes$*/trk.sv
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/lanes$* $(filter-out rtl/trk.sv,$(TB_RTL)) $(TB_BUILD)/lanes$*/trk.sv \
	  $(TB_SOURCES) > $(TB_BUILD)/lanes$*/build.log 2>&1 || (tail -30 $(TB_BUILD)/lanes$*/build.log; exit 1)

# RUNS
# Each run writes its log; the summary lists every verdict and fails if any run failed.
define tb_run
	@failed=0; for run in $(2); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(1)/run.$$name.$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(1)/bench +test=$$name +seed=$$seed $(3) +period_ns=12.207 > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-16s seed %-3s %-11s %6.1f s\n' $$name $$seed "$${verdict:-no verdict}" $$seconds; \
	  grep -E '^FIGURE' $$log | sed 's/^/    /'; \
	  grep -m 3 -E '^ERROR|%Error' $$log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
endef

.PHONY: test test-lanes
test: $(TB_BUILD)/rtl/bench
	$(call tb_run,$(TB_BUILD)/rtl,$(TB_RUNS),)

test-lanes: $(TB_BUILD)/lanes6/bench $(TB_BUILD)/lanes12/bench
	$(call tb_run,$(TB_BUILD)/lanes6,$(TB_LANE_RUNS),+lanes=6)
	$(call tb_run,$(TB_BUILD)/lanes12,$(TB_LANE_RUNS),+lanes=12)
