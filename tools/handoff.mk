SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

HBF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VARIANT ?= base
TOP_DESIGN ?= hbf_top
THREADS ?= 4
HANDOFF := $(HBF_ROOT)/build/handoff
WORK := $(HBF_ROOT)/build/handoff_work
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# TOOLS
# laypnr reads the router's databases, so it writes the top's abstract and Liberty as the flow writes
# the slice's. openroad extracts and reads the constraints on the final DEF as sign-off does, sta
# times the read-back from the netlists, and KLayout's Python module reads the layout.
OPENROAD_EXE := /usr/local/bin/laypnr
EXTRACTOR := openroad
TIMER := sta
LAYOUT_PYTHON ?= $(PYTHON_EXE)
RUN := python3 checks/run_check.py

# LEVELS, RUNS AND CHECKS
# The sign-off runs give the slack that the read-back must reproduce, the IR maps and the worst
# paths. The activity and the flat timing come from the project's own checks.
LEVELS := hbf_slice hbf_top
MODES := func shift
CORNERS := slow fast
VIEW_CORNERS := slow typical fast
KIT_CORNER_slow := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast := FF
FLOW_LIBS_slow := SLOW_LIB_FILES
FLOW_LIBS_fast := FAST_LIB_FILES
SIGNOFF_RUNS ?= $(HBF_ROOT)/build/signoff
SLICE_RUN ?= $(SIGNOFF_RUNS)/hbf_slice
TOP_RUN ?= $(SIGNOFF_RUNS)/hbf_top
run_hbf_slice = $(SLICE_RUN)
run_hbf_top = $(TOP_RUN)
POWER_RUN ?= $(HBF_ROOT)/build/checks/power
FLAT_TIMING ?= $(HBF_ROOT)/build/checks/flat_timing
SLICE_VIEWS := $(HBF_ROOT)/build/hbf_slice/$(VARIANT)
results = $(HBF_ROOT)/build/$(1)/results/asap7/$(1)/$(VARIANT)
commit := $(shell git -C $(HBF_ROOT) describe --always --dirty --abbrev=12)

# A file's name gives its level, mode and corner (hbf_top/hbf_top_func_slow.sdc).
word_of = $(word $(2),$(subst _, ,$(notdir $(1))))
level_of = $(call word_of,$(1),1)_$(call word_of,$(1),2)

# $(call made,COMMAND) runs COMMAND for the target and notes it as the command that made the file.
$(shell mkdir -p $(WORK)/logs)
quoted = '$(subst ','"'"',$(1))'
made = $(1) && printf '%s\t%s\n' $(call quoted,$(@:$(HANDOFF)/%=%)) \
  $(call quoted,$(subst $(HBF_ROOT)/,,$(subst cd $(HBF_ROOT) && ,,$(strip $(1))))) >> $(WORK)/commands.tsv

# $(call failed,LOG) shows the end of a tool's log and stops
failed = { tail -n 20 $(1); echo "FAIL handoff: see $(1)"; exit 1; }

VIEW_FILES := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .v .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach corner,$(CORNERS),_$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),_$(mode)_$(corner).sdc))))
ACTIVITY_FILES := $(foreach run,virus sustained,$(HANDOFF)/activity/$(run).saif.gz $(HANDOFF)/activity/$(run).txt)
IR_FILES := $(foreach level,$(LEVELS),$(foreach net,VDD VSS,$(HANDOFF)/ir/$(level)_$(net).voltage.csv.gz \
  $(HANDOFF)/ir/$(level)_$(net).png)) $(HANDOFF)/ir/summary.txt
TIMING_FILES := $(HANDOFF)/timing/summary.txt

.PHONY: handoff views activity ir timing manifest check check-layout check-timing check-manifest cases
handoff: views activity ir timing
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) manifest

views: $(VIEW_FILES)
activity: $(ACTIVITY_FILES)
ir: $(IR_FILES)
timing: $(TIMING_FILES)

# LISTS OF THE KIT'S FILES
# The flow's own lists, with the slice's Liberty taken from the hand-off at the top.
flow_list = env -u MAKEFLAGS -u MAKELEVEL make -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HBF_ROOT)/flow/$(1)/config.mk print-$(2) | sed 's/^[A-Z_]*: //'

$(WORK)/%.lefs: $(HBF_ROOT)/flow/$$*/config.mk
	{ $(call flow_list,$*,TECH_LEF); $(call flow_list,$*,SC_LEF); $(call flow_list,$*,ADDITIONAL_LEFS); } \
	  | tr ' ' '\n' | grep -v '^$$' > $@
	test -s $@

$(WORK)/hbf_slice_%.libs: $(HBF_ROOT)/flow/hbf_slice/config.mk
	$(call flow_list,hbf_slice,$(FLOW_LIBS_$*)) | tr ' ' '\n' | grep -v '^$$' > $@
	test -s $@

$(WORK)/hbf_top_%.libs: $(HBF_ROOT)/flow/hbf_top/config.mk
	{ $(call flow_list,hbf_top,$(FLOW_LIBS_$*)) | tr ' ' '\n' | grep -v -e '^$$' -e '/hbf_slice_[a-z]*\.lib$$'; \
	  echo $(HANDOFF)/hbf_slice/hbf_slice_$*.lib; } > $@
	test $$(wc -l < $@) -gt 1

# LAYOUT AND NETLIST
# The top's GDS holds the slices' layout, which the flow merges in.
$(HANDOFF)/%.gds: $$(call results,$$(call level_of,$$*))/6_final.gds
	mkdir -p $(@D)
	$(call made,cp $< $@)

$(HANDOFF)/%.v: $$(call results,$$(call level_of,$$*))/6_final.v
	mkdir -p $(@D)
	$(call made,cp $< $@)

# ABSTRACTS AND LIBERTY
# The slice's are the views that the top was built and signed off with. The top's are written the
# same way, each Liberty view in a session of its own and without input drivers.
$(HANDOFF)/hbf_slice/hbf_slice.lef: $(SLICE_VIEWS)/hbf_slice.lef
	mkdir -p $(@D)
	$(call made,cp $< $@)

$(HANDOFF)/hbf_slice/hbf_slice_%.lib: $(SLICE_VIEWS)/hbf_slice_%.lib
	mkdir -p $(@D)
	$(call made,cp $< $@)

$(HANDOFF)/hbf_top/hbf_top.lef: $(call results,hbf_top)/6_final.odb $(HBF_ROOT)/flow/scripts/abstract_views.tcl
	mkdir -p $(@D)
	$(call made,cd $(HBF_ROOT) && HBF_ODB=$< HBF_LEF=$@ $(OPENROAD_EXE) -exit -threads $(THREADS) \
	  flow/scripts/abstract_views.tcl > $(WORK)/logs/hbf_top.lef.log 2>&1) || $(call failed,$(WORK)/logs/hbf_top.lef.log)

$(HANDOFF)/hbf_top/hbf_top_%.lib: $(call results,hbf_top)/6_final.odb $(call results,hbf_top)/6_final.spef \
  $(HBF_ROOT)/constraints/hbf_top.sdc $(HBF_ROOT)/constraints/clocks.sdc $(HANDOFF)/hbf_slice/hbf_slice_%.lib \
  $(HBF_ROOT)/flow/scripts/timing_view.tcl
	mkdir -p $(@D)
	$(call made,cd $(HBF_ROOT) && HBF_TIMING_VIEWS=1 HBF_CORNER=$(KIT_CORNER_$*) HBF_ODB=$< \
	  HBF_SPEF=$(call results,hbf_top)/6_final.spef HBF_SDC=$(HBF_ROOT)/constraints/hbf_top.sdc HBF_CELL=hbf_top \
	  HBF_VIEW_NAME=hbf_top_$* HBF_VIEW=$@ \
	  HBF_MACRO_LIBS="$(HANDOFF)/hbf_slice/hbf_slice_$*.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x256.lib" \
	  $(OPENROAD_EXE) -exit -threads $(THREADS) flow/scripts/timing_view.tcl > $(WORK)/logs/hbf_top_$*.lib.log 2>&1) \
	  || $(call failed,$(WORK)/logs/hbf_top_$*.lib.log)

# PARASITICS
# Extracted from the final DEF as sign-off extracts them, with the kit's rules and cut resistance.
# The flow's own SPEF comes from the router's extraction, which reads about 8% more capacitance on
# the slice, and is not handed off.
$(HANDOFF)/%.spef: $$(call results,$$(call level_of,$$*))/6_final.def $(WORK)/$$(call level_of,$$*).lefs \
  $(HBF_ROOT)/flow/scripts/handoff_spef.tcl
	mkdir -p $(@D)
	$(call made,cd $(HBF_ROOT) && HBF_LEFS="$$(cat $(WORK)/$(call level_of,$*).lefs)" HBF_DEF=$< \
	  HBF_CORNER=$(call word_of,$*,3) HBF_RC_MODEL=0 HBF_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  HBF_LAYER_RC=$(ASAP7_DIR)/setRC.tcl HBF_SPEF=$@ $(EXTRACTOR) -exit -no_splash -threads $(THREADS) \
	  flow/scripts/handoff_spef.tcl > $(WORK)/logs/$(@F).log 2>&1) || $(call failed,$(WORK)/logs/$(@F).log)

# CONSTRAINTS
# One file a mode and corner, since the port delays hold the clock arrival of the corner.
$(HANDOFF)/%.sdc: $$(call results,$$(call level_of,$$*))/6_final.def \
  $(HANDOFF)/$$(call level_of,$$*)/$$(call level_of,$$*)_$$(call word_of,$$*,4).spef \
  $(WORK)/$$(call level_of,$$*)_$$(call word_of,$$*,4).libs $(WORK)/$$(call level_of,$$*).lefs \
  $(HBF_ROOT)/constraints/$$(call level_of,$$*).sdc $(HBF_ROOT)/constraints/clocks.sdc \
  $(HBF_ROOT)/flow/scripts/handoff_sdc.tcl \
  $$(if $$(filter hbf_top,$$(call level_of,$$*)),$(HANDOFF)/hbf_slice/hbf_slice_$$(call word_of,$$*,4).lib)
	mkdir -p $(@D)
	$(call made,cd $(HBF_ROOT) && SIGNOFF_MODE=$(call word_of,$*,3) HBF_CORNER=$(call word_of,$*,4) \
	  HBF_DESIGN=$(call level_of,$*) HBF_LIBS="$$(cat $(word 3,$^))" HBF_LEFS="$$(cat $(word 4,$^))" \
	  HBF_DEF=$< HBF_SPEF=$(word 2,$^) HBF_COMMIT=$(commit) HBF_SDC_OUT=$@ \
	  $(EXTRACTOR) -exit -no_splash -threads $(THREADS) flow/scripts/handoff_sdc.tcl > $(WORK)/logs/$(@F).log 2>&1) \
	  || $(call failed,$(WORK)/logs/$(@F).log)

# ACTIVITY
# The power check's runs on the routed netlists, with the window and commit that it recorded.
$(HANDOFF)/activity/%.saif.gz: $(POWER_RUN)/%.saif
	mkdir -p $(@D)
	$(call made,gzip -n -c $< > $@)

$(HANDOFF)/activity/%.txt: $(POWER_RUN)/%.saif $(POWER_RUN)/%.window $(POWER_RUN)/%.commit
	mkdir -p $(@D)
	$(call made,cd $(HBF_ROOT) && python3 flow/scripts/handoff.py activity $* $(POWER_RUN) $(HBF_ROOT)/designs/$(TOP_DESIGN).json $@)

# IR MAPS
# Voltage tables and pictures of each rail from the sign-off runs, with the slice at half a micron.
$(HANDOFF)/ir/%.voltage.csv.gz: $$(run_$$(call level_of,$$*))/ir/$$(call word_of,$$*,3).voltage.csv
	mkdir -p $(@D)
	$(call made,gzip -n -c $< > $@)

$(HANDOFF)/ir/%.png: $$(run_$$(call level_of,$$*))/ir/$$(call word_of,$$*,3).voltage.csv \
  $$(call results,$$(call level_of,$$*))/6_final.def $(HBF_ROOT)/checks/ir_map.py
	mkdir -p $(@D)
	$(call made,cd $(HBF_ROOT) && python3 checks/ir_map.py $< $(call word_of,$*,3) 0.63 $(word 2,$^) $@ \
	  $(if $(filter hbf_slice,$(call level_of,$*)),0.5))

$(HANDOFF)/ir/summary.txt: $(SLICE_RUN)/report.json $(TOP_RUN)/report.json
	mkdir -p $(@D)
	cd $(HBF_ROOT) && python3 flow/scripts/handoff.py ir $(SLICE_RUN) $(call results,hbf_slice)/6_final.def \
	  $(TOP_RUN) $(call results,hbf_top)/6_final.def $@ $(WORK)/commands.tsv

# TIMING
# Slack of both levels in both modes at SS and FF from sign-off with its worst paths, and the flat
# block from the project's check.
$(HANDOFF)/timing/summary.txt: $(SLICE_RUN)/report.json $(TOP_RUN)/report.json \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLAT_TIMING)/$(mode)_$(corner).log))
	mkdir -p $(@D)
	cd $(HBF_ROOT) && python3 flow/scripts/handoff.py timing $(SLICE_RUN) $(call results,hbf_slice)/6_final.def \
	  $(TOP_RUN) $(call results,hbf_top)/6_final.def $(FLAT_TIMING) $(@D) $(WORK)/commands.tsv

# INPUTS FROM THE RUNS AND CHECKS
# Nothing here runs them. One that is missing stops the hand-off with the command that makes it, and
# so does activity or flat timing older than the routed netlists.
NETLISTS := $(call results,hbf_slice)/6_final.v $(call results,hbf_top)/6_final.v

$(SLICE_RUN)/report.json $(TOP_RUN)/report.json:
	@echo "FAIL handoff: $@ is missing, from a whole sign-off run"; exit 1

$(SLICE_RUN)/ir/%.voltage.csv:
	@echo "FAIL handoff: $@ is missing, from a whole sign-off run"; exit 1

$(TOP_RUN)/ir/%.voltage.csv:
	@echo "FAIL handoff: $@ is missing, from a whole sign-off run"; exit 1

$(POWER_RUN)/%.saif: $(NETLISTS)
	@echo "FAIL handoff: $@ is missing or older than the routed netlists, from make -C checks power-ratio"; exit 1

$(POWER_RUN)/%.window $(POWER_RUN)/%.commit:
	@echo "FAIL handoff: $@ is missing, from make -C checks power-ratio"; exit 1

$(FLAT_TIMING)/%.log: $(NETLISTS)
	@echo "FAIL handoff: $@ is missing or older than the routed netlists, from make -C checks flat-timing"; exit 1

# MANIFEST
manifest:
	cd $(HBF_ROOT) && python3 flow/scripts/handoff.py manifest $(HANDOFF) $(WORK)/commands.tsv

# READ-BACK
# Each view is read in a clean session. The timing of each level, mode and corner must come within
# TOLERANCE_PS of sign-off's worst setup and hold slack.
CHECK := $(HBF_ROOT)/build/handoff_check
TOLERANCE_PS ?= 2

check:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check-layout LEVEL=$$level || failed=1; \
	  for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	      $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check-timing LEVEL=$$level MODE=$$mode CORNER=$$corner || failed=1; \
	    done; \
	  done; \
	done; \
	$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check-manifest || failed=1; \
	exit $$failed

# One check a call, on the files that the variables name.
LEVEL ?= hbf_slice
MODE ?= func
CORNER ?= slow
GDS ?= $(HANDOFF)/$(LEVEL)/$(LEVEL).gds
LEF ?= $(HANDOFF)/$(LEVEL)/$(LEVEL).lef
NETLIST ?= $(HANDOFF)/$(LEVEL)/$(LEVEL).v
SPEF ?= $(HANDOFF)/$(LEVEL)/$(LEVEL)_$(CORNER).spef
SDC ?= $(HANDOFF)/$(LEVEL)/$(LEVEL)_$(MODE)_$(CORNER).sdc
LIBERTY ?= $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(LEVEL)/$(LEVEL)_$(corner).lib)
REPORT ?= $(run_$(LEVEL))/report.json

check-layout:
	cd $(HBF_ROOT) && $(RUN) "handoff layout $(LEVEL)" 600 $(CHECK)/layout_$(LEVEL).log -- \
	  $(LAYOUT_PYTHON) checks/handoff_views.py layout $(LEVEL) $(GDS) $(LEF) $(NETLIST) $(LIBERTY) \
	  $(if $(filter hbf_top,$(LEVEL)),--block $(HANDOFF)/hbf_slice/hbf_slice.gds) \
	  --label-map $(ASAP7_DIR)/KLayout/asap7.lyt

check-timing: $(WORK)/$(LEVEL)_$(CORNER).libs
	cd $(HBF_ROOT) && figures=$$(python3 checks/handoff_views.py figures $(REPORT) $(MODE) $(KIT_CORNER_$(CORNER)) \
	  $(call results,$(LEVEL))/6_final.def $(GDS)) || \
	  { echo "FAIL handoff timing $(LEVEL) $(MODE) $(CORNER): $$figures"; exit 1; }; \
	read setup hold <<< "$$figures"; \
	$(RUN) "handoff timing $(LEVEL) $(MODE) $(CORNER)" 1800 $(CHECK)/timing_$(LEVEL)_$(MODE)_$(CORNER).log -- \
	  env HBF_DESIGN=$(LEVEL) HBF_MODE=$(MODE) HBF_CORNER=$(CORNER) HBF_LIBS="$$(cat $<)" HBF_NETLIST=$(NETLIST) \
	  HBF_SPEF=$(SPEF) HBF_SDC=$(SDC) HBF_REPORT=$(CHECK)/timing_$(LEVEL)_$(MODE)_$(CORNER).rpt \
	  HBF_SIGNOFF_SETUP_PS=$$setup HBF_SIGNOFF_HOLD_PS=$$hold HBF_TOLERANCE_PS=$(TOLERANCE_PS) \
	  $(TIMER) -no_splash -exit -threads $(THREADS) checks/handoff_timing.tcl

check-manifest:
	cd $(HBF_ROOT) && $(RUN) "handoff manifest" 600 $(CHECK)/manifest.log -- \
	  python3 checks/handoff_views.py manifest $(HANDOFF)

# DAMAGED VIEWS
# Each read-back is run once on a damaged copy that it must reject, for the stated reason.
CASES := $(CHECK)/cases

define expect_failure
if output=$$($(2) 2>&1); then \
  echo "FAIL cases: $(1) passed"; failed=1; \
elif reason=$$(grep -m 1 -e '$(3)' <<< "$$output"); then \
  echo "ok   cases: $(1) fails: $$reason"; \
else \
  echo "FAIL cases: $(1) failed for another reason: $$(grep -m 1 FAIL <<< "$$output" || tail -n 1 <<< "$$output")"; failed=1; \
fi
endef

one_check = $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) CHECK=$(CASES)

cases:
	mkdir -p $(CASES)
	sed 's/^create_clock -name clk_core -period 813.8 /create_clock -name clk_core -period 713.8 /' \
	  $(HANDOFF)/hbf_slice/hbf_slice_func_slow.sdc > $(CASES)/short_period.sdc
	! cmp -s $(HANDOFF)/hbf_slice/hbf_slice_func_slow.sdc $(CASES)/short_period.sdc
	sed 's/^  PIN chain_data\[0\]$$/  PIN chain_data_0/; s/^  END chain_data\[0\]$$/  END chain_data_0/' \
	  $(HANDOFF)/hbf_slice/hbf_slice.lef > $(CASES)/renamed_pin.lef
	! cmp -s $(HANDOFF)/hbf_slice/hbf_slice.lef $(CASES)/renamed_pin.lef
	awk '/^\*D_NET/ && !dropped { skip = 1 } skip && /^\*END/ { skip = 0; dropped = 1; next } !skip' \
	  $(HANDOFF)/hbf_slice/hbf_slice_slow.spef > $(CASES)/missing_net.spef
	! cmp -s $(HANDOFF)/hbf_slice/hbf_slice_slow.spef $(CASES)/missing_net.spef
	@failed=0; \
	$(call expect_failure,timing with the clock period cut by 100 ps,$(one_check) check-timing SDC=$(CASES)/short_period.sdc,FAIL handoff timing hbf_slice func slow: setup); \
	$(call expect_failure,timing with a net left out of the SPEF,$(one_check) check-timing SPEF=$(CASES)/missing_net.spef,carry no parasitics); \
	$(call expect_failure,timing without a sign-off report,$(one_check) check-timing REPORT=$(CASES)/none.json,no report); \
	$(call expect_failure,layout with a pin renamed in the LEF,$(one_check) check-layout LEF=$(CASES)/renamed_pin.lef,chain_data_0); \
	exit $$failed
