SYNTH_TOOL := gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
PICTURE_EXE := openroad
THREADS := 8
FLOW_VARIANT ?= base

BUILD := $(HBF_ROOT)/build/$(LEVEL)
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
SDC := $(HBF_ROOT)/constraints/$(LEVEL).sdc
# A functional ECO synthesizes a patched copy of the RTL (RTL=...) into a folder of its own.
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(LEVEL).v
VIEWS := $(BUILD)/$(FLOW_VARIANT)

# SYNTHESIS
# Every flop needs a scan twin, so DFFHQx4, falling-edge and set-reset flops and latches are barred.
# Clock gates come only from the RTL.
SYNTH_VT ?= LVT RVT SLVT
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.15
SYNTH_KEEP ?=
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*
# Macros and black boxes of the level. The slice holds the 256x128 SRAM; the top names its own.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_MACRO_LIBS ?= $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
SYNTH_MACRO_LEFS ?= $(ASAP7_DIR)/lef/fakeram_256x128.lef
SYNTH_BLACKBOX ?=

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) $(HBF_ROOT)/constraints/clocks.sdc $(HBF_ROOT)/tools/synth.tcl \
  $(HBF_ROOT)/flow/$(LEVEL)/Makefile $(SYNTH_MACRO_LIBS) $(SYNTH_MACRO_LEFS)
	mkdir -p $(SYNTH_DIR)
	cd $(HBF_ROOT) && SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) \
	  SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(SYNTH_MACRO_LEFS)" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" \
	  /usr/bin/time -v $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# LAYOUT
# The stock flow runs on laypnr with the netlist above in place of its own synthesis. The two
# synthesis results are handed over by copy and marked old (-o), or every call would redo synthesis.
# Marked old they no longer date the stages behind them, so a copy whose content changed removes
# 1_synth.odb, and one that did not leaves the layout standing.
# laypnr's tree builder spends skew on timing unless bounded, so skew is held to 40 ps against the
# 60 ps of a slice, and register clock pins to 70 ps of slew at the slow corner.
# The top holds its own registers to 25 ps, so that its port registers keep inside sign-off's window
# of 40.7 ps at both corners. Its trunk and arms are built by script, and laypnr builds only below the
# taps and clock gates that the script names, each tree with BUFx12f and a BUFx16f root.
ifeq ($(LEVEL),hbf_top)
PNR_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_sink_slew 70 \
  -tree_buf BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L
endif
PNR_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_sink_slew 70

# A level may have settings of laypnr's own, which its floorplan hook sources from HBF_TOOL_SETTINGS
# (pnr_top.tcl at the top).
PNR_SETTINGS ?=
ifneq ($(wildcard $(HBF_ROOT)/tools/pnr_$(subst hbf_,,$(LEVEL)).tcl),)
PNR_SETTINGS := HBF_TOOL_SETTINGS=$(HBF_ROOT)/tools/pnr_$(subst hbf_,,$(LEVEL)).tcl
endif
# The top's clock balance prices its branches with laypnr's estimate of extraction (pnr_clock.tcl).
ifeq ($(LEVEL),hbf_top)
PNR_SETTINGS += HBF_CLOCK_ESTIMATE=$(HBF_ROOT)/tools/pnr_clock.tcl
endif

# The repair on the routed wires takes laypnr's option that keeps a repair to the failing paths
# (HBF_REPAIR_OPTIONS).
PNR_REPAIR_OPTIONS ?= -few_cells

ORFS = cd $(HBF_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HBF_ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(NETLIST) \
  CTS_ARGS="$(PNR_CTS_ARGS)" $(PNR_SETTINGS) HBF_REPAIR_OPTIONS="$(PNR_REPAIR_OPTIONS)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	if cmp -s $< $@; then touch $@; else cp $< $@; rm -f $(RESULTS)/1_synth.odb; fi

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	if cmp -s $< $@; then touch $@; else cp $< $@; rm -f $(RESULTS)/1_synth.odb; fi

# A level may name further targets of its own Makefile that follow the finished layout.
FINISH_TARGETS ?=

.PHONY: floorplan place cts route finish
floorplan place cts route: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $@

# The flow merges the GDS again on every call, which dates a new file, so the merge runs only when
# the final DEF is newer than the GDS.
# The finish stage also reads the level's own files of FINISH_INPUTS (its hook and ECO list), which
# the flow does not date. Their digest is kept beside the results, and a digest that differs, or none,
# removes the stage's log, so that the stage runs again on the routed database.
# The route stage's hook and the scripts that it sources (ROUTE_INPUTS) are kept the same way, and
# a digest that differs removes the routed database, which the later stages follow by date.
FINISH_INPUTS ?=
FINISH_DIGEST := $(RESULTS)/finish.inputs
ROUTE_INPUTS ?=
ROUTE_DIGEST := $(RESULTS)/route.inputs
LOGS := $(BUILD)/logs/asap7/$(LEVEL)/$(FLOW_VARIANT)

finish: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
ifneq ($(strip $(ROUTE_INPUTS)),)
	cd $(HBF_ROOT) && sha256sum $(ROUTE_INPUTS) > $(ROUTE_DIGEST).new
	cmp -s $(ROUTE_DIGEST).new $(ROUTE_DIGEST) || rm -f $(LOGS)/5_2_route.log $(RESULTS)/5_2_route.odb
endif
ifneq ($(strip $(FINISH_INPUTS)),)
	cd $(HBF_ROOT) && sha256sum $(FINISH_INPUTS) > $(FINISH_DIGEST).new
	cmp -s $(FINISH_DIGEST).new $(FINISH_DIGEST) || rm -f $(LOGS)/6_report.log $(RESULTS)/6_final.odb
endif
	$(ORFS) $(RESULTS)/6_final.def $(RESULTS)/6_final.v
ifneq ($(strip $(ROUTE_INPUTS)),)
	mv $(ROUTE_DIGEST).new $(ROUTE_DIGEST)
endif
ifneq ($(strip $(FINISH_INPUTS)),)
	mv $(FINISH_DIGEST).new $(FINISH_DIGEST)
endif
	test $(RESULTS)/6_final.gds -nt $(RESULTS)/6_final.def || { $(ORFS) gds; }
ifneq ($(strip $(FINISH_TARGETS)),)
	$(MAKE) --no-print-directory $(FINISH_TARGETS)
endif

.PHONY: clean_floorplan clean_place clean_cts clean_route clean_finish
clean_floorplan clean_place clean_cts clean_route clean_finish:
	$(ORFS) $@

# HAND-OFF VIEWS OF THE PLACEMENT
# placed.def is for the early sign-off check, the LEF abstract for the floorplan of the level above
# (a level without one leaves PLACED_LEF empty). The picture script reads the LEFs of IMAGE_LEFS.
PLACED_LEF ?= $(VIEWS)/$(LEVEL)_placed.lef
SUPPLY_PIN_PIECE ?=
ABSTRACT = HBF_SUPPLY_PIN_PIECE=$(SUPPLY_PIN_PIECE) $(OPENROAD_EXE) -exit -threads $(THREADS) flow/scripts/abstract_views.tcl
IMAGE_SCRIPT ?= flow/scripts/slice_image.tcl
IMAGE_LEFS ?=

.PHONY: placed
placed: place
	mkdir -p $(VIEWS)
	cd $(HBF_ROOT) && HBF_ODB=$(RESULTS)/3_place.odb HBF_DEF=$(VIEWS)/placed.def HBF_LEF=$(PLACED_LEF) \
	  $(ABSTRACT) > $(VIEWS)/views.log 2>&1
	cd $(HBF_ROOT) && QT_QPA_PLATFORM=offscreen HBF_DEF=$(VIEWS)/placed.def HBF_IMAGE=$(VIEWS)/placed.png \
	  HBF_LEFS="$(IMAGE_LEFS)" $(PICTURE_EXE) -exit -no_splash $(IMAGE_SCRIPT) > $(VIEWS)/image.log 2>&1

# TIMING VIEWS OF THE ROUTED LEVEL
# One Liberty view a corner for the level above, each in a session of its own, with the constraints
# of the flow but no input drivers. VIEW_MACRO_LIBS names the macros' views, with CORNER standing for
# the view's name (slow, typical or fast).
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_MACRO_LIBS ?= $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# The routed abstract of the level (pins and the obstructions of M1 to M6) goes with the views. The
# views are files dated by the final database, so that a level above is not synthesized again when
# nothing changed.
VIEW_FILES := $(VIEWS)/$(LEVEL).lef $(foreach entry,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(firstword $(subst :, ,$(entry))).lib)

.PHONY: views
views: finish
	$(MAKE) --no-print-directory $(VIEW_FILES)

$(VIEWS)/$(LEVEL).lef: $(RESULTS)/6_final.odb $(HBF_ROOT)/flow/scripts/abstract_views.tcl $(HBF_ROOT)/flow/$(LEVEL)/Makefile
	mkdir -p $(VIEWS)
	cd $(HBF_ROOT) && HBF_ODB=$< HBF_LEF=$@ $(ABSTRACT) > $(VIEWS)/abstract.log 2>&1
	grep -q 'Supply pins described as' $(VIEWS)/abstract.log || [ -z "$(SUPPLY_PIN_PIECE)" ] \
	  || { rm -f $@; echo "FAIL $@: the supply pins were not cut into pieces of $(SUPPLY_PIN_PIECE) um"; exit 1; }

$(VIEWS)/$(LEVEL)_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SDC) \
  $(foreach entry,$(VIEW_CORNERS),$(subst CORNER,$(firstword $(subst :, ,$(entry))),$(VIEW_MACRO_LIBS)))
	mkdir -p $(VIEWS)
	corner=$$(echo "$(VIEW_CORNERS)" | tr ' ' '\n' | sed -n 's/^$*://p'); \
	test -n "$$corner" && cd $(HBF_ROOT) && HBF_TIMING_VIEWS=1 HBF_CORNER=$$corner HBF_ODB=$(RESULTS)/6_final.odb \
	  HBF_SPEF=$(RESULTS)/6_final.spef HBF_SDC=$(SDC) HBF_CELL=$(LEVEL) HBF_VIEW_NAME=$(LEVEL)_$* \
	  HBF_VIEW=$@ HBF_MACRO_LIBS="$(subst CORNER,$*,$(VIEW_MACRO_LIBS))" \
	  $(OPENROAD_EXE) -exit -threads $(THREADS) flow/scripts/timing_view.tcl > $(VIEWS)/view_$*.log 2>&1

# TOOLS ON THE MACHINE
.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(SYNTH_TOOL) $(OPENROAD_EXE) $(PICTURE_EXE) klayout; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not on PATH" >&2; missing=1; }; \
	done; \
	test -f $(FLOW_HOME)/Makefile || { echo "tools-check: no flow in FLOW_HOME ($(FLOW_HOME))" >&2; missing=1; }; \
	exit $$missing

# FUNCTIONAL ECO
# The variant eco starts from the final database of the variant ECO_START, which stays as it is.
# A level that names ECO_RTL, a patched copy of its RTL, has that copy synthesized into eco_synth,
# and eco_cones.py derives the patch from the two netlists. The ECO step (slice_eco.tcl, run by
# laypnr in the flow's setting) applies it to a copy of the start database and writes 6_1_fill.odb,
# from which the flow's final report and GDS merge make the variant's final files. The step runs
# again when the SHA-256 digest of its inputs changes, not their dates.
# A level without ECO_RTL keeps its database: the variant copies the start's final files and merges
# the GDS again, with the blocks' GDS of ECO_BLOCK_GDS, which its settings name too.
ECO_START ?= base
ECO_RTL ?=
ECO_BLOCK_GDS ?=
ECO_SYNTH_DIR := $(BUILD)/eco_synth
START_RESULTS := $(BUILD)/results/asap7/$(LEVEL)/$(ECO_START)
ECO_LIBERTY := $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*
ECO_INPUTS = $(RESULTS)/6_0_start.odb $(RESULTS)/6_0_start.sdc $(RESULTS)/eco_cones.tcl \
  $(HBF_ROOT)/flow/scripts/slice_eco.tcl
ECO_DIGEST = $(RESULTS)/eco.inputs
keep_copy = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: eco eco-stage eco-copy
ifneq ($(strip $(ECO_RTL)),)
eco:
	$(MAKE) --no-print-directory synth RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)
	$(MAKE) --no-print-directory eco-stage FLOW_VARIANT=eco SYNTH_DIR=$(ECO_SYNTH_DIR)
	$(MAKE) --no-print-directory views-files $(FINISH_TARGETS) FLOW_VARIANT=eco SYNTH_DIR=$(ECO_SYNTH_DIR)
else
eco:
	$(MAKE) --no-print-directory eco-copy FLOW_VARIANT=eco
	$(MAKE) --no-print-directory $(FINISH_TARGETS) FLOW_VARIANT=eco
endif

.PHONY: views-files
views-files:
	$(MAKE) --no-print-directory $(VIEW_FILES)

eco-stage: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	test -f $(START_RESULTS)/6_final.odb || { echo "eco: no start database $(START_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(RESULTS) $(LOGS)
	$(call keep_copy,$(START_RESULTS)/6_final.odb,$(RESULTS)/6_0_start.odb)
	$(call keep_copy,$(START_RESULTS)/6_1_fill.sdc,$(RESULTS)/6_0_start.sdc)
	python3 $(HBF_ROOT)/flow/scripts/eco_cones.py --database $(START_RESULTS)/6_final.v --synthesized $(NETLIST) \
	  --def $(START_RESULTS)/6_final.def \
	  --liberty "$(ECO_LIBERTY)" --hold scan_en=0 --tcl $(RESULTS)/eco_cones.tcl.new --report $(RESULTS)/eco_cones.txt \
	  > $(LOGS)/6_0_cones.log 2>&1 || { cat $(LOGS)/6_0_cones.log; exit 1; }
	$(call keep_copy,$(RESULTS)/eco_cones.tcl.new,$(RESULTS)/eco_cones.tcl)
	sha256sum $(ECO_INPUTS) > $(ECO_DIGEST).new
	if ! cmp -s $(ECO_DIGEST).new $(ECO_DIGEST) || ! test -f $(RESULTS)/6_final.gds; then \
	  rm -f $(RESULTS)/6_1_fill.odb $(RESULTS)/6_final.* $(LOGS)/6_report.log $(ECO_DIGEST); \
	  $(ORFS) run RUN_SCRIPT=$(HBF_ROOT)/flow/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    HBF_ECO_PATCH=$(RESULTS)/eco_cones.tcl > /dev/null; \
	  test -f $(RESULTS)/6_1_fill.odb || { tail -30 $(LOGS)/6_0_eco.log; exit 1; }; \
	  cp $(RESULTS)/6_0_start.sdc $(RESULTS)/6_1_fill.sdc; \
	  $(ORFS) do-6_report; \
	  test -f $(RESULTS)/6_final.odb || exit 1; \
	  $(ORFS) do-gds; \
	fi
	mv $(ECO_DIGEST).new $(ECO_DIGEST)

eco-copy:
	test -f $(START_RESULTS)/6_final.def || { echo "eco: no start layout $(START_RESULTS)/6_final.def"; exit 1; }
	mkdir -p $(RESULTS) $(LOGS)
	for file in 1_2_yosys.v 1_2_yosys.sdc 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef; do \
	  $(call keep_copy,$(START_RESULTS)/$$file,$(RESULTS)/$$file); \
	done
	sha256sum $(RESULTS)/6_final.def $(ECO_BLOCK_GDS) > $(ECO_DIGEST).new
	if ! cmp -s $(ECO_DIGEST).new $(ECO_DIGEST) || ! test -f $(RESULTS)/6_final.gds; then \
	  rm -f $(RESULTS)/6_final.gds $(ECO_DIGEST); \
	  $(ORFS) do-gds; \
	fi
	mv $(ECO_DIGEST).new $(ECO_DIGEST)
