export DESIGN_NAME = hbf_top
export DESIGN_NICKNAME = hbf_top
export PLATFORM = asap7

HBF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HBF_FLOW := $(HBF_ROOT)/flow
export WORK_HOME ?= $(HBF_ROOT)/build/hbf_top

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/hbf_top.v
export SDC_FILE ?= $(HBF_ROOT)/constraints/hbf_top.sdc

# LIBRARIES
# Steps that read one corner take the slow one, and repair sees both. The codebook SRAM has a
# typical view only, so it stands in both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export HBF_SLICE_VIEWS ?= $(HBF_ROOT)/build/hbf_slice/base
export ADDITIONAL_LEFS = $(HBF_SLICE_VIEWS)/hbf_slice_placed.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(HBF_SLICE_VIEWS)/hbf_slice_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HBF_SLICE_VIEWS)/hbf_slice_fast.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# CELLS
# The platform sets its own list after this file, hence override. The list bars every flop without a
# scan twin, while the SDFH scan flops may be resized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# FLOORPLAN
# The die follows from the slice abstract: two rows of slices, a 12 um channel between them and an
# 8 um ring, at 1.6:1. The macros are placed by script in the floorplan, the pins after the first
# placement.
export HBF_RING = 8
export HBF_CHANNEL = 12
export HBF_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(HBF_FLOW)/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(HBF_FLOW)/scripts/top_macros.tcl
export HBF_SLICE_HALO = 2.0
export HBF_SRAM_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export HBF_PIN_PITCH = 0.096
export HBF_PIN_LAYER_SIDES = M4
export HBF_PIN_LAYER_ENDS = M5

# SCAN
# Chains 0 to 63 are the slices' own and go straight to their ports. The top's flops are swapped to
# scan flops after the floorplan and stitched into chains 64 to 71, whose ports stand south.
export POST_FLOORPLAN_TCL = $(HBF_FLOW)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HBF_FLOW)/scripts/top_place_io.tcl
export HBF_SCAN_STITCH ?= $(HBF_FLOW)/scripts/scan_stitch.tcl
export HBF_SCAN_FIRST_CHAIN = 64
export HBF_SCAN_PORT_EDGE = south

# POWER GRID
export PDN_TCL = $(HBF_FLOW)/hbf_top/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(HBF_FLOW)/hbf_top/layer_rc.tcl

# PLACEMENT
# The stock placement stage repairs slew and load only, so setup is repaired after legalisation with
# the same step as in the slice.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(HBF_FLOW)/scripts/slice_place_repair.tcl
export PLACE_SETUP_MARGIN = 0

# ROUTING
# Signals stay on M2 to M7. M8 and M9 carry the grid only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HBF_FLOW)/hbf_top/fastroute.tcl
