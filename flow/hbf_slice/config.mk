HBF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HBF_LEVEL_DIR := $(HBF_ROOT)/flow/hbf_slice
HBF_SCRIPTS := $(HBF_ROOT)/flow/scripts

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = hbf_slice
export DESIGN_NICKNAME = hbf_slice
export SDC_FILE = $(HBF_ROOT)/constraints/hbf_slice.sdc
# The clock tree hook reads the constraints again, and the flow has dropped SDC_FILE by then.
export HBF_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
# LVT comes first, so taps, fill and the flow's own buffers are LVT. The netlist mixes all three.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The platform sets its own list after this file, hence override. Beyond its weak sizes and clock
# gates, the list bars every flop without a scan twin, while the SDFH scan flops may be resized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# FLOORPLAN
# The outline follows the trial synthesis: 5,203 um2 of cells, 455 um2 more once the 6,241 flops
# are scan flops, and 8,427 um2 of SRAM, which is 14,085 um2. At 62% the core needs 22,717 um2. A
# die of 1.3:1 with 1.08 um from die to core gives 3,228 sites by 497 rows.
export DIE_AREA = 0 0 174.312 134.19
export CORE_AREA = 1.08 1.08 173.232 133.11
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(HBF_SCRIPTS)/slice_dont_use.tcl
export POST_FLOORPLAN_TCL = $(HBF_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HBF_LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(HBF_LEVEL_DIR)/bands.tcl
export TAPCELL_TCL = $(HBF_LEVEL_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HBF_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(HBF_SCRIPTS)/slice_sram_vias.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HBF_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(HBF_LEVEL_DIR)/pins.tcl
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = $(HBF_SCRIPTS)/slice_place_repair.tcl
export PLACE_SETUP_MARGIN = 0

# CLOCK TREE
export PRE_CTS_TCL = $(HBF_SCRIPTS)/slice_release_bands.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HBF_SCRIPTS)/slice_cts_repair.tcl
# Hold keeps 10 ps in hand, since the slice reads a few ps worse in flat timing with the top and the
# flow's estimate is not the extraction of sign-off.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# After detailed routing, hold is repaired again to the same margin on the routed extraction
# (route_repair.tcl). Routed, the scan inputs' first registers had kept 3 ps of the 10.
export POST_DETAIL_ROUTE_TCL = $(HBF_SCRIPTS)/route_repair.tcl
export HBF_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# One BUFx2 adds about 11 ps at FF next to its register.
export HBF_ROUTE_HOLD_BUFFER = BUFx2_ASAP7_75t_R
