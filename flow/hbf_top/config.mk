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
export HBF_SLICE_RESULTS ?= $(HBF_ROOT)/build/hbf_slice/results/asap7/hbf_slice/base
export ADDITIONAL_LEFS = $(HBF_SLICE_VIEWS)/hbf_slice.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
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
# The top's flops are swapped to scan flops after the floorplan. After the first placement they are
# stitched into a segment ahead of each of the 64 slice chains (scan_in[16k+j] to u_slice_k) and
# into the top's own chains 64 to 71, whose ports stand south. The slice's longest chain holds 391
# flops (6,241 in 16), which the segment lengths balance against.
export POST_FLOORPLAN_TCL = $(HBF_FLOW)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HBF_FLOW)/scripts/top_place_io.tcl
export HBF_SLICE_CHAINS = 16
export HBF_SLICE_CHAIN_FLOPS = 391
export HBF_SCAN_FIRST_CHAIN = 64
export HBF_SCAN_PORT_EDGE = south

# POWER GRID
export PDN_TCL = $(HBF_FLOW)/hbf_top/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(HBF_FLOW)/hbf_top/finish.tcl

# PLACEMENT
# At a density of 0.60 global routing left overflowed edges in the spine's logic, 3 in one run and
# thousands in another whose placement came out a quarter longer. At 0.50 it routes with none.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The stock placement stage repairs slew and load only, so setup is repaired after legalisation with
# the same step as in the slice. Before that, each slice scan output is driven straight over the
# slice on M7 from a buffer beside its pin.
export POST_DETAIL_PLACE_TCL = $(HBF_FLOW)/scripts/top_place_repair.tcl
export PLACE_SETUP_MARGIN = 0
export HBF_SCAN_OUT_BUFFER = BUFx6f_ASAP7_75t_L

# CLOCK TREE
# The codebook clock pins leave the clock for the tree and join the register tree after it. The
# port budgets count from the tree's mean arrival, so timing is repaired after the constraints are
# read again (HBF_SDC_FILE, since the flow drops SDC_FILE by then).
export PRE_CTS_TCL = $(HBF_FLOW)/scripts/top_cts_prepare.tcl
# The trunk, its arms to the slices and the taps of the top's branches are built by script before the
# tree, with a repeater every 75 um at most. After the tree each tap is delayed to meet the slices'
# registers at SS and FF alike, with buffers of all three threshold voltages, whose delays scale apart
# between the corners.
export HBF_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export HBF_CLOCK_TRUNK_SPACING = 75
export HBF_CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_L
export HBF_CLOCK_DELAY_BUFFERS = BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_R \
  BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_R
# The ingest gate's enable comes from chs_tvalid, and about 170 ps of gated tree stand between the
# gate and its registers. With those registers on the slices' the gate's setup came out 7 ps short at
# SS, so that branch aims 12 ps late at SS and 5 ps early at FF, where the payload inputs' hold binds.
# A lead of 16 ps broke the hold of those inputs at SS in flat timing.
export HBF_CLOCK_GATE_LEADS = u_ingest.u_gate.u_icg 12 -5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HBF_FLOW)/scripts/top_cts_repair.tcl
export HBF_SDC_FILE = $(SDC_FILE)
# Hold keeps 10 ps in hand, as in the slice. Every port path is padded for hold against 5% of the
# insertion delay on either side, and a larger margin costs the symbol inputs their setup slack.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired with 30 ps in hand. At 0 the symbol inputs kept hold buffers that routing had
# made needless (66 ps of hold slack at the fast corner) and missed setup by 4 ps at the slow corner
# in sign-off's extraction, and at 20 one channel stream input still missed by 1 ps. Setup repair
# removes such buffers, and hold repair then stops where it would break the setup margin.
export SETUP_SLACK_MARGIN = 30

# ROUTING
# Signals stay on M2 to M7. M8 and M9 carry the grid only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HBF_FLOW)/hbf_top/fastroute.tcl
# After detailed routing the stage swaps the ECO list's masters and repairs on the routed
# extraction (route.tcl): hold to the same 10 ps, and setup to 16 ps by taking out hold buffers that
# the routed wires made needless and by threshold swaps. Routed, the flow's extraction read the
# top's ports about 2.5 ps better than sign-off's, so 16 ps keeps the 10 ps aimed for there.
export POST_DETAIL_ROUTE_TCL = $(HBF_FLOW)/hbf_top/route.tcl
export HBF_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# One BUFx2 adds about 11 ps at FF next to its register.
export HBF_ROUTE_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export HBF_ROUTE_SETUP_MARGIN = 16

# ECO ON THE ROUTED DATABASE
# The route stage swaps the masters listed here once the design is routed
# (flow/scripts/top_eco.tcl). The ingest gate's enable, from chs_tvalid, comes a whole gated tree
# ahead of the ingest registers and has held the top's worst setup slack at SS since release 1.0
# (+9.75 ps with the RVT gate, whose setup time was 61.7 ps). The gate takes the SLVT flavour of the
# same layout. On one routed top, sign-off's slack at the gate was +4.7 ps with the LVT flavour of
# release 1.1 and +11.6 ps with the SLVT one, and hold at FF stayed +10.1 ps (record Route repair).
export HBF_ECO_SWAPS = u_ingest.u_gate.u_icg ICGx1_ASAP7_75t_SL

# FINISH
# The slices' own layout goes into the GDS. The codebook SRAMs have no layout in the kit and stay
# empty cells, as the platform allows for every fakeram.
export ADDITIONAL_GDS = $(HBF_SLICE_RESULTS)/6_final.gds
