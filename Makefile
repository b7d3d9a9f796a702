SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

SLICE_VIEWS := build/hbf_slice/base
TOP_VIEWS := build/hbf_top/base
CI := build/ci

.PHONY: test bench slice top early floorplan-check layout equiv checks handoff handoff-check signoff tools-check clean
.DEFAULT_GOAL := test

# CI
test: bench slice top early floorplan-check layout equiv

# Misses listed in signoff/pending leave a partial run open and do not stop the build.
bench:
	signoff run signoff/hbf_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/top_bench
	signoff run signoff/hbf_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/slice_bench

# LAYOUT
slice:
	$(MAKE) -C flow/hbf_slice finish placed views

top: slice
	$(MAKE) -C flow/hbf_top finish placed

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

# SIGN-OFF
# Every level from an empty build folder to GDS and its views, the whole sign-off run of each level,
# slice first, the project's own checks and the hand-off with its read-back. The hand-off is built
# even when an own check fails, since it reports that check's figures too. The runs are the release
# runs by default (nothing may be open); SIGNOFF_FLAGS= runs them plainly, and SIGNOFF_JOBS pins
# the number of the command's parallel jobs.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?= --release
signoff:
	$(MAKE) clean
	$(MAKE) slice top
	signoff run signoff/hbf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/hbf_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	status=0; $(MAKE) -C checks all || status=1; $(MAKE) handoff handoff-check; exit $$status

tools-check:
	$(MAKE) -s -f tools/flow.mk tools-check HBF_ROOT=$(CURDIR) LEVEL=hbf_slice

clean:
	rm -rf build/*
