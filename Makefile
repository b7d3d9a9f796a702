SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

SLICE_VIEWS := build/hbf_slice/base
TOP_VIEWS := build/hbf_top/base
CI := build/ci

.PHONY: test bench layouts slice top early floorplan-check layout equiv checks handoff handoff-check
.PHONY: mutant-proofs signoff tools-check clean
.DEFAULT_GOAL := test

# CI
# The bench runs of both levels go in the background beside the flows (which stay one make job each).
# Once both levels are routed, the early runs, the floorplan check, the layout checks and the proofs
# of both routed netlists run side by side. Each log is printed when its job ends, and any miss that
# signoff/pending does not list fails the test.
test:
	mkdir -p $(CI)
	$(MAKE) bench > $(CI)/bench.log 2>&1 & bench=$$!; \
	status=0; $(MAKE) layouts || status=1; \
	if [ $$status = 0 ]; then $(MAKE) -j 5 -O early floorplan-check layout equiv columns-2 || status=1; fi; \
	wait $$bench || status=1; \
	echo "== bench (run beside the flows)"; cat $(CI)/bench.log; exit $$status

# Misses listed in signoff/pending leave a partial run open and do not stop the build.
bench:
	signoff run signoff/hbf_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/top_bench
	signoff run signoff/hbf_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/slice_bench

# The bench on the narrow build (COLUMNS = 2), which no layout is made of
.PHONY: columns-2
columns-2:
	$(MAKE) -C checks columns-2

# LAYOUT
layouts: slice top

slice:
	$(MAKE) -C flow/hbf_slice finish placed views

top: slice
	$(MAKE) -C flow/hbf_top finish placed

# CHECKS BEFORE ROUTING
# Constraints, exceptions and taps of each level on its placed design, and the floorplan and scan
# targets on the same designs and the flow's settings
early: slice top
	signoff run signoff/hbf_slice.toml --early $(SLICE_VIEWS)/placed.def --out $(CI)/slice_early
	signoff run signoff/hbf_top.toml --early $(TOP_VIEWS)/placed.def --out $(CI)/top_early

floorplan-check: slice top
	HBF_LEVEL=hbf_slice HBF_DEF=$(SLICE_VIEWS)/placed.def openroad -exit -no_splash checks/floorplan_check.tcl
	HBF_LEVEL=hbf_top HBF_DEF=$(TOP_VIEWS)/placed.def openroad -exit -no_splash checks/floorplan_check.tcl

# ROUTED LAYOUT
# Placement, macros, supplies, routing, slack, unconstrained endpoints and exceptions of each routed
# level, against the pending list. The two levels run side by side, the slice's log printed after.
LAYOUT_CHECKS := placement,macros,grid,routing,slack,constrained,exceptions
layout: slice top
	signoff run signoff/hbf_slice.toml -j 4 --only $(LAYOUT_CHECKS) --out $(CI)/slice_layout \
	  > $(CI)/slice_layout.log 2>&1 & slice=$$!; \
	status=0; \
	signoff run signoff/hbf_top.toml -j 4 --only $(LAYOUT_CHECKS) --out $(CI)/top_layout || status=1; \
	wait $$slice || status=1; \
	cat $(CI)/slice_layout.log; exit $$status

# EQUIVALENCE OF THE LAST NETLISTS
equiv: slice top
	$(MAKE) -f tools/equivalence.mk equiv-slice HBF_ROOT=$(CURDIR)
	$(MAKE) -f tools/equivalence.mk equiv-top HBF_ROOT=$(CURDIR)

# OWN CHECKS
checks: slice top
	$(MAKE) -C checks all

# The proofs that surviving mutants of the sign-off change no output under the port rules
mutant-proofs:
	$(MAKE) -C formal/mutants all case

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
# slice first, the project's own checks, the hand-off with its read-back, and the mutant proofs. The
# own checks that need no sign-off figures run beside the top's sign-off run, which leaves the cores
# that its jobs do not take, and the drop and bump checks after it. Each step runs even when one
# before it fails (the hand-off reports the checks' figures too), and any failure fails the command.
# The runs are the release runs by default (nothing may be open); SIGNOFF_FLAGS= runs them plainly,
# and SIGNOFF_JOBS pins the number of the command's parallel jobs.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?= --release
CHECKS_BESIDE := flat-timing clock-tree utilization slvt power-ratio four-state scan-shift interface columns-2
CHECKS_AFTER := bumps ir-slices
signoff:
	$(MAKE) clean
	$(MAKE) layouts
	status=0; \
	signoff run signoff/hbf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(CI); \
	$(MAKE) -C checks $(CHECKS_BESIDE) > $(CI)/checks_beside.log 2>&1 & beside=$$!; \
	signoff run signoff/hbf_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$beside || status=1; \
	echo "== own checks (run beside the top's sign-off)"; cat $(CI)/checks_beside.log; \
	$(MAKE) -C checks $(CHECKS_AFTER) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	exit $$status

tools-check:
	$(MAKE) -s -f tools/flow.mk tools-check HBF_ROOT=$(CURDIR) LEVEL=hbf_slice

clean:
	rm -rf build/*
