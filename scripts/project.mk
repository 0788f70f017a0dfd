# PROJECT CHECKS
CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_BUILD := build/checks
CHECK_LOGS ?= $(CHECK_BUILD)/logs
CHECK_FLOW := build/trk
CHECK_TIMEOUT := timeout 7200
CHECK_OPENROAD := $(CHECK_TIMEOUT) openroad -no_init -exit
CHECK_KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_KIT_CELLS := $(CHECK_KIT_VERILOG)/primitives.v $(CHECK_KIT_VERILOG)/sky130_fd_sc_hd.v
CHECK_SRAM := $(wildcard model/sram/*.v)
CHECK_RTL := $(wildcard rtl/*.sv)
CHECK_IVERILOG := $(CHECK_TIMEOUT) iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#0
CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95

# The newest of the listed stage databases, else the oldest as a missing file
check_newest = $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/,$(1))) $(CHECK_FLOW)/$(lastword $(1)))

# INPUTS
GATING_INPUT ?= $(CHECK_FLOW)/1_synth.v
UTILIZATION_DB ?= $(CHECK_FLOW)/5_place.odb
CLOCK_DB ?= $(call check_newest,final.odb 7_route.odb 6_cts.odb)
CLOCK_REPORT_DB ?= $(call check_newest,final.odb 7_route.odb)
CLOCK_REPORT ?= $(CHECK_BUILD)/clock_report.txt
POWER_DB ?= $(CHECK_FLOW)/final.odb
POWER_SPEF ?= $(CHECK_FLOW)/final.spef
POWER_DIR ?= $(CHECK_BUILD)/power
POWER_WINDOW ?= 40
XPROP_RTL ?= $(CHECK_RTL)
XPROP_NETLIST ?= $(wildcard $(CHECK_FLOW)/1_synth.v)
SCAN_DB ?= $(call check_newest,final.odb 7_route.odb 6_cts.odb 5_place.odb 4_scan.odb)
SCAN_DIR ?= $(CHECK_BUILD)/scan
SPARES_DB ?= $(CHECK_FLOW)/final.odb

PROJECT_CHECKS := check-gating check-utilization check-clock check-clock-report check-power-ratio check-xprop check-scan \
  check-spares check-reset-skew

.PHONY: check-all check-all-bad $(PROJECT_CHECKS) $(addsuffix -bad,$(PROJECT_CHECKS))

check-all:
	@failed=0; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$check || failed=$$((failed + 1)); \
	done; echo "$$(( $(words $(PROJECT_CHECKS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

check-all-bad:
	@failed=0; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$check-bad || failed=$$((failed + 1)); \
	done; echo "$$(( $(words $(PROJECT_CHECKS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# VERDICTS
# A check passes on a clean exit with a PASS line and no FAIL line. A step that
# stops without a verdict (a missing file, a tool error, a time-out) fails it.
define check_run
	@mkdir -p $(dir $(2))
	@status=0; ( $(3) ) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^$(1): ' $(2); \
	if ! grep -q '^FAIL ' $(2) && { [ $$status -ne 0 ] || ! grep -q '^PASS ' $(2); }; then \
	  tail -20 $(2); echo "FAIL $(1): stopped without a verdict (exit $$status), see $(2)"; exit 1; \
	fi; \
	! grep -q '^FAIL ' $(2)
endef

# The check is run on a damaged input, with its own logs, and must fail with a verdict.
define check_bad
	@mkdir -p $(CHECK_BUILD)/bad
	@output=$(CHECK_BUILD)/bad/$(1).out; \
	if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $(1) $(2) CHECK_LOGS=$(CHECK_BUILD)/bad/logs > $$output 2>&1; then \
	  cat $$output; echo "FAIL $(1)-bad: $(1) passed $(strip $(3))"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL) |^$(1): ' $$output; \
	if ! grep -q '^FAIL $(1): ' $$output || grep -q 'stopped without a verdict' $$output; then \
	  tail -5 $$output; echo "FAIL $(1)-bad: $(1) did not judge $(strip $(3))"; exit 1; \
	fi; \
	echo "PASS $(1)-bad: $(1) fails on $(strip $(3))"
endef

# GATING
check-gating:
	$(call check_run,check-gating,$(CHECK_LOGS)/gating.log, \
	  GATING_INPUT=$(GATING_INPUT) $(CHECK_OPENROAD) scripts/check_gating.tcl)

check-gating-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	python3 scripts/damage_netlist.py $(CHECK_FLOW)/1_synth.v u_cg_corr $(CHECK_BUILD)/bad/gating.v
	$(call check_bad,check-gating,GATING_INPUT=$(CHECK_BUILD)/bad/gating.v,a netlist with u_cg_corr bypassed)

# UTILIZATION
check-utilization:
	$(call check_run,check-utilization,$(CHECK_LOGS)/utilization.log, \
	  UTILIZATION_DB=$(UTILIZATION_DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl)

check-utilization-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	DAMAGE=outline DAMAGE_INPUT=$(UTILIZATION_DB) DAMAGE_OUTPUT=$(CHECK_BUILD)/bad/outline.odb \
	  $(CHECK_OPENROAD) scripts/damage_database.tcl > $(CHECK_BUILD)/bad/outline.log 2>&1
	$(call check_bad,check-utilization,UTILIZATION_DB=$(CHECK_BUILD)/bad/outline.odb,a die and core a quarter taller)

# CLOCK TREE
# One run for each corner, since each reads only its own Liberty.
check-clock:
	$(call check_run,check-clock,$(CHECK_LOGS)/clock.log, \
	  failed=0; for corner in $(CHECK_CORNERS); do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_REPORT= $(CHECK_OPENROAD) scripts/check_clock.tcl || failed=1; \
	  done; exit $$failed)

check-clock-bad:
	$(call check_bad,check-clock,CLOCK_DB=$(CHECK_FLOW)/5_place.odb,the placed database before the tree)

check-clock-report:
	$(call check_run,check-clock-report,$(CHECK_LOGS)/clock_report.log, \
	  rm -f $(CLOCK_REPORT); \
	  failed=0; for corner in $(CHECK_CORNERS); do \
	    CLOCK_DB=$(CLOCK_REPORT_DB) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_REPORT) \
	      $(CHECK_OPENROAD) scripts/check_clock.tcl || failed=1; \
	  done; exit $$failed)

check-clock-report-bad:
	$(call check_bad,check-clock-report,CLOCK_REPORT_DB=$(CHECK_FLOW)/5_place.odb CLOCK_REPORT=$(CHECK_BUILD)/bad/clock_report.txt,\
	  the placed database before the tree)

# POWER RATIO
# The netlist is written from the routed database without its fill and tap cells.
# The bench runs on it in Verilator and writes SAIF through a harness top, and the
# paused run is also recorded from sweep POWER_WINDOW on, after its capture. The
# bench is built again only when its inputs change, and no flow file is a
# prerequisite, so that no stage is rebuilt from here. POWER_NETLIST replaces the
# written netlist, for the bad-input target only.
POWER_BENCH := $(POWER_DIR)/obj/bench
POWER_SOURCE = $(or $(POWER_NETLIST),$(POWER_DIR)/netlist.v)
POWER_TB ?= tb/trk_tb.sv
POWER_MODEL ?= model/trk_model_pkg.sv
POWER_INPUTS := tests/power_top.vlt tests/power_top.sv $(POWER_TB) $(POWER_MODEL) $(CHECK_SRAM)

define power_netlist
SCAN_DB=$(POWER_DB) SCAN_NETLIST=$(1)/netlist.v SCAN_FLOPS=$(1)/flops.txt $(CHECK_OPENROAD) scripts/write_scan_netlist.tcl
endef

# The trace declarations are split into small functions, because the compiler
# spends over ten minutes at -O1 on each of the default ones of 10,000 nets.
define power_build
mkdir -p $(POWER_DIR)/obj && \
python3 scripts/cell_models.py $(POWER_SOURCE) $(POWER_DIR)/cells.v && \
cat $(POWER_SOURCE) $(POWER_DIR)/cells.v $(POWER_INPUTS) | sha1sum > $(POWER_DIR)/inputs.new && \
if cmp -s $(POWER_DIR)/inputs.new $(POWER_DIR)/inputs.sha1 && [ -x $(POWER_BENCH) ]; then \
  echo "check-power-ratio: netlist bench as built before from the same inputs"; \
else \
  start=$$(date +%s); \
  $(CHECK_TIMEOUT) verilator --binary --timing --timescale 1ns/1ps --top-module power_top \
    --trace-saif --trace-underscore --output-split-ctrace 1000 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --build-jobs 4 -CFLAGS -O1 --Mdir $(POWER_DIR)/obj -o bench tests/power_top.vlt $(POWER_MODEL) \
    $(CHECK_SRAM) $(POWER_DIR)/cells.v $(CHECK_KIT_CELLS) $(POWER_SOURCE) $(POWER_TB) tests/power_top.sv \
    > $(POWER_DIR)/build.log 2>&1 && \
  mv $(POWER_DIR)/inputs.new $(POWER_DIR)/inputs.sha1 && \
  echo "check-power-ratio: netlist bench built in $$(( $$(date +%s) - start )) s" || \
  { tail -20 $(POWER_DIR)/build.log; echo "check-power-ratio: the netlist bench did not build"; exit 1; }; \
fi
endef

define power_run
{ start=$$(date +%s); $(CHECK_TIMEOUT) $(POWER_BENCH) +test=$(1) +seed=$(2) +period_ns=12.207 $(3) > $(POWER_DIR)/$(4).log 2>&1; \
  grep -q '^BENCH PASS' $(POWER_DIR)/$(4).log || { echo "check-power-ratio: the $(4) run fails on the netlist"; exit 1; }; \
  echo "check-power-ratio: $(4) run in $$(( $$(date +%s) - start )) s"; }
endef

# Net activity of one run onto the pins of the netlist
define power_pins
python3 scripts/saif_window.py $(POWER_DIR)/$(1).nets.saif $(POWER_DIR)/$(1).log $(POWER_SOURCE) $(POWER_DIR)/$(2).saif power_top/bench/dut
endef

check-power-ratio:
	$(call check_run,check-power-ratio,$(CHECK_LOGS)/power.log, \
	  for file in $(POWER_DB) $(POWER_SPEF) $(POWER_NETLIST); do \
	    [ -f $$file ] || { echo "FAIL check-power-ratio: $$file does not exist"; exit 1; }; \
	  done && \
	  mkdir -p $(POWER_DIR) && \
	  $(if $(POWER_NETLIST),,$(call power_netlist,$(POWER_DIR)) &&) \
	  $(power_build) && \
	  $(call power_run,workload,1,+saif=$(POWER_DIR)/workload.nets.saif,workload) && \
	  $(call power_run,paused,2,+saif=$(POWER_DIR)/paused.nets.saif,paused) && \
	  $(call power_run,paused,2,+saif=$(POWER_DIR)/window.nets.saif +saif_sweep=$(POWER_WINDOW),window) && \
	  $(call power_pins,workload,workload) && \
	  $(call power_pins,paused,paused) && \
	  $(call power_pins,window,paused_window) && \
	  FLOW_BUILD=$(CHECK_FLOW) POWER_CORNER=ss_100C_1v60 POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_NETLIST=$(POWER_SOURCE) \
	  POWER_SCOPE=power_top/bench/dut POWER_WINDOW=$(POWER_WINDOW) POWER_WORKLOAD=$(POWER_DIR)/workload.saif \
	  POWER_PAUSED=$(POWER_DIR)/paused.saif POWER_PAUSED_WINDOW=$(POWER_DIR)/paused_window.saif \
	  $(CHECK_OPENROAD) scripts/check_power.tcl)

check-power-ratio-bad:
	@mkdir -p $(CHECK_BUILD)/bad/power
	$(call power_netlist,$(CHECK_BUILD)/bad/power) > $(CHECK_BUILD)/bad/power/netlist.log 2>&1
	python3 scripts/damage_netlist.py $(CHECK_BUILD)/bad/power/netlist.v u_cg_corr $(CHECK_BUILD)/bad/power.v
	$(call check_bad,check-power-ratio,POWER_NETLIST=$(CHECK_BUILD)/bad/power.v POWER_DIR=$(CHECK_BUILD)/bad/power,\
	  a routed netlist with u_cg_corr bypassed)

# X PROPAGATION
define xprop_run
$(CHECK_IVERILOG) -o $(CHECK_BUILD)/xprop/$(1).vvp -s xprop_tb tests/xprop_tb.sv $(3) $(CHECK_SRAM) $(CHECK_KIT_CELLS) && \
$(CHECK_TIMEOUT) vvp -n $(CHECK_BUILD)/xprop/$(1).vvp '+design=$(2)'
endef

check-xprop:
	@mkdir -p $(CHECK_BUILD)/xprop
	$(call check_run,check-xprop,$(CHECK_LOGS)/xprop.log, \
	  $(call xprop_run,rtl,RTL in $(dir $(firstword $(XPROP_RTL))),$(XPROP_RTL)) \
	  $(if $(XPROP_NETLIST),&& $(call xprop_run,netlist,netlist $(XPROP_NETLIST),$(XPROP_NETLIST))))

# The servo offsets lose their clear in reset, so servo_x, servo_y and servo_z stay unknown.
check-xprop-bad:
	@mkdir -p $(CHECK_BUILD)/bad/rtl
	cp $(CHECK_RTL) $(CHECK_BUILD)/bad/rtl/
	grep -q "servo_offsets_q <= 48'd0;" $(CHECK_BUILD)/bad/rtl/trk_servo_link.sv
	sed -i "/servo_offsets_q <= 48'd0;/d" $(CHECK_BUILD)/bad/rtl/trk_servo_link.sv
	$(call check_bad,check-xprop,XPROP_RTL="$(addprefix $(CHECK_BUILD)/bad/rtl/,$(notdir $(CHECK_RTL)))" XPROP_NETLIST=,\
	  an RTL copy without the reset of the servo offsets)

# SCAN SHIFT
# The flops take the plain models with a small clock-to-output delay, since the
# zero-delay clock tree after synthesis of the tree would otherwise let data race
# through two flops on one edge.
check-scan:
	@mkdir -p $(SCAN_DIR)
	$(call check_run,check-scan,$(CHECK_LOGS)/scan.log, \
	  SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/netlist.v SCAN_FLOPS=$(SCAN_DIR)/flops.txt \
	    $(CHECK_OPENROAD) scripts/write_scan_netlist.tcl && \
	  python3 scripts/cell_models.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v 0.1 && \
	  $(CHECK_IVERILOG) -o $(SCAN_DIR)/scan.vvp -s scan_tb tests/scan_tb.sv $(SCAN_DIR)/netlist.v \
	    $(CHECK_SRAM) $(SCAN_DIR)/cells.v $(CHECK_KIT_CELLS) && \
	  $(CHECK_TIMEOUT) vvp -n $(SCAN_DIR)/scan.vvp +flops=$$(cat $(SCAN_DIR)/flops.txt))

check-scan-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	DAMAGE=chain DAMAGE_INPUT=$(SCAN_DB) DAMAGE_OUTPUT=$(CHECK_BUILD)/bad/chain.odb \
	  $(CHECK_OPENROAD) scripts/damage_database.tcl > $(CHECK_BUILD)/bad/chain.log 2>&1
	$(call check_bad,check-scan,SCAN_DB=$(CHECK_BUILD)/bad/chain.odb SCAN_DIR=$(CHECK_BUILD)/bad/scan,\
	  a database with chain 2 cut before its last flop)

# SPARES
check-spares:
	$(call check_run,check-spares,$(CHECK_LOGS)/spares.log, \
	  SPARES_DB=$(SPARES_DB) $(CHECK_OPENROAD) scripts/check_spares.tcl)

check-spares-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	DAMAGE=spare DAMAGE_INPUT=$(SPARES_DB) DAMAGE_OUTPUT=$(CHECK_BUILD)/bad/spare.odb \
	  $(CHECK_OPENROAD) scripts/damage_database.tcl > $(CHECK_BUILD)/bad/spare.log 2>&1
	$(call check_bad,check-spares,SPARES_DB=$(CHECK_BUILD)/bad/spare.odb,\
	  a database with one spare NAND2 removed and one spare flop clocked)

# RESET SKEW
# The forced flops stand in for unequal clear times, which a zero-delay
# simulation cannot produce. The bad input is the RTL of c6b42b6, before the
# reset repair, in which reg_rst_n and servo_rst_n clear the pix side of their
# links at once.
RESET_SKEW_RTL ?= rtl
RESET_SKEW_BAD := c6b42b6

check-reset-skew:
	@mkdir -p $(CHECK_BUILD)/reset_skew
	$(call check_run,check-reset-skew,$(CHECK_LOGS)/reset_skew.log, \
	  rm -f $(CHECK_BUILD)/reset_skew/reset_skew.vvp && \
	  $(CHECK_IVERILOG) -o $(CHECK_BUILD)/reset_skew/reset_skew.vvp -s reset_skew_tb tests/reset_skew_tb.sv \
	    $(wildcard $(RESET_SKEW_RTL)/*.sv) $(CHECK_SRAM) $(CHECK_KIT_CELLS) && \
	  timeout 120 vvp -n $(CHECK_BUILD)/reset_skew/reset_skew.vvp '+design=RTL in $(RESET_SKEW_RTL)/')

check-reset-skew-bad:
	rm -rf $(CHECK_BUILD)/bad/reset_skew
	mkdir -p $(CHECK_BUILD)/bad/reset_skew/rtl
	files=$$(git ls-tree --name-only $(RESET_SKEW_BAD) rtl/) && [ -n "$$files" ] && \
	for file in $$files; do git show $(RESET_SKEW_BAD):$$file > $(CHECK_BUILD)/bad/reset_skew/$$file || exit 1; done
	$(call check_bad,check-reset-skew,RESET_SKEW_RTL=$(CHECK_BUILD)/bad/reset_skew/rtl,the RTL of $(RESET_SKEW_BAD) before the reset repair)
