SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

HBF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIV_TOOL := eqcheck
REF_TOOL := gatesyn
EQUIV_THREADS := 4
EQUIV_WALL_S ?= 600
EQUIV_MEMORY_GB ?= 12

# WORK FOLDER
# eqcheck refuses a path through a symbolic link, and build is one, so the work folder is named by its
# real path. The inputs go one folder below it, where eqcheck accepts them.
BUILD_REAL := $(realpath $(HBF_ROOT)/build)
EQUIV_DIR := $(BUILD_REAL)/equiv

# NETLISTS
# The last netlist of each level's flow, routed and with the scan chains stitched
SLICE_VARIANT ?= base
TOP_VARIANT ?= base
SLICE_NETLIST ?= $(BUILD_REAL)/hbf_slice/results/asap7/hbf_slice/$(SLICE_VARIANT)/6_final.v
TOP_NETLIST ?= $(BUILD_REAL)/hbf_top/results/asap7/hbf_top/$(TOP_VARIANT)/6_final.v

# The stages of synthesis guide the search, and only those of the synthesis that the netlist was
# built from serve. The flow hands that synthesis over as 1_2_yosys.v beside the netlist. A run stops
# when the two differ, because a later synthesis of the level has then replaced the stages.
SLICE_SYNTH ?= $(BUILD_REAL)/hbf_slice/synth
TOP_SYNTH ?= $(BUILD_REAL)/hbf_top/synth

# LIBRARIES
# The cells of synthesis, and the SRAMs of the level compared at their pins. The slices stay black
# boxes at the top, in the reference and in the netlist.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
SLICE_LIBS := $(CELL_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib
TOP_LIBS := $(CELL_LIBS) $(ASAP7_LIB)/fakeram7_256x256.lib
TOP_BOXES := hbf_slice

# UNKNOWN VALUES OF THE RTL
# Mode replace lets the RTL power up in any state, so a read whose index can pass the end of its
# array would give x from such a state. No read of either level can. The QR pick and the QR store
# writer of the top select from copies padded to a power of two, which read zero past the end, so
# both levels are held to every x of the RTL.
SLICE_GOLDEN_X := free
TOP_GOLDEN_X := free

# RTL of a level, as its design file lists it
rtl_files = $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(HBF_ROOT)/designs/$(1).json]]] files]' | tclsh)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# PROOF OF ONE LEVEL
# Arguments: level, netlist, synthesis folder, libraries, black boxes, golden_x, and the design file
# whose RTL is the reference (designs/LEVEL.json when empty), which also names the work folder.
# The slices' scan_in pins are cut in the reference, the stages and the netlist alike, because the
# top's segments drive them in the netlist and the ports drive them in the RTL. The slice proof holds
# them free with scan_en at 0, so they carry nothing in the functional mode. The stages also get the
# black boxes' ports, which the stages of synthesis leave undefined.
# Only exit 0 of eqcheck passes, so an inconclusive run (exit 2) fails like a difference.
define prove
	test -n "$(BUILD_REAL)" || { echo "equiv: $(HBF_ROOT)/build does not exist" >&2; exit 1; }
	test -f $(2) || { echo "equiv: no netlist $(2)" >&2; exit 1; }
	test -d $(3)/stages || { echo "equiv: no synthesis stages in $(3)" >&2; exit 1; }
	cmp -s $(3)/$(1).v $(dir $(2))1_2_yosys.v \
	  || { echo "equiv: $(2) was not built from the synthesis in $(3)" >&2; exit 1; }
	test -n "$(call rtl_files,$(or $(7),$(1)))" || { echo "equiv: no RTL files in designs/$(or $(7),$(1)).json" >&2; exit 1; }
	rm -rf $(EQUIV_DIR)/$(or $(7),$(1))
	mkdir -p $(EQUIV_DIR)/$(or $(7),$(1))/in

	cd $(HBF_ROOT) && $(REF_TOOL) ref --top $(1) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(4)) \
	  $(addprefix --blackbox ,$(5)) --remove-port scan_out --findings $(EQUIV_DIR)/$(or $(7),$(1))/in/findings.txt \
	  -o $(EQUIV_DIR)/$(or $(7),$(1))/in/reference.v $(call rtl_files,$(or $(7),$(1))) > $(EQUIV_DIR)/$(or $(7),$(1))/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(or $(7),$(1))/ref.log; exit 1; }
	mv $(EQUIV_DIR)/$(or $(7),$(1))/in/reference.v.boxes $(EQUIV_DIR)/$(or $(7),$(1))/in/ref.v.boxes
	grep -vE '^(wire|memory|module|file) ' $(EQUIV_DIR)/$(or $(7),$(1))/in/findings.txt || true
	tclsh $(HBF_ROOT)/tools/eqcheck/cut_scan.tcl $(EQUIV_DIR)/$(or $(7),$(1))/in/reference.v $(EQUIV_DIR)/$(or $(7),$(1))/in/ref.v \
	  $(foreach box,$(5),-pin $(box)/scan_in)
	tclsh $(HBF_ROOT)/tools/eqcheck/cut_scan.tcl $(2) $(EQUIV_DIR)/$(or $(7),$(1))/in/net.v -port scan_out \
	  $(foreach box,$(5),-pin $(box)/scan_in)

	cp -r $(3)/stages $(EQUIV_DIR)/$(or $(7),$(1))/in/stages
	$(if $(5),for stage in $(EQUIV_DIR)/$(or $(7),$(1))/in/stages/*.v; do \
	  cat $(EQUIV_DIR)/$(or $(7),$(1))/in/ref.v.boxes >> $$stage; \
	  tclsh $(HBF_ROOT)/tools/eqcheck/cut_scan.tcl $$stage $$stage $(foreach box,$(5),-pin $(box)/scan_in); \
	done)

	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call yaml_list,$(4))|" -e "s|@GOLDEN_X@|$(6)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@MEMORY@|$(EQUIV_MEMORY_GB)|" \
	  $(HBF_ROOT)/tools/eqcheck/job.yaml.in > $(EQUIV_DIR)/$(or $(7),$(1))/job.yaml

	echo "equiv: $(or $(7),$(1)) against $(2)"
	cd $(EQUIV_DIR)/$(or $(7),$(1)) && status=0 && \
	  /usr/bin/time -f "equiv: $(or $(7),$(1)) took %e s and %M kB" -o time.txt \
	  $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
	  cat time.txt; \
	  exit $$status
endef

.PHONY: equiv-slice equiv-top equiv-slice-eco
# The ECO'd slice against the patched RTL, with the synthesis of that RTL guiding the search
SLICE_ECO_NETLIST ?= $(BUILD_REAL)/hbf_slice/results/asap7/hbf_slice/eco/6_final.v
SLICE_ECO_SYNTH ?= $(BUILD_REAL)/hbf_slice/eco_synth

equiv-slice:
	$(call prove,hbf_slice,$(SLICE_NETLIST),$(SLICE_SYNTH),$(SLICE_LIBS),,$(SLICE_GOLDEN_X))

equiv-top:
	$(call prove,hbf_top,$(TOP_NETLIST),$(TOP_SYNTH),$(TOP_LIBS),$(TOP_BOXES),$(TOP_GOLDEN_X))

equiv-slice-eco:
	$(call prove,hbf_slice,$(SLICE_ECO_NETLIST),$(SLICE_ECO_SYNTH),$(SLICE_LIBS),,$(SLICE_GOLDEN_X),hbf_slice_eco)
