SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/checks
OPENROAD_EXE ?= openroad
include $(ROOT)/tools/checks.mk

CHECKS := flat-timing clock-tree utilization slvt bumps power-ratio ir-slices four-state scan-shift interface columns-2
.PHONY: all $(CHECKS) cases
.DEFAULT_GOAL := all

# LAYOUTS
# VARIANT is the flow variant that both levels are read from, and TOP_DESIGN the design file of its
# RTL and bench.
VARIANT ?= base
TOP_DESIGN ?= hbf_top
SLICE := $(ROOT)/build/hbf_slice/results/asap7/hbf_slice/$(VARIANT)
TOP := $(ROOT)/build/hbf_top/results/asap7/hbf_top/$(VARIANT)
TOP_ROUTED := $(wildcard $(TOP)/6_final.v)

RUN := python3 checks/run_check.py
TIMER := $(OPENROAD_EXE) -exit -no_splash -threads 1
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(ROOT)/designs/$(TOP_DESIGN).json"))["clocks"][0]["period_ns"])')

FLAT_SLICE := HBF_DESIGN=hbf_slice HBF_NETLISTS=$(SLICE)/6_final.v HBF_SPEF=$(SLICE)/6_final.spef
FLAT_TOP := HBF_DESIGN=hbf_top HBF_NETLISTS="$(TOP)/6_final.v $(SLICE)/6_final.v" HBF_SPEF=$(TOP)/6_final.spef \
  HBF_BLOCK_SPEF="hbf_slice $(SLICE)/6_final.spef"

# Constraints added after the level's own, for trials of the checks themselves.
EXTRA_SDC ?=

# A result that comes out the same keeps its date, so that the long runs behind it are not repeated.
replace_if_changed = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

top_routed = test -f $(TOP)/6_final.v -a -f $(TOP)/6_final.spef || \
  { echo "FAIL $(1): the top is not routed yet, $(TOP)/6_final.v and .spef are missing"; exit 1; }

# LIBRARIES
# Each corner's Liberty files come from the flows of both levels, without the slice's own views, so
# that the slices are timed from their netlists.
$(BUILD)/%.libs: $(ROOT)/flow/hbf_slice/config.mk $(ROOT)/flow/hbf_top/config.mk
	mkdir -p $(BUILD)
	corner=$$(tr a-z A-Z <<< $*); \
	for level in hbf_slice hbf_top; do \
	  env -u MAKEFLAGS -u MAKELEVEL make -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$$level/config.mk \
	    print-$${corner}_LIB_FILES | sed 's/^[A-Z_]*: //'; \
	done | tr ' ' '\n' | grep -v -e '^$$' -e '/hbf_slice_[a-z]*\.lib$$' | awk '!seen[$$0]++' > $@.new
	test -s $@.new
	$(call replace_if_changed,$@)

# FLAT TIMING
# Each mode and corner is timed in a session of its own, on the top's netlist linked with the
# slices' netlists and the parasitics of each.
flat-timing: $(BUILD)/slow.libs $(BUILD)/fast.libs
	@$(call top_routed,flat-timing)
	@cd $(ROOT); failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(RUN) "flat-timing $$mode $$corner" 900 $(BUILD)/flat_timing/$${mode}_$$corner.log -- \
	      env SIGNOFF_MODE=$$mode HBF_CORNER=$$corner HBF_LIBS="$$(cat $(BUILD)/$$corner.libs)" $(FLAT_TOP) \
	      HBF_EXTRA_SDC="$(EXTRA_SDC)" HBF_REPORTS=$(BUILD)/flat_timing $(TIMER) checks/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# CLOCK TREE
# The slice alone first, then the flat block, both at the slow and the fast corner.
clock-tree: $(BUILD)/slow.libs $(BUILD)/fast.libs
	@cd $(ROOT); failed=0; \
	for corner in slow fast; do \
	  $(RUN) "clock-tree hbf_slice $$corner" 600 $(BUILD)/clock_tree/hbf_slice_$$corner.log -- \
	    env HBF_CORNER=$$corner HBF_LIBS="$$(cat $(BUILD)/$$corner.libs)" $(FLAT_SLICE) HBF_EXTRA_SDC="$(EXTRA_SDC)" \
	    HBF_REPORTS=$(BUILD)/clock_tree $(TIMER) checks/clock_tree.tcl || failed=1; \
	done; \
	$(call top_routed,clock-tree); \
	for corner in slow fast; do \
	  $(RUN) "clock-tree hbf_top $$corner" 900 $(BUILD)/clock_tree/hbf_top_$$corner.log -- \
	    env HBF_CORNER=$$corner HBF_LIBS="$$(cat $(BUILD)/$$corner.libs)" $(FLAT_TOP) HBF_EXTRA_SDC="$(EXTRA_SDC)" \
	    HBF_REPORTS=$(BUILD)/clock_tree $(TIMER) checks/clock_tree.tcl || failed=1; \
	done; \
	exit $$failed

# UTILIZATION
# The slice's outline was sized from the trial synthesis for 62% at the floorplan. More than a point
# off means that the outline no longer follows the netlist. Later stages and the top are reported.
# An ECO variant starts from the routed database of START_VARIANT, whose floorplan and placement it
# keeps, so those stages are read there.
FLOORPLAN_STAGE ?= 2_floorplan
START_VARIANT ?= $(VARIANT)
UTILIZATION_RUNS := hbf_slice:$(FLOORPLAN_STAGE):floorplan:62 hbf_slice:3_place:placed: hbf_slice:6_final:routed: \
  hbf_top:$(FLOORPLAN_STAGE):floorplan: hbf_top:3_place:placed: hbf_top:6_final:routed:

utilization:
	@cd $(ROOT); failed=0; \
	for entry in $(UTILIZATION_RUNS); do \
	  IFS=: read level file stage target <<< "$$entry"; \
	  $(RUN) "utilization $$level $$stage" 300 $(BUILD)/utilization/$${level}_$$stage.log -- \
	    env HBF_LEVEL=$$level HBF_STAGE=$$stage \
	    HBF_ODB=$(ROOT)/build/$$level/results/asap7/$$level/$$([ $$file = 6_final ] && echo $(VARIANT) || echo $(START_VARIANT))/$$file.odb \
	    HBF_TARGET=$$target HBF_TOLERANCE=1 $(TIMER) checks/utilization.tcl || failed=1; \
	done; \
	exit $$failed

# SLVT SHARE
# The slice's counts go into the top's figure for the whole block.
SLICE_COUNTS ?= $(BUILD)/slvt/hbf_slice.counts

slvt:
	@cd $(ROOT); mkdir -p $(BUILD)/slvt; failed=0; \
	$(RUN) "slvt hbf_slice" 300 $(BUILD)/slvt/hbf_slice.log -- \
	  env HBF_LEVEL=hbf_slice HBF_ODB=$(SLICE)/6_final.odb HBF_COUNTS=$(BUILD)/slvt/hbf_slice.counts \
	  $(TIMER) checks/slvt.tcl || failed=1; \
	$(RUN) "slvt hbf_top" 300 $(BUILD)/slvt/hbf_top.log -- \
	  env HBF_LEVEL=hbf_top HBF_ODB=$(TOP)/6_final.odb HBF_COUNTS=$(BUILD)/slvt/hbf_top.counts \
	  HBF_BLOCK_COUNTS=$(SLICE_COUNTS) $(TIMER) checks/slvt.tcl || failed=1; \
	exit $$failed

# BUMPS
# The map is made from the routed top's DEF, or from its placed DEF before routing, since both have
# the same outline and grid.
BUMP_CONFIG ?= signoff/hbf_top.toml
TOP_DEF := $(firstword $(wildcard $(TOP)/6_final.def) $(ROOT)/build/hbf_top/$(VARIANT)/placed.def)

bumps:
	@cd $(ROOT); mkdir -p $(BUILD)/bumps; \
	tclsh checks/bumps.tcl $(TOP_DEF) $(BUILD)/bumps > $(BUILD)/bumps/map.log 2>&1 || \
	  { echo "FAIL bumps: checks/bumps.tcl made no map from $(TOP_DEF), see $(BUILD)/bumps/map.log"; exit 1; }; \
	echo "     bump map of $(TOP_DEF)"; \
	$(RUN) bumps 120 $(BUILD)/bumps/check.log -- python3 checks/bump_check.py $(BUMP_CONFIG) $(BUILD)/bumps/bumps.csv $(TOP_DEF)

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so they
# get copies under their own names.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := $(ROOT)/sim/fakeram_256x128.sv $(ROOT)/sim/fakeram7_256x256.sv
# The routed top holds clock gates of more than one threshold flavour (the ECO list of its route
# stage).
CLOCK_GATE_MODELS := $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv $(ROOT)/sim/ICGx1_ASAP7_75t_L.sv \
  $(ROOT)/sim/ICGx1_ASAP7_75t_SL.sv

$(BUILD)/cells/kit.f:
	mkdir -p $(BUILD)/cells
	for file in $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  echo $$file; \
	  for vt in L SL; do \
	    copy=$(BUILD)/cells/$$(basename $${file/RVT/$${vt}VT}); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy; \
	    echo $$copy; \
	  done; \
	done > $@.new
	test $$(wc -l < $@.new) -eq 15
	mv $@.new $@

# Activity is recorded on the pins of each cell, which the simulator writes only for cells that are
# modules of their own. So the power runs take cells built from the Liberty functions, with the
# project's model of the clock gate, whose latch Liberty gives as a table.
$(BUILD)/cells/liberty.v: $(BUILD)/slow.libs
	mkdir -p $(BUILD)/cells/liberty
	for lib in $$(grep -v fakeram $<); do \
	  name=$(BUILD)/cells/liberty/$$(basename $${lib%.gz}); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $$name; else cp $$lib $$name; fi; \
	  echo "read_liberty -ignore_miss_func $$name"; \
	done > $(BUILD)/cells/liberty.ys
	echo "write_verilog -noattr $@.new" >> $(BUILD)/cells/liberty.ys
	yosys -q -s $(BUILD)/cells/liberty.ys > $(BUILD)/cells/liberty.log 2>&1
	grep -q '^module SDFHx1_ASAP7_75t_SL' $@.new
	$(call replace_if_changed,$@)

# SOURCE LISTS
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/$(TOP_DESIGN).json"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/$(TOP_DESIGN).json"))["bench"]["files"]))')

# POWER RATIO
# Each run's window comes from the bench on the RTL: the virus run's own window, and three slots of
# the sustained run from the second slot on, when every group has a precoder and the QR engine is
# busy. The netlists then run exactly that window and record its activity.
POWER := $(BUILD)/power
TOP_NETLIST := $(if $(TOP_ROUTED),$(TOP)/6_final.v,$(ROOT)/build/hbf_top/synth/hbf_top.v)
TOP_SPEF := $(if $(TOP_ROUTED),$(TOP)/6_final.spef,)

$(POWER)/rtl.f: $(addprefix $(ROOT)/,$(TOP_RTL) $(BENCH))
	mkdir -p $(POWER)
	printf '%s\n' $(addprefix $(ROOT)/,$(TOP_RTL)) $(SRAM_MODELS) $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
	  $(addprefix $(ROOT)/,$(BENCH)) > $@

$(POWER)/gate.f: $(BUILD)/cells/liberty.v $(CLOCK_GATE_MODELS) $(TOP_NETLIST) $(SLICE)/6_final.v $(addprefix $(ROOT)/,$(BENCH)) $(ROOT)/checks/power_tb.sv
	mkdir -p $(POWER)
	printf '%s\n' $(ROOT)/rtl/hbf_pkg.sv $< $(CLOCK_GATE_MODELS) $(SRAM_MODELS) $(TOP_NETLIST) \
	  $(SLICE)/6_final.v $(addprefix $(ROOT)/,$(BENCH)) $(ROOT)/checks/power_tb.sv > $@.new
	$(call replace_if_changed,$@)

window_virus = sed -n 's/^virus window: cycles \([0-9]*\) to \([0-9]*\) .*/\1 \2/p' $(1)
window_sustained = echo $$(sed -n 's/^slot 2 at cycle \([0-9]*\):.*/\1/p' $(1)) $$(sed -n 's/^slot 5 at cycle \([0-9]*\):.*/\1/p' $(1))

$(POWER)/%.window: $(POWER)/rtl.f
	cd $(ROOT) && timeout 600 $(call simulate,$<,hbf_tb,+test=$* +period_ns=$(PERIOD_NS)) > $(POWER)/$*.rtl.log 2>&1 || \
	  { echo "FAIL power-ratio: the $* run on the RTL failed, see $(POWER)/$*.rtl.log"; exit 1; }
	grep -q '^BENCH PASS' $(POWER)/$*.rtl.log
	$(call window_$*,$(POWER)/$*.rtl.log) > $@.new
	test $$(wc -w < $@.new) -eq 2 || { echo "FAIL power-ratio: no window in $(POWER)/$*.rtl.log"; exit 1; }
	$(call replace_if_changed,$@)

# The activity starts at the rising edge that begins the window's first cycle. The list of files
# keeps its date while only their content changes, so the bench and the netlists date the run too.
# The commit of the checkout is kept beside the activity, which the hand-off passes on.
$(POWER)/%.saif: $(POWER)/%.window $(POWER)/gate.f $(addprefix $(ROOT)/,$(BENCH)) $(ROOT)/checks/power_tb.sv \
  $(TOP_NETLIST) $(SLICE)/6_final.v
	read from to < $<; \
	start_ps=$$(python3 -c "print(round(($$from - 0.5) * $(PERIOD_NS) * 1000))"); \
	cd $(ROOT) && $(RUN) "activity of $*" 3600 $(POWER)/$*.log POWER -- \
	  $(call simulate,$(POWER)/gate.f,hbf_power_tb,+test=$* +period_ns=$(PERIOD_NS) \
	    +window_from=$$from +window_to=$$to $(call record_activity,$@,hbf_power_tb.bench.dut,$$start_ps))
	git -C $(ROOT) describe --always --dirty --abbrev=12 > $(POWER)/$*.commit

# Each cell's power is summed by unit as well, from the names and connections in the netlists.
$(POWER)/%.power: $(POWER)/%.saif $(BUILD)/slow.libs $(BUILD)/cells/liberty.v $(ROOT)/checks/power.tcl \
  $(ROOT)/checks/power_units.py
	read from to < $(POWER)/$*.window; \
	cd $(ROOT) && $(RUN) "power of $*" 900 $(POWER)/$*.power.log -- \
	  env HBF_WORKLOAD=$* HBF_SAIF=$< HBF_WINDOW_CYCLES=$$((to - from)) HBF_SCOPE=hbf_power_tb/bench/dut \
	  HBF_RESULT=$@.new HBF_CELLS=$(POWER)/$*.cells HBF_CORNER=slow HBF_LIBS="$$(cat $(BUILD)/slow.libs)" \
	  HBF_DESIGN=hbf_top HBF_NETLISTS="$(TOP_NETLIST) $(SLICE)/6_final.v" HBF_SPEF="$(TOP_SPEF)" \
	  HBF_BLOCK_SPEF="hbf_slice $(SLICE)/6_final.spef" $(TIMER) checks/power.tcl
	cd $(ROOT) && units=$$(python3 checks/power_units.py $(POWER)/$*.cells $(BUILD)/cells/liberty.v $(TOP_NETLIST) \
	  $(SLICE)/6_final.v) || { echo "$$units"; exit 1; }; \
	echo "$$units" >> $@.new
	mv $@.new $@

power-ratio: $(POWER)/sustained.power $(POWER)/virus.power
	@cd $(ROOT); \
	echo "     netlists $(TOP_NETLIST) and $(SLICE)/6_final.v$(if $(TOP_ROUTED),, (the top is not routed yet))"; \
	python3 checks/power_ratio.py $^

# REQUESTS THAT MEET
# Bench runs for outcomes of the interface specification that the sign-off bench, held to twelve
# runs, leaves out: a second packet for a group that overtakes the QR engine's work on it, a group 0
# load written after the group's prefetch for the next slot, a slot started by the sym_first that
# disables its slice, the QR engine's order over slices and groups (qr_turn), and symbols that start
# at group 0 with their settings and slots (symbol_start).
# A colon separates a run's further plusargs (random:+seed=2). The sign-off bench holds the rounding
# run in place of the second random run, which runs here instead, and flip_edge watches the store port
# at each slice's pins.
INTERFACE_TESTS ?= overtake prefetch disable_slot random:+seed=2 flip_edge qr_turn symbol_start

# Files added to the bench for these runs. The flip_edge and qr_turn runs watch the slices' store
# ports (slice_store_ports.sv), which the sign-off bench may not reach.
INTERFACE := $(BUILD)/interface
INTERFACE_FILES ?= $(ROOT)/checks/slice_store_ports.sv
INTERFACE_LIST ?= $(INTERFACE)/rtl.f

$(INTERFACE)/rtl.f: $(POWER)/rtl.f $(INTERFACE_FILES)
	mkdir -p $(INTERFACE)
	cp $< $@.new
	$(foreach file,$(INTERFACE_FILES),echo $(abspath $(file)) >> $@.new;)
	$(call replace_if_changed,$@)

.PHONY: interface
interface: $(INTERFACE_LIST)
	@cd $(ROOT); failed=0; \
	for test in $(INTERFACE_TESTS); do \
	  $(RUN) "interface $$test" 600 $(INTERFACE)/$$test.log BENCH -- \
	    $(call simulate,$(INTERFACE_LIST),hbf_tb,+test=$$(tr ':' ' ' <<< $$test) +period_ns=$(PERIOD_NS)) || failed=1; \
	done; \
	exit $$failed

# TWO APPLY COLUMNS
# A build with COLUMNS = 2 serves 200 MHz carriers. Its RTL is a copy of rtl/ with the package's
# COLUMNS set to 2, which the bench and its model then take as well. COLUMNS_2_EDIT is a further sed
# expression for the package copy, which must change it (a bad-input case). The flip, backlog and
# disable_slot runs are left out, since the bench reads their fixed groups beyond the 33 of a symbol
# at two columns.
COLUMNS_2 := $(BUILD)/columns_2
COLUMNS_2_TESTS ?= symbol_start qr_turn sustained virus reset config beam qr ingest store random:+seed=1 rounding \
  overtake prefetch flip_edge
COLUMNS_2_EDIT ?=

.PHONY: columns-2
columns-2: $(INTERFACE)/rtl.f
	@rm -rf $(COLUMNS_2)/rtl; mkdir -p $(COLUMNS_2)/rtl
	@cp $(ROOT)/rtl/*.sv $(COLUMNS_2)/rtl
	@sed -i -e 's/^\( *localparam int COLUMNS = \)4;/\12;/' $(COLUMNS_2)/rtl/hbf_pkg.sv
	@$(if $(COLUMNS_2_EDIT),cp $(COLUMNS_2)/rtl/hbf_pkg.sv $(COLUMNS_2)/hbf_pkg.plain; \
	  sed -i -e '$(COLUMNS_2_EDIT)' $(COLUMNS_2)/rtl/hbf_pkg.sv; \
	  ! cmp -s $(COLUMNS_2)/hbf_pkg.plain $(COLUMNS_2)/rtl/hbf_pkg.sv || \
	  { echo "FAIL columns-2: '$(COLUMNS_2_EDIT)' changed nothing in the package"; exit 1; })
	@grep -q '^ *localparam int COLUMNS = 2;' $(COLUMNS_2)/rtl/hbf_pkg.sv || \
	  { echo "FAIL columns-2: COLUMNS not set in $(COLUMNS_2)/rtl/hbf_pkg.sv"; exit 1; }
	@sed 's|^$(ROOT)/rtl/|$(COLUMNS_2)/rtl/|' $< > $(COLUMNS_2)/rtl.f
	@test $$(grep -c '^$(COLUMNS_2)/rtl/' $(COLUMNS_2)/rtl.f) -eq $$(ls $(ROOT)/rtl/*.sv | wc -l)
	@cd $(ROOT); failed=0; \
	for test in $(COLUMNS_2_TESTS); do \
	  $(RUN) "columns-2 $$test" 900 $(COLUMNS_2)/$${test%%:*}.log BENCH -- \
	    $(call simulate,$(COLUMNS_2)/rtl.f,hbf_tb,+test=$$(tr ':' ' ' <<< $$test) +period_ns=$(PERIOD_NS)) || failed=1; \
	done; \
	exit $$failed

# FOUR-STATE RESET
# The RTL top, the slice's synthesized netlist and, once routed, the top's netlist with the slices.
FOUR_STATE := $(BUILD)/four_state
FOUR_STATE_ARGS ?=

$(FOUR_STATE)/rtl.f: $(addprefix $(ROOT)/,$(TOP_RTL)) $(ROOT)/checks/four_state_tb.sv
	mkdir -p $(FOUR_STATE)
	printf '%s\n' $(addprefix $(ROOT)/,$(TOP_RTL)) $(SRAM_MODELS) $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
	  $(ROOT)/checks/four_state_tb.sv > $@

SLICE_SYNTH ?= $(ROOT)/build/hbf_slice/synth/hbf_slice.v

$(FOUR_STATE)/slice.f: $(BUILD)/cells/kit.f $(SLICE_SYNTH) $(ROOT)/checks/four_state_slice_tb.sv
	mkdir -p $(FOUR_STATE)
	printf '%s\n' $(ROOT)/rtl/hbf_pkg.sv $$(cat $<) $(SRAM_MODELS) $(SLICE_SYNTH) \
	  $(ROOT)/checks/four_state_slice_tb.sv > $@

$(FOUR_STATE)/top.f: $(BUILD)/cells/kit.f $(ROOT)/checks/four_state_tb.sv
	mkdir -p $(FOUR_STATE)
	printf '%s\n' $(ROOT)/rtl/hbf_pkg.sv $$(cat $<) $(SRAM_MODELS) $(TOP)/6_final.v $(SLICE)/6_final.v \
	  $(ROOT)/checks/four_state_tb.sv > $@

four-state: $(FOUR_STATE)/rtl.f $(FOUR_STATE)/slice.f $(FOUR_STATE)/top.f
	@cd $(ROOT); failed=0; \
	$(RUN) "four-state top RTL" 600 $(FOUR_STATE)/rtl.log FOUR-STATE -- \
	  $(call simulate,$(FOUR_STATE)/rtl.f,hbf_four_state_tb,--seed 1 $(FOUR_STATE_ARGS)) || failed=1; \
	$(RUN) "four-state slice synthesized netlist" 600 $(FOUR_STATE)/slice.log FOUR-STATE -- \
	  $(call simulate_netlist,$(FOUR_STATE)/slice.f,hbf_four_state_slice_tb,--seed 1 $(FOUR_STATE_ARGS)) || failed=1; \
	if [ -f $(TOP)/6_final.v ]; then \
	  $(RUN) "four-state top routed netlist" 1800 $(FOUR_STATE)/top.log FOUR-STATE -- \
	    $(call simulate_netlist,$(FOUR_STATE)/top.f,hbf_four_state_tb,--seed 1 $(FOUR_STATE_ARGS)) || failed=1; \
	else \
	  echo "     four-state top routed netlist: not run, the top is not routed yet"; \
	fi; \
	exit $$failed

# Sign-off reads the static drop at the SS corner's supply of 0.63 V.
IR_SUPPLY_V := 0.63

# STATIC DROP WITH THE SLICES DRAWN ALONG THEIR PINS
# Stands in for sign-off's drop at the top, which draws each slice pin's current from one node. The
# power of each cell is that of the top's sign-off run, each slice's that of its own run.
IR_SLICE_RUN ?= $(ROOT)/build/signoff/hbf_slice
IR_TOP_RUN ?= $(ROOT)/build/signoff/hbf_top

.PHONY: ir-slices
ir-slices:
	@cd $(ROOT); mkdir -p $(BUILD)/ir_slices; failed=0; \
	slice_mw=$$(python3 -c "import json; print(json.load(open('$(IR_SLICE_RUN)/report.json'))['figures']['power_mw'])") || \
	  { echo "FAIL ir-slices: no power figure in $(IR_SLICE_RUN)/report.json"; exit 1; }; \
	for net in VDD VSS; do \
	  $(RUN) "ir-slices $$net" 1800 $(BUILD)/ir_slices/$$net.log -- \
	    env HBF_NET=$$net HBF_VOLTS=$(IR_SUPPLY_V) HBF_LIMIT_PCT=2.0 HBF_PIECE_UM=10.8 \
	    HBF_TOP_DEF=$(TOP)/6_final.def HBF_SLICE_LEF=$(ROOT)/build/hbf_slice/$(VARIANT)/hbf_slice.lef \
	    HBF_POWER=$(IR_TOP_RUN)/power/instances.tsv HBF_SLICE_MW=$$slice_mw HBF_WORK=$(BUILD)/ir_slices \
	    openroad -no_splash -exit -threads 4 checks/ir_slices.tcl || failed=1; \
	done; \
	exit $$failed

# IR MAPS
# Pictures of the static drop on each rail, drawn from the whole sign-off runs of both levels and
# from the top's drop with the slices drawn along their pins (ir-slices), into runs/.
IR_RUNS ?= $(ROOT)/build/signoff

.PHONY: ir-maps
ir-maps:
	@cd $(ROOT); \
	for level in hbf_slice hbf_top; do \
	  for net in VDD VSS; do \
	    python3 checks/ir_map.py $(IR_RUNS)/$$level/ir/$$net.voltage.csv $$net $(IR_SUPPLY_V) \
	      build/$$level/results/asap7/$$level/$(VARIANT)/6_final.def runs/ir_$${level#hbf_}_$$(tr A-Z a-z <<< $$net).png \
	      $$([ $$level = hbf_slice ] && echo 0.5) || exit 1; \
	  done; \
	done; \
	for net in VDD VSS; do \
	  python3 checks/ir_map.py $(BUILD)/ir_slices/$$net.voltage.csv $$net $(IR_SUPPLY_V) $(TOP)/6_final.def \
	    runs/ir_top_pins_$$(tr A-Z a-z <<< $$net).png || exit 1; \
	done

# SCAN SHIFT
# The expected number of flops is that of the scan flops in the netlists, each slice copy counted.
SCAN := $(BUILD)/scan_shift
SLICE_SCAN_NETLIST ?= $(SLICE)/6_final.v

$(SCAN)/slice.f: $(BUILD)/cells/kit.f $(SLICE_SCAN_NETLIST) $(ROOT)/checks/scan_shift_tb.sv
	mkdir -p $(SCAN)
	printf '%s\n' $$(cat $<) $(SRAM_MODELS) $(SLICE_SCAN_NETLIST) $(ROOT)/checks/scan_shift_tb.sv > $@

$(SCAN)/top.f: $(BUILD)/cells/kit.f $(ROOT)/checks/scan_shift_tb.sv
	mkdir -p $(SCAN)
	printf '%s\n' $$(cat $<) $(SRAM_MODELS) $(TOP)/6_final.v $(SLICE)/6_final.v $(ROOT)/checks/scan_shift_tb.sv > $@

scan-shift: $(SCAN)/slice.f $(SCAN)/top.f
	@cd $(ROOT); failed=0; \
	slice_flops=$$(grep -cE '^\s+SDFH' $(SLICE_SCAN_NETLIST) || true); \
	$(RUN) "scan-shift hbf_slice" 600 $(SCAN)/slice.log SCAN -- \
	  $(call simulate_netlist,$(SCAN)/slice.f,hbf_scan_slice_tb,+scan_flops=$$slice_flops) || failed=1; \
	$(call top_routed,scan-shift); \
	top_flops=$$(grep -cE '^\s+SDFH' $(TOP)/6_final.v || true); \
	copies=$$(grep -cE '^\s+hbf_slice ' $(TOP)/6_final.v || true); \
	$(RUN) "scan-shift hbf_top" 1800 $(SCAN)/top.log SCAN -- \
	  $(call simulate_netlist,$(SCAN)/top.f,hbf_scan_top_tb,+scan_flops=$$((top_flops + copies * slice_flops))) \
	  || failed=1; \
	exit $$failed

# BAD INPUTS
# Each check is run once on an input that it must reject, and must fail for the stated reason. The
# runs write under build/checks/cases.
CASES := $(ROOT)/tests/cases
CASE_BUILD := $(BUILD)/cases

define expect_failure
if output=$$($(2) 2>&1); then \
  echo "FAIL cases: $(1) passed"; failed=1; \
elif reason=$$(grep -m 1 -e '$(3)' <<< "$$output"); then \
  echo "ok   cases: $(1) fails: $$reason"; \
else \
  echo "FAIL cases: $(1) failed for another reason: $$(grep -m 1 FAIL <<< "$$output" || tail -n 1 <<< "$$output")"; failed=1; \
fi
endef

$(CASE_BUILD)/slice_crossed.v: $(SLICE)/6_final.v
	mkdir -p $(CASE_BUILD)
	sed -e 's/\.A(scan_in\[0\])/.A(CROSSED)/' -e 's/\.A(scan_in\[1\])/.A(scan_in[0])/' -e 's/\.A(CROSSED)/.A(scan_in[1])/' $< > $@
	! cmp -s $< $@

# The store's hold term taken out, so that a precoder written as the slot-starting RE reaches the
# slice flips a slot early. The flip_edge run must see it.
STORE_RTL := $(ROOT)/$(filter %/hbf_store.sv,$(TOP_RTL))
FLIP_EDGE_CASE := $(if $(filter flip_edge,$(INTERFACE_TESTS)),$(CASE_BUILD)/no_hold/rtl.f)

$(CASE_BUILD)/no_hold/rtl.f: $(INTERFACE)/rtl.f $(STORE_RTL)
	mkdir -p $(dir $@)
	sed 's/assign access_free = ~fetch_read & ~store_hold;/assign access_free = ~fetch_read;/' $(STORE_RTL) > $(dir $@)hbf_store.sv
	! cmp -s $(STORE_RTL) $(dir $@)hbf_store.sv
	sed 's|^.*/hbf_store\.sv$$|$(abspath $(dir $@))/hbf_store.sv|' $< > $@
	test $$(grep -c '$(abspath $(dir $@))/hbf_store.sv' $@) -eq 1

# The QR engine's pick before it followed the turn over slices: the first slice in turn whose store
# port offers its grant in the cycle of the pick.
QR_RTL := $(ROOT)/$(filter %/hbf_qr.sv,$(TOP_RTL))
GRANT_PICK := $(CASE_BUILD)/grant_pick

$(GRANT_PICK)/rtl.f: $(INTERFACE)/rtl.f $(QR_RTL) $(CASES)/qr_pick_on_grant.patch
	mkdir -p $(dir $@)
	patch -s -o $(dir $@)hbf_qr.sv $(QR_RTL) $(CASES)/qr_pick_on_grant.patch
	sed 's|^.*/hbf_qr\.sv$$|$(abspath $(dir $@))/hbf_qr.sv|' $< > $@
	test $$(grep -c '$(abspath $(dir $@))/hbf_qr.sv' $@) -eq 1

# The bench's own cases need no layout, so bench-cases runs them alone.
bench_cases = $(if $(FLIP_EDGE_CASE),$(call expect_failure,interface flip_edge with the store's hold term taken out,$(MAKE) -s -C checks interface BUILD=$(CASE_BUILD)/no_hold INTERFACE_TESTS=flip_edge INTERFACE_LIST=$(FLIP_EDGE_CASE),BENCH FAIL [0-9][0-9]);) \
  $(call expect_failure,interface with a test that the bench lacks,$(MAKE) -s -C checks interface BUILD=$(CASE_BUILD)/interface INTERFACE_TESTS=unknown,BENCH FAIL); \
  $(call expect_failure,interface qr_turn with the pick on the store port's grant,{ $(MAKE) -s -C checks interface BUILD=$(GRANT_PICK) INTERFACE_TESTS=qr_turn INTERFACE_LIST=$(GRANT_PICK)/rtl.f || { grep -h -m 1 'ERROR.*qr_turn: ' $(GRANT_PICK)/interface/qr_turn.log; false; }; },qr_turn: job on slice [0-3] group [0-9]* after); \
  $(call expect_failure,columns-2 symbol_start with 66 groups a symbol,{ $(MAKE) -s -C checks columns-2 BUILD=$(CASE_BUILD)/groups_66 COLUMNS_2_TESTS=symbol_start COLUMNS_2_EDIT='$(GROUPS_66)' || { grep -h -m 1 'ERROR.*symbol_start: ' $(CASE_BUILD)/groups_66/columns_2/symbol_start.log; false; }; },symbol_start: slice [0-3] symbol [0-9]* RE 0: chain_first 0)

# The package's symbol at 66 groups whatever COLUMNS is, as it was before the symbol followed COLUMNS.
GROUPS_66 := s/^\( *localparam int GROUPS = \).*;/\166;/

.PHONY: bench-cases
bench-cases: $(FLIP_EDGE_CASE) $(GRANT_PICK)/rtl.f
	@cd $(ROOT); failed=0; \
	$(bench_cases); \
	exit $$failed

cases: $(CASE_BUILD)/slice_crossed.v $(FLIP_EDGE_CASE) $(GRANT_PICK)/rtl.f
	@cd $(ROOT); failed=0; \
	$(call expect_failure,flat-timing with half a period of setup uncertainty,$(MAKE) -s -C checks flat-timing BUILD=$(CASE_BUILD)/flat_timing EXTRA_SDC=$(CASES)/tight_setup.sdc,setup WNS -); \
	$(call expect_failure,flat-timing of a variant that was never routed,$(MAKE) -s -C checks flat-timing VARIANT=unrouted BUILD=$(CASE_BUILD)/unrouted,not routed yet); \
	$(call expect_failure,clock-tree with a clock source 400 ps late,$(MAKE) -s -C checks clock-tree BUILD=$(CASE_BUILD)/clock_tree EXTRA_SDC=$(CASES)/late_clock.sdc,FAIL clock-tree hbf_slice slow: insertion); \
	$(call expect_failure,utilization with the routed slice as its floorplan,$(MAKE) -s -C checks utilization BUILD=$(CASE_BUILD)/utilization FLOORPLAN_STAGE=6_final,FAIL utilization hbf_slice floorplan); \
	$(call expect_failure,slvt with a slice counted half SLVT,$(MAKE) -s -C checks slvt BUILD=$(CASE_BUILD)/slvt SLICE_COUNTS=$(CASES)/slvt_heavy.counts,FAIL slvt whole block); \
	$(call expect_failure,bumps with a VDD source on a VSS bump,$(MAKE) -s -C checks bumps BUILD=$(CASE_BUILD)/bumps BUMP_CONFIG=$(CASES)/bumps_wrong_net.toml,a VSS bump); \
	$(call expect_failure,power-ratio with a weak virus,python3 checks/power_ratio.py $(CASES)/power_sustained.power $(CASES)/power_virus_low.power,FAIL power-ratio: virus); \
	$(bench_cases); \
	$(call expect_failure,four-state with reset held one cycle,$(MAKE) -s -C checks four-state BUILD=$(CASE_BUILD)/four_state FOUR_STATE_ARGS=+reset_cycles=1,FOUR-STATE FAIL top); \
	$(call expect_failure,scan-shift with scan_in 0 and 1 crossed in the slice,$(MAKE) -s -C checks scan-shift BUILD=$(CASE_BUILD)/scan_shift SLICE_SCAN_NETLIST=$(CASE_BUILD)/slice_crossed.v,SCAN FAIL chain 0); \
	exit $$failed

# EVERY CHECK
all:
	@mkdir -p $(BUILD)/all; failed=0; \
	for check in $(CHECKS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/all/$$check.log 2>&1; then \
	    echo "ok   $$check ($$((SECONDS - start)) s)"; \
	  else \
	    reason=$$(grep -m 1 -E '^([A-Z-]+ )?FAIL ' $(BUILD)/all/$$check.log || tail -n 1 $(BUILD)/all/$$check.log); \
	    echo "FAIL $$check ($$((SECONDS - start)) s): $${reason#FAIL }"; \
	    failed=1; \
	  fi; \
	done; \
	echo "logs in $(BUILD)/all"; \
	exit $$failed
