SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# PATHS
ROOT ?= ../..
PROJECT := $(abspath $(ROOT))
RTL := $(PROJECT)/rtl
CLOCK_GATE := $(PROJECT)/sim/ICGx1_ASAP7_75t_R.sv
BUILD := $(PROJECT)/build/formal_mutants
SOURCE := $(CURDIR)

SBY ?= sby
TIME_LIMIT ?= 1200

# TASKS
# name, sby file, sby task (- for none) and expected status
TASKS := \
  arb:arb:-:PASS \
  arb_short:arb_short:-:FAIL \
  ingest_prove:ingest:prove:PASS \
  ingest_cover:ingest:cover:PASS \
  qr_prove:qr:prove:PASS \
  qr_cover:qr:cover:PASS \
  storeaddr_prove:storeaddr:prove:PASS \
  storeaddr_cover:storeaddr:cover:PASS \
  store_rules:store:rules:PASS \
  store_rules_cover:store:rules_cover:PASS \
  store_short:store:short:FAIL \
  store_free:store:free:PASS \
  store_free_cover:store:free_cover:PASS
BAD_TASKS := arb_hold:arb_hold:-:PASS

SBY_FILES := $(addprefix $(BUILD)/,arb.sby arb_short.sby ingest.sby qr.sby storeaddr.sby store.sby)
ARB_FILES := $(BUILD)/m94/hbf_store_arb.sv $(BUILD)/arb_miter_short.sv

.PHONY: all case bad-input clean
.DEFAULT_GOAL := all

all: $(SBY_FILES) $(ARB_FILES)
	@$(call run_tasks,$(TASKS))

# BAD INPUT
# The arbiter miter against a copy that holds a_offered through reset instead of shifting in a_gnt,
# so that no reset rule clears it. Only a counterexample from sby counts as the expected failure.
case:
	@if $(MAKE) --no-print-directory bad-input; then \
	  echo "FAIL: the check passed on the bad input"; exit 1; \
	elif grep -q 'DONE (FAIL' $(BUILD)/arb_hold.log 2>/dev/null; then \
	  echo "ok: the check failed on the bad input"; \
	else \
	  echo "FAIL: the check did not run on the bad input"; exit 1; \
	fi

bad-input: $(BUILD)/arb_hold.sby $(BUILD)/hold/hbf_store_arb.sv
	@$(call run_tasks,$(BAD_TASKS))

clean:
	rm -rf $(BUILD)

# RUNS
# One task at a time, each under the time limit. A task is ok only when sby's last status and its
# exit code (0 for PASS, 2 for FAIL) both match the expected status.
run_tasks = \
  passed=0; total=0; \
  for entry in $(1); do \
    IFS=: read -r name file task expected <<< "$$entry"; \
    log=$(BUILD)/$$name.log; \
    rm -f $$log; \
    start=$$SECONDS; code=0; \
    timeout $(TIME_LIMIT) $(SBY) -f -d $(BUILD)/$$name $(BUILD)/$$file.sby $${task\#-} > $$log 2>&1 || code=$$?; \
    actual=$$(grep -o 'DONE ([A-Z]*' $$log 2>/dev/null | tail -1 | cut -c7- || true); \
    if [ $$code = 124 ]; then actual=TIMEOUT; elif [ -z "$$actual" ]; then actual=NONE; fi; \
    want=2; [ $$expected = FAIL ] || want=0; \
    result=FAIL; \
    if [ "$$actual" = $$expected ] && [ $$code = $$want ]; then result=ok; passed=$$((passed + 1)); fi; \
    total=$$((total + 1)); \
    printf '%-18s expected %-4s  got %-7s  exit %-3s %5d s  %s\n' $$name $$expected $$actual $$code $$((SECONDS - start)) $$result; \
  done; \
  echo "$$passed of $$total tasks ok"; \
  [ $$passed = $$total ]

# GENERATED FILES
# sby reads [files] relative to the .sby file, so each one is written into the build folder with
# the paths filled in.
fill = sed -e 's|@RTL@|$(RTL)|g' -e 's|@CLOCK_GATE@|$(CLOCK_GATE)|g' -e 's|@SOURCE@|$(SOURCE)|g' -e 's|@BUILD@|$(BUILD)|g'

$(BUILD)/%.sby: %.sby
	mkdir -p $(@D)
	$(fill) $< > $@

$(BUILD)/arb_short.sby: arb.sby
	mkdir -p $(@D)
	sed -e 's|@SOURCE@/arb_miter.sv|@BUILD@/arb_miter_short.sv|' -e 's| arb_miter.sv$$| arb_miter_short.sv|' $< | $(fill) > $@

$(BUILD)/arb_hold.sby: arb.sby
	mkdir -p $(@D)
	sed 's|@BUILD@/m94/|@BUILD@/hold/|' $< | $(fill) > $@

$(BUILD)/m94/hbf_store_arb.sv: mutant_94.py $(RTL)/hbf_store_arb.sv
	python3 mutant_94.py $(RTL) $(@D)

# Negative task: a 2-cycle reset rule, under which the mutant shows
$(BUILD)/arb_miter_short.sv: arb_miter.sv
	mkdir -p $(@D)
	sed "s/assume (pin_low >= 5'd16)/assume (pin_low >= 5'd2)/" $< > $@
	grep -q "pin_low >= 5'd2" $@

$(BUILD)/hold/hbf_store_arb.sv: $(BUILD)/m94/hbf_store_arb.sv
	mkdir -p $(@D)
	sed 's/MUTANT ? {a_offered\[0\], a_gnt}/MUTANT ? a_offered/' $< > $@
	! cmp -s $< $@
