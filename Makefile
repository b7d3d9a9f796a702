SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

SLICE_VIEWS := build/hbf_slice/base
TOP_VIEWS := build/hbf_top/base
CI := build/ci

.PHONY: test bench slice top early floorplan-check layout equiv checks handoff handoff-check signoff tools-check clean
.PHONY: eco-source slice-eco top-eco eco-image eco-bench eco-bench-runs eco-bench-slice eco-bench-top eco-layout eco-layout-checks equiv-eco checks-eco handoff-eco
.PHONY: release-1-1-check release-1-1-tests top-frozen-start mutant-proofs
.DEFAULT_GOAL := test

# CI
# Release 1.2 is the rounding ECO on release 1.1's layouts. CI builds release 1.1 from an empty
# folder and holds its final DEFs to their digests, so release 1.1's own checks (release-1-1-tests,
# run in its CI and sign-off) are not repeated. The ECO's benches of both levels run in the background
# beside the build (the flows themselves stay one make job), then the ECO's layout checks and its
# proof run on the built ECO. The benches' logs are printed when they end, and any miss fails the test.
test:
	$(MAKE) eco-source
	mkdir -p $(CI)
	$(MAKE) eco-bench-slice > $(CI)/eco_bench_slice.log 2>&1 & slice=$$!; \
	$(MAKE) eco-bench-top > $(CI)/eco_bench_top.log 2>&1 & top=$$!; \
	status=0; $(MAKE) eco-layout-checks || status=1; \
	wait $$slice || status=1; wait $$top || status=1; \
	echo "== eco-bench (run beside the build)"; cat $(CI)/eco_bench_slice.log $(CI)/eco_bench_top.log; exit $$status

eco-layout-checks: release-1-1-check eco-layout equiv-eco

release-1-1-tests: bench slice top early floorplan-check layout equiv

# Misses listed in signoff/pending leave a partial run open and do not stop the build.
bench:
	signoff run signoff/hbf_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/top_bench
	signoff run signoff/hbf_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/slice_bench

# LAYOUT
slice:
	$(MAKE) -C flow/hbf_slice finish placed views

top: slice
	$(MAKE) -C flow/hbf_top finish placed

# FUNCTIONAL ECO
# Release 1.1 is frozen: its RTL, scripts and layouts stay as they are, and the ECO's patches
# (eco/NAME/*.patch, RTL, model and bench) are applied to a copy of rtl, model, tb and sim under
# build/eco/NAME. Only files whose content changed are replaced there, so the stages behind them stand.
ECO_NAME := round_half_even
ECO_SOURCE := build/eco/$(ECO_NAME)

eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r rtl model tb sim $(ECO_SOURCE).new/
	cd $(ECO_SOURCE).new && for patch in $(CURDIR)/eco/$(ECO_NAME)/*.patch; do patch -p1 --forward --quiet < $$patch; done
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# The slice's ECO on its routed database, then the top's GDS merged again with the new slice
slice-eco: slice eco-source
	$(MAKE) -C flow/hbf_slice eco ECO_NAME=$(ECO_NAME)

top-eco: top slice-eco
	$(MAKE) -C flow/hbf_top eco
	$(MAKE) top-frozen-start

# The start of the top's frozen check: release 1.1's final top DEF in the open OpenROAD's database,
# the one format of the start that the check both reads and can compare with a final DEF equal to it
# (flow/scripts/frozen_start.tcl). It is made again on each call (seconds) and written in place at the end.
TOP_FROZEN_START := build/hbf_top/frozen_start/6_final.odb
top-frozen-start: top
	mkdir -p $(dir $(TOP_FROZEN_START))
	HBF_START_DEF=build/hbf_top/results/asap7/hbf_top/base/6_final.def HBF_SLICE_LEF=$(SLICE_VIEWS)/hbf_slice.lef \
	  HBF_START_ODB=$(TOP_FROZEN_START).new openroad -exit -no_splash -threads 4 flow/scripts/frozen_start.tcl \
	  > $(dir $(TOP_FROZEN_START))/frozen_start.log 2>&1 || { tail -20 $(dir $(TOP_FROZEN_START))/frozen_start.log; exit 1; }
	mv $(TOP_FROZEN_START).new $(TOP_FROZEN_START)

# The ECO's bench, coverage and mutants on the patched RTL, its frozen start, layout and slack, and
# the proof of the ECO'd slice netlist against the patched RTL
eco-bench: eco-source
	$(MAKE) eco-bench-runs

# The runs alone, on a patched copy already made (CI makes it once, ahead of the build beside them)
eco-bench-runs: eco-bench-slice eco-bench-top

eco-bench-slice:
	signoff run signoff/hbf_slice_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/slice_eco_bench

eco-bench-top:
	signoff run signoff/hbf_top_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/top_eco_bench

# The top's goals are left out here: three of them are the bench's figures (eco-bench), which this
# run does not have. The constraint checks (constrained, half an hour at the top) run in the sign-off. The two levels' checks run side by side, the slice's
# log printed when both have ended.
eco-layout: top-eco
	mkdir -p $(CI)
	signoff run signoff/hbf_slice_eco.toml -j 4 --only frozen,goals,placement,macros,grid,routing,slack \
	  --out $(CI)/slice_eco_layout > $(CI)/slice_eco_layout.log 2>&1 & slice=$$!; \
	status=0; \
	signoff run signoff/hbf_top_eco.toml -j 4 --only lock,design,frozen,placement,macros,grid,routing,slack \
	  --out $(CI)/top_eco_layout || status=1; \
	wait $$slice || status=1; \
	cat $(CI)/slice_eco_layout.log; exit $$status

# Where the ECO's cells went: added, placed again and removed cells over the start's (the picture
# runs/slice_eco_cells.png is a copy of this file)
eco-image: slice-eco
	$(PYTHON_EXE) flow/scripts/eco_image.py --start build/hbf_slice/results/asap7/hbf_slice/base/6_final.def \
	  --final build/hbf_slice/results/asap7/hbf_slice/eco/6_final.def --image build/hbf_slice/eco/eco_cells.png

# The proofs that five of the sign-off's surviving mutants change no output under the port rules
mutant-proofs: eco-source
	$(MAKE) -C formal/mutants all case

equiv-eco: slice-eco
	$(MAKE) -f tools/equivalence.mk equiv-slice-eco HBF_ROOT=$(CURDIR)

# The frozen design still builds release 1.1: the final DEFs of both levels against the digests of
# release 1.1's (runs/release_1_1.sha256).
release-1-1-check: slice top
	sha256sum -c runs/release_1_1.sha256

# CHECKS BEFORE ROUTING
early: slice top
	signoff run signoff/hbf_slice.toml --early $(SLICE_VIEWS)/placed.def --out $(CI)/slice_early
	signoff run signoff/hbf_top.toml --early $(TOP_VIEWS)/placed.def --out $(CI)/top_early

floorplan-check: slice top
	HBF_LEVEL=hbf_slice HBF_DEF=$(SLICE_VIEWS)/placed.def openroad -exit -no_splash checks/floorplan_check.tcl
	HBF_LEVEL=hbf_top HBF_DEF=$(TOP_VIEWS)/placed.def openroad -exit -no_splash checks/floorplan_check.tcl

# ROUTED LAYOUT
# Placement, macros, supplies, routing and slack of each routed level, against the pending list.
layout: slice top
	signoff run signoff/hbf_slice.toml -j 4 --only placement,macros,grid,routing,slack,constrained --out $(CI)/slice_layout
	signoff run signoff/hbf_top.toml -j 4 --only placement,macros,grid,routing,slack,constrained --out $(CI)/top_layout

# EQUIVALENCE OF THE LAST NETLISTS
equiv: slice top
	$(MAKE) -f tools/equivalence.mk equiv-slice HBF_ROOT=$(CURDIR)
	$(MAKE) -f tools/equivalence.mk equiv-top HBF_ROOT=$(CURDIR)

# OWN CHECKS
checks: slice top
	$(MAKE) -C checks all

# HAND-OFF
# Views of both levels, the activity of the power runs, IR maps and timing, with a manifest, in
# build/handoff. The sign-off runs and the own checks must have run on the same layouts.
handoff: slice top
	$(MAKE) -f tools/handoff.mk handoff HBF_ROOT=$(CURDIR)

# Every view read back in a clean session, and each read-back once on a damaged copy
handoff-check:
	$(MAKE) -f tools/handoff.mk check cases HBF_ROOT=$(CURDIR)

# OWN CHECKS AND HAND-OFF OF THE ECO
# The ECO variant of both levels, the patched RTL and bench, and the ECO's sign-off runs
ECO_CHECKS := VARIANT=eco START_VARIANT=base TOP_DESIGN=hbf_top_eco SLICE_SYNTH=$(CURDIR)/build/hbf_slice/eco_synth/hbf_slice.v \
  IR_SLICE_RUN=$(CURDIR)/build/signoff/hbf_slice_eco IR_TOP_RUN=$(CURDIR)/build/signoff/hbf_top_eco \
  BUMP_CONFIG=signoff/hbf_top_eco.toml BUILD=$(CURDIR)/build/checks_eco \
  INTERFACE_TESTS="overtake prefetch disable_slot random:+seed=2 flip_edge" \
  INTERFACE_FILES=$(CURDIR)/checks/slice_store_ports.sv
ECO_HANDOFF := VARIANT=eco TOP_DESIGN=hbf_top_eco SLICE_RUN=$(CURDIR)/build/signoff/hbf_slice_eco \
  TOP_RUN=$(CURDIR)/build/signoff/hbf_top_eco POWER_RUN=$(CURDIR)/build/checks_eco/power \
  FLAT_TIMING=$(CURDIR)/build/checks_eco/flat_timing

checks-eco: top-eco
	$(MAKE) -C checks all $(ECO_CHECKS)

handoff-eco: top-eco
	$(MAKE) -f tools/handoff.mk handoff HBF_ROOT=$(CURDIR) $(ECO_HANDOFF)
	$(MAKE) -f tools/handoff.mk check cases HBF_ROOT=$(CURDIR) $(ECO_HANDOFF)

# SIGN-OFF
# Release 1.2: every level from an empty build folder to GDS and its views, release 1.1's layouts
# held to their digests, the ECO on both levels, the whole sign-off run of each ECO configuration,
# slice first, the project's own checks and the hand-off with its read-back on the ECO'd views, and
# the mutant proofs. Each of the five runs even when one before it fails (the hand-off reports the checks' figures too), and
# any failure fails the command. The runs are the release runs by default (nothing may be open);
# SIGNOFF_FLAGS= runs them plainly, and SIGNOFF_JOBS pins the number of the command's parallel jobs.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?= --release
signoff:
	$(MAKE) clean
	$(MAKE) release-1-1-check
	$(MAKE) top-eco
	status=0; \
	signoff run signoff/hbf_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hbf_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-eco || status=1; \
	$(MAKE) handoff-eco || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	exit $$status

tools-check:
	$(MAKE) -s -f tools/flow.mk tools-check HBF_ROOT=$(CURDIR) LEVEL=hbf_slice

clean:
	rm -rf build/*
