SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

export TMPDIR := /tmp

.PHONY: all test check check-branch flow-check model-test cases cases-check bench bench-engine bench-top \
	mutants mutants-engine mutants-top coverage coverage-engine coverage-top early early-engine early-top ci-flow signoff signoff-build clean \
	stage-test

all: test

# model and generated cases

model-test:
	$(PYTHON) -m unittest discover -s tests/model -v

cases:
	$(PYTHON) model/gen_cases.py --dir tests/cases

cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --dir build/cases-check
	diff -r -q tests/cases build/cases-check

# testbenches on the RTL

bench: bench-engine bench-top

bench-engine:
	signoff run signoff/xhd_engine.toml --only lock,design,bench -j $(JOBS) --out build/signoff/xhd_engine.bench

bench-top:
	signoff run signoff/xhd_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/xhd_top.bench

mutants: mutants-engine mutants-top

mutants-engine:
	signoff run signoff/xhd_engine.toml --only mutants -j $(JOBS) --out build/signoff/xhd_engine.mutants

mutants-top:
	signoff run signoff/xhd_top.toml --only mutants -j $(JOBS) --out build/signoff/xhd_top.mutants

coverage: coverage-engine coverage-top

coverage-engine:
	signoff run signoff/xhd_engine.toml --only coverage -j $(JOBS) --out build/signoff/xhd_engine.coverage

coverage-top:
	signoff run signoff/xhd_top.toml --only coverage -j $(JOBS) --out build/signoff/xhd_top.coverage

include flow/xhd_engine.mk
include flow/xhd_top.mk
include scan/scan.mk
include measure/measure.mk

# constraints and taps before routing: the engine on its globally placed database, the
# top on its synthesized netlist, timed against engine views of that placement
ENGINE_BASE = build/xhd_engine/results/asap7/xhd_engine/base

early: early-engine early-top

early-engine:
	signoff run signoff/xhd_engine.toml --early $(ENGINE_BASE)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/xhd_engine.early

early-top:
	signoff run signoff/xhd_top.toml --early build/xhd_top/synth.v -j $(JOBS) --out build/signoff/xhd_top.early

ci-flow:
	$(MAKE) engine-ci
	$(MAKE) engine-abstract ENGINE_ABSTRACT_STAGE=3_3_place_gp
	$(MAKE) top-synth

flow-check: ci-flow
	$(MAKE) early

stage-test:
	bash tests/flow/stage_test.sh
	openroad -exit -no_init -no_splash tests/flow/eco_report_test.tcl
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash tests/flow/eco_held_test.tcl
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit tests/flow/eco_hold_test.py
	bash tests/flow/eco_route_make_test.sh
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash tests/flow/eco_swap_test.tcl
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash tests/flow/eco_slew_test.tcl
	bash tests/flow/clock_shares_test.sh

check: model-test cases-check stage-test bench

# The testbench branch and the flow branch run side by side as two serial makes, because
# the flow's own Makefile is not safe under a parallel make.
test:
	$(MAKE) check-branch & bench=$$!; \
	$(MAKE) flow-check; flow=$$?; \
	wait $$bench; status=$$?; \
	echo "testbench branch exit $$status, flow branch exit $$flow"; \
	test $$status -eq 0 -a $$flow -eq 0

check-branch: check
	$(MAKE) mutants
	$(MAKE) coverage

# Both levels from synthesis to GDS, the engine's views, full sign-off of each level and
# the project's own scan and measurement scripts. Every step runs, and the target fails at
# the end if any of them failed.
# every stage in order, the engine's ECO included, since the top's stages after placement
# restart from the saved database of the stage before
SIGNOFF_BUILD = engine-final engine-eco engine-views top-synth top-floorplan top-place top-cts top-route top-eco top-final

signoff-build:
	for target in $(SIGNOFF_BUILD); do $(MAKE) $$target || exit 1; done

signoff:
	status=0; \
	$(MAKE) signoff-build || status=1; \
	signoff run signoff/xhd_engine.toml -j $(JOBS) || status=1; \
	signoff run signoff/xhd_top.toml -j $(JOBS) || status=1; \
	$(MAKE) scan-shift scan-xcheck || status=1; \
	$(MAKE) measure || status=1; \
	exit $$status

clean:
	rm -rf build/*
