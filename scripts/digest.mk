# BASE DIGEST
DIGEST_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_BUILD ?= build/trk
DIGEST_DB ?= $(FLOW_BUILD)/final.odb
DIGEST_STAMPS ?= $(FLOW_BUILD)
DIGEST_DIR ?= $(FLOW_BUILD)
DIGEST_LOGS ?= $(DIGEST_DIR)/logs
DIGEST_BAD := $(DIGEST_DIR)/bad
BASE_DIGEST ?= runs/base_digest.txt
DIGEST_OPENROAD := timeout 1800 openroad -no_init -exit
DIGEST_ENV := DIGEST_DB=$(DIGEST_DB) DIGEST_STAMPS=$(DIGEST_STAMPS)

.PHONY: base-digest check-base-digest check-base-digest-bad

# The database is not a prerequisite, so that no flow stage is started from here.
base-digest:
	@test -f $(DIGEST_DB) || { echo "base-digest: $(DIGEST_DB) does not exist, make final builds it"; exit 1; }
	@mkdir -p $(DIGEST_LOGS)
	@rm -f $(DIGEST_DIR)/base_digest.txt $(DIGEST_DIR)/base_digest.txt.list
	$(DIGEST_ENV) DIGEST_OUT=$(DIGEST_DIR)/base_digest.txt $(DIGEST_OPENROAD) scripts/base_digest.tcl \
	  > $(DIGEST_LOGS)/base_digest.log 2>&1 || { tail -20 $(DIGEST_LOGS)/base_digest.log; exit 1; }
	@cat $(DIGEST_DIR)/base_digest.txt

# VERDICT
# As for the project's checks, a run without a PASS line, or one that stops on
# a missing file, a tool error or a time-out, fails.
check-base-digest:
	@mkdir -p $(DIGEST_LOGS)
	@log=$(DIGEST_LOGS)/check_base_digest.log; status=0; \
	( for file in $(DIGEST_DB) $(BASE_DIGEST); do \
	    [ -f $$file ] || { echo "FAIL check-base-digest: $$file does not exist"; exit 1; }; \
	  done; \
	  $(DIGEST_ENV) DIGEST_BASE=$(BASE_DIGEST) DIGEST_OUT=$(DIGEST_DIR)/base_digest_check.txt \
	    $(DIGEST_OPENROAD) scripts/base_digest.tcl ) > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^check-base-digest: ' $$log; \
	if ! grep -q '^FAIL ' $$log && { [ $$status -ne 0 ] || ! grep -q '^PASS ' $$log; }; then \
	  tail -20 $$log; echo "FAIL check-base-digest: stopped without a verdict (exit $$status), see $$log"; exit 1; \
	fi; \
	! grep -q '^FAIL ' $$log

# DAMAGED COPY
# One well tap moves right by one site. Taps are FIRM, which odb refuses to
# move, so the tap is set PLACED for the move and then given its status back.
# The check is run on the copy against a digest of the undamaged database made
# in the same folder, and must name the tap class and the whole list, and
# nothing else.
define digest_move_tap
read_db $$::env(DAMAGE_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
    set master [$$inst getMaster]
    if {[string match *tapvpwrvgnd* [$$master getName]]} break
}
lassign [$$inst getOrigin] x y
set step [[$$master getSite] getWidth]
set status [$$inst getPlacementStatus]
$$inst setPlacementStatus PLACED
$$inst setOrigin [expr {$$x + $$step}] $$y
$$inst setPlacementStatus $$status
puts "damage: [$$inst getName] moved from $$x $$y by $$step units"
write_db $$::env(DAMAGE_OUTPUT)

endef

$(DIGEST_BAD):
	@mkdir -p $@

$(DIGEST_BAD)/move_tap.tcl: $(DIGEST_MAKEFILE) | $(DIGEST_BAD)
	$(file >$@,$(digest_move_tap))

check-base-digest-bad: $(DIGEST_BAD)/move_tap.tcl
	@$(MAKE) --no-print-directory -f $(DIGEST_MAKEFILE) base-digest DIGEST_DIR=$(DIGEST_BAD) \
	  > $(DIGEST_BAD)/base_digest.out 2>&1 || { cat $(DIGEST_BAD)/base_digest.out; echo "FAIL check-base-digest-bad: no digest of the undamaged database"; exit 1; }
	@DAMAGE_INPUT=$(DIGEST_DB) DAMAGE_OUTPUT=$(DIGEST_BAD)/final.odb $(DIGEST_OPENROAD) $(DIGEST_BAD)/move_tap.tcl \
	  > $(DIGEST_BAD)/move_tap.log 2>&1 || { tail -20 $(DIGEST_BAD)/move_tap.log; echo "FAIL check-base-digest-bad: no damaged copy"; exit 1; }
	@grep '^damage: ' $(DIGEST_BAD)/move_tap.log
	@output=$(DIGEST_BAD)/check_base_digest.out; \
	if $(MAKE) --no-print-directory -f $(DIGEST_MAKEFILE) check-base-digest DIGEST_DB=$(DIGEST_BAD)/final.odb \
	  DIGEST_DIR=$(DIGEST_BAD) BASE_DIGEST=$(DIGEST_BAD)/base_digest.txt > $$output 2>&1; then \
	  cat $$output; echo "FAIL check-base-digest-bad: check-base-digest passed a database with a tap moved by one site"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL) |^check-base-digest: ' $$output; \
	if ! grep -q '^FAIL check-base-digest: class tap differs' $$output || grep -q 'stopped without a verdict' $$output; then \
	  tail -5 $$output; echo "FAIL check-base-digest-bad: check-base-digest did not judge the moved tap"; exit 1; \
	fi; \
	if grep '^FAIL check-base-digest: ' $$output | grep -qv -e ': list all differs' -e ': class tap differs'; then \
	  echo "FAIL check-base-digest-bad: check-base-digest finds more than the moved tap"; exit 1; \
	fi; \
	echo "PASS check-base-digest-bad: check-base-digest fails on a database with a tap moved by one site"
