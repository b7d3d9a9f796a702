SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

SLICE_VIEWS := build/hbf_slice/base
TOP_VIEWS := build/hbf_top/base
CI := build/ci

.PHONY: test bench slice top early floorplan-check tools-check clean
.DEFAULT_GOAL := test

# CI
test: bench slice top early floorplan-check

bench:
	signoff run signoff/hbf_top.toml --only lock,design,bench --out $(CI)/top_bench
	signoff run signoff/hbf_slice.toml --only lock,design,bench --out $(CI)/slice_bench

# LAYOUT
slice:
	$(MAKE) -C flow/hbf_slice finish placed views

top: slice
	$(MAKE) -C flow/hbf_top placed

# CHECKS BEFORE ROUTING
early: slice top
	signoff run signoff/hbf_slice.toml --early $(SLICE_VIEWS)/placed.def --out $(CI)/slice_early
	signoff run signoff/hbf_top.toml --early $(TOP_VIEWS)/placed.def --out $(CI)/top_early

floorplan-check: slice top
	HBF_LEVEL=hbf_slice HBF_DEF=$(SLICE_VIEWS)/placed.def openroad -exit -no_splash checks/floorplan_check.tcl
	HBF_LEVEL=hbf_top HBF_DEF=$(TOP_VIEWS)/placed.def openroad -exit -no_splash checks/floorplan_check.tcl

tools-check:
	$(MAKE) -s -f tools/flow.mk tools-check HBF_ROOT=$(CURDIR) LEVEL=hbf_slice

clean:
	rm -rf build/*
