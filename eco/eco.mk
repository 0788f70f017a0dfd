ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_TB := $(ECO_BUILD)/tb
ECO_PATCH ?= eco/limited.patch
ECO_STAMP := $(ECO_SRC)/applied

ECO_RTL := $(addprefix $(ECO_SRC)/,$(TB_RTL))
ECO_TB_SOURCES := $(foreach file,$(TB_SOURCES),$(if $(filter model/% tb/%,$(file)),$(ECO_SRC)/$(file),$(file)))

.PHONY: eco-sources eco-test eco-test-base eco-synth

# SOURCES
# Release 1.4.1 is patched into a copy, so the released sources still rebuild
# release 1.4 exactly. Any fuzz or offset fails, since the patch was made
# against these exact files.
define eco_apply
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 -F0 -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 || \
	  (cat $(ECO_BUILD)/patch.log; exit 1)
	@! grep -v '^patching file ' $(ECO_BUILD)/patch.log || (echo "$(ECO_PATCH) does not apply cleanly"; exit 1)
	touch $(ECO_STAMP)
endef

$(ECO_STAMP): $(ECO_PATCH) $(shell find rtl model tb -type f)
	$(eco_apply)

eco-sources:
	$(eco_apply)

# BENCH
$(ECO_TB)/rtl/bench: $(ECO_STAMP) tb/tb.mk eco/eco.mk
	mkdir -p $(@D)
	$(TB_VERILATOR) --Mdir $(@D) $(ECO_RTL) $(ECO_TB_SOURCES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# the patched bench on the released RTL
$(ECO_TB)/base/bench: $(ECO_STAMP) $(TB_RTL) tb/tb.mk eco/eco.mk
	mkdir -p $(@D)
	$(TB_VERILATOR) --Mdir $(@D) $(TB_RTL) $(ECO_TB_SOURCES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

eco-test: $(ECO_TB)/rtl/bench
	$(call tb_run,$(ECO_TB)/rtl,$(TB_RUNS),)

# The released RTL must fail the patched bench on STATUS[10] and on nothing
# else. A run without a verdict, or any other error, fails the target.
define eco_limited_only
	@re='STATUS reads ([0-9a-f]{4}), expected ([0-9a-f]{4}) \(mask ([0-9a-f]{4})\)'; failed=0; other=0; \
	for run in $(2); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(1)/run.$$name.$$seed.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ -n "$$verdict" ] || { echo "$$name: no verdict"; other=$$((other + 1)); }; \
	  [ "$$verdict" != "BENCH FAIL" ] || failed=$$((failed + 1)); \
	  while read -r line; do \
	    if [[ $$line =~ $$re ]] && \
	       (( ((16#$${BASH_REMATCH[1]} ^ 16#$${BASH_REMATCH[2]}) & 16#$${BASH_REMATCH[3]}) == 16#0400 )); then \
	      echo "$$name: $${line#* ns: }"; \
	    else echo "$$name, not STATUS[10]: $$line"; other=$$((other + 1)); fi; \
	  done < <(grep -E '^ERROR|%Error' $$log); \
	done; \
	echo "$$failed of $(words $(2)) runs fail on the released RTL, with $$other findings other than STATUS[10]"; \
	[ $$failed -gt 0 ] && [ $$other -eq 0 ]
endef

eco-test-base: $(ECO_TB)/base/bench
	-$(call tb_run,$(ECO_TB)/base,$(TB_RUNS),)
	$(call eco_limited_only,$(ECO_TB)/base,$(TB_RUNS))

# SYNTHESIS
# flow.mk's own rules, with the SRAM views made again under the ECO build. The
# sub-make reads flow.mk alone, so no other rule for the netlist can take over.
eco-synth: $(ECO_STAMP)
	$(MAKE) --no-print-directory -f flow/flow.mk synth FLOW_BUILD=$(ECO_BUILD)/synth FLOW_RTL="$(ECO_RTL)" THREADS=4
