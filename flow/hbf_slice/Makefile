LEVEL := hbf_slice
HBF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# RTL of the slice, the package first
RTL := $(addprefix $(HBF_ROOT)/rtl/,hbf_pkg.sv hbf_slice.sv hbf_slice_ctrl.sv hbf_store.sv \
  hbf_coef.sv hbf_apply_col.sv hbf_sram_256x128.sv hbf_clock_gate.sv)

# The patched copy of the same RTL that the functional ECO synthesizes (the ECO's patches applied
# under build/eco by the top Makefile)
ECO_NAME ?= round_half_even
ECO_RTL := $(patsubst $(HBF_ROOT)/rtl/%,$(HBF_ROOT)/build/eco/$(ECO_NAME)/rtl/%,$(RTL))

# Each apply column is kept whole in synthesis, so that the floorplan can put it into its band.
SYNTH_KEEP := hbf_apply_col

# The top's M7 straps land on the M6 supply pins every 10.8 um, so the abstract describes each pin
# as pieces no longer than that.
SUPPLY_PIN_PIECE := 10.8

.DEFAULT_GOAL := placed
FINISH_TARGETS := final-image
# The route stage's hook and the settings
ROUTE_INPUTS := flow/hbf_slice/config.mk flow/scripts/route_repair.tcl
include $(HBF_ROOT)/tools/flow.mk

# PICTURE OF THE ROUTED SLICE
# Cells, SRAMs and the clock tree, with the other wires hidden.
.PHONY: final-image
final-image:
	mkdir -p $(VIEWS)
	cd $(HBF_ROOT) && QT_QPA_PLATFORM=offscreen HBF_DEF=$(RESULTS)/6_final.def HBF_IMAGE=$(VIEWS)/final.png \
	  HBF_IMAGE_RESOLUTION=0.3 $(PICTURE_EXE) -exit -no_splash $(IMAGE_SCRIPT) > $(VIEWS)/final_image.log 2>&1
