LEVEL := hbf_top
HBF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_VIEWS := $(HBF_ROOT)/build/hbf_slice/base

# The ECO variant keeps the top's database and takes the slice's ECO views and GDS.
ifeq ($(FLOW_VARIANT),eco)
SLICE_VIEWS := $(HBF_ROOT)/build/hbf_slice/eco
export HBF_SLICE_VIEWS := $(SLICE_VIEWS)
export HBF_SLICE_RESULTS := $(HBF_ROOT)/build/hbf_slice/results/asap7/hbf_slice/eco
ECO_BLOCK_GDS := $(HBF_SLICE_RESULTS)/6_final.gds
endif

# RTL of the top, the package first. The slices are hardened, so their own files stay out.
RTL := $(addprefix $(HBF_ROOT)/rtl/,hbf_pkg.sv hbf_clock_gate.sv hbf_sram_256x256.sv hbf_qr_booth.sv \
  hbf_qr_multiplier.sv hbf_qr_rsqrt.sv hbf_qr_product.sv hbf_qr_pick.sv hbf_qr_engine.sv hbf_qr.sv \
  hbf_reset.sv hbf_regs.sv hbf_store_arb.sv hbf_ingest.sv hbf_beam.sv hbf_top.sv)

# Macros: the routed slice at the slow corner and the codebook SRAM
SYNTH_MACRO_LIBS := $(SLICE_VIEWS)/hbf_slice_slow.lib $(ASAP7)/lib/NLDM/fakeram7_256x256.lib
SYNTH_MACRO_LEFS := $(SLICE_VIEWS)/hbf_slice.lef $(ASAP7)/lef/fakeram7_256x256.lef
SYNTH_BLACKBOX := hbf_slice

# The top has no abstract of its own, and its picture shows the slices and codebooks as blocks.
PLACED_LEF :=
IMAGE_SCRIPT := flow/scripts/top_image.tcl
IMAGE_LEFS := $(SYNTH_MACRO_LEFS)
FINISH_TARGETS := bumps timing final-image
# The hooks of the route and finish stages, the scripts that they source and the settings
ROUTE_INPUTS := flow/hbf_top/config.mk flow/hbf_top/route.tcl flow/scripts/top_eco.tcl \
  flow/scripts/route_repair.tcl
FINISH_INPUTS := flow/hbf_top/config.mk flow/hbf_top/finish.tcl

# The top's own views are timed with the slices' views of the same corner.
VIEW_MACRO_LIBS := $(SLICE_VIEWS)/hbf_slice_CORNER.lib $(ASAP7)/lib/NLDM/fakeram7_256x256.lib

.DEFAULT_GOAL := placed
include $(HBF_ROOT)/tools/flow.mk

# BUMPS AND POWER SOURCES OF THE ROUTED GRID
.PHONY: bumps
bumps:
	mkdir -p $(VIEWS)
	tclsh $(HBF_ROOT)/checks/bumps.tcl $(RESULTS)/6_final.def $(VIEWS) > $(VIEWS)/bumps.log 2>&1 \
	  || { cat $(VIEWS)/bumps.log; exit 1; }
	cat $(VIEWS)/bumps.log

# ROUTED TIMING AND CLOCK ARRIVALS
# One session a corner: setup at the slow corner, hold at the fast one.
.PHONY: timing
timing:
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(HBF_ROOT)/flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=6_timing_$$corner \
	    HBF_CORNER=$$corner HBF_ODB=$(RESULTS)/6_final.odb HBF_SPEF=$(RESULTS)/6_final.spef \
	    HBF_REPORT=$(VIEWS)/timing_$$corner.rpt > /dev/null || exit 1; \
	done
	cat $(VIEWS)/timing_slow.rpt $(VIEWS)/timing_fast.rpt

.PHONY: final-image
final-image:
	cd $(HBF_ROOT) && QT_QPA_PLATFORM=offscreen HBF_DEF=$(RESULTS)/6_final.def HBF_IMAGE=$(VIEWS)/final.png \
	  HBF_LEFS="$(IMAGE_LEFS)" HBF_IMAGE_LAYERS="M4 M5 M6 M7" $(PICTURE_EXE) -exit -no_splash $(IMAGE_SCRIPT) \
	  > $(VIEWS)/final_image.log 2>&1
	cd $(HBF_ROOT) && QT_QPA_PLATFORM=offscreen HBF_DEF=$(RESULTS)/6_final.def HBF_IMAGE=$(VIEWS)/final_clock.png \
	  HBF_LEFS="$(IMAGE_LEFS)" HBF_IMAGE_LAYERS="M4 M5 M6 M7" HBF_IMAGE_NETS=Clock HBF_IMAGE_PIXELS=800 \
	  $(PICTURE_EXE) -exit -no_splash $(IMAGE_SCRIPT) > $(VIEWS)/final_clock_image.log 2>&1

# CONGESTION OF THE PLACEMENT
.PHONY: congestion
congestion: place
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(HBF_ROOT)/flow/scripts/top_congestion.tcl RUN_LOG_NAME_STEM=3_congestion \
	  HBF_ODB=$(RESULTS)/3_place.odb HBF_REPORT=$(VIEWS)/congestion.rpt > $(VIEWS)/congestion.log 2>&1
	cat $(VIEWS)/congestion.rpt

