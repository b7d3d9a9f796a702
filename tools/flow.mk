SYNTH_TOOL := gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
PICTURE_EXE := openroad
THREADS := 8
FLOW_VARIANT ?= base

BUILD := $(HBF_ROOT)/build/$(LEVEL)
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
SDC := $(HBF_ROOT)/constraints/$(LEVEL).sdc
NETLIST := $(BUILD)/synth/$(LEVEL).v
VIEWS := $(BUILD)/$(FLOW_VARIANT)

# SYNTHESIS
# Every flop needs a scan twin, so DFFHQx4, falling-edge and set-reset flops and latches are barred.
# Clock gates come only from the RTL.
SYNTH_VT ?= LVT RVT SLVT
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.15
SYNTH_KEEP ?=
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) $(HBF_ROOT)/constraints/clocks.sdc $(HBF_ROOT)/tools/synth.tcl \
  $(HBF_ROOT)/flow/$(LEVEL)/Makefile
	mkdir -p $(BUILD)/synth
	cd $(HBF_ROOT) && SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) \
	  /usr/bin/time -v $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(BUILD)/synth/synth.log

# LAYOUT
# The stock flow runs on laypnr with the netlist above in place of its own synthesis. The two
# synthesis results are handed over by copy and marked old (-o), or every call would redo synthesis.
# Marked old they no longer date the stages behind them, so a new copy removes 1_synth.odb.
# laypnr's tree builder spends skew on timing unless bounded, so skew is held to 40 ps against the
# 60 ps of a slice, and register clock pins to 70 ps of slew at the slow corner.
PNR_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_sink_slew 70

ORFS = cd $(HBF_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HBF_ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(NETLIST) \
  CTS_ARGS="$(PNR_CTS_ARGS)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	cp $(SDC) $@
	rm -f $(RESULTS)/1_synth.odb

.PHONY: floorplan place cts route finish
floorplan place cts route finish: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $@

.PHONY: clean_floorplan clean_place clean_cts clean_route clean_finish
clean_floorplan clean_place clean_cts clean_route clean_finish:
	$(ORFS) $@

# HAND-OFF VIEWS OF THE PLACEMENT
# placed.def is for the early sign-off check, the LEF abstract for the top floorplan.
.PHONY: placed
placed: place
	mkdir -p $(VIEWS)
	cd $(HBF_ROOT) && HBF_ODB=$(RESULTS)/3_place.odb HBF_DEF=$(VIEWS)/placed.def \
	  HBF_LEF=$(VIEWS)/$(LEVEL)_placed.lef $(OPENROAD_EXE) -exit -threads $(THREADS) flow/scripts/slice_views.tcl > $(VIEWS)/views.log 2>&1
	cd $(HBF_ROOT) && QT_QPA_PLATFORM=offscreen HBF_DEF=$(VIEWS)/placed.def HBF_IMAGE=$(VIEWS)/placed.png \
	  $(PICTURE_EXE) -exit -no_splash flow/scripts/slice_image.tcl > $(VIEWS)/image.log 2>&1

# TIMING VIEWS OF THE ROUTED LEVEL
# One Liberty view a corner for the level above, each in a session of its own, with the constraints
# of the flow but no input drivers.
VIEW_CORNERS := slow:SS typical:TT fast:FF

.PHONY: views
views: finish
	mkdir -p $(VIEWS)
	for entry in $(VIEW_CORNERS); do \
	  name=$${entry%%:*}; corner=$${entry##*:}; \
	  (cd $(HBF_ROOT) && HBF_TIMING_VIEWS=1 HBF_CORNER=$$corner HBF_ODB=$(RESULTS)/6_final.odb \
	    HBF_SPEF=$(RESULTS)/6_final.spef HBF_SDC=$(SDC) HBF_CELL=$(LEVEL) HBF_VIEW_NAME=$(LEVEL)_$$name \
	    HBF_VIEW=$(VIEWS)/$(LEVEL)_$$name.lib $(OPENROAD_EXE) -exit -threads $(THREADS) \
	    flow/scripts/slice_timing_view.tcl > $(VIEWS)/view_$$name.log 2>&1) || exit 1; \
	done
