SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

export TMPDIR := /tmp

.PHONY: all test check check-branch flow-check model-test cases cases-check bench bench-engine bench-top \
	mutants mutants-engine mutants-top coverage coverage-engine coverage-top early early-engine early-top ci-flow signoff signoff-build clean \
	stage-test bench-engine-ports bench-engine-ports-selftest formal-mutants formal-selftest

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

# the top's runs with each engine held to the rules of its own ports, which the top's
# testbench cannot see
bench-engine-ports:
	bash tests/bench/engine_ports.sh

bench-engine-ports-selftest:
	bash tests/bench/engine_ports.sh --patch tests/formal/mutants/top-10.patch \
		--out build/engine_ports_selftest +test=workload | tee build/engine_ports_selftest.log; \
	grep -q "u_port_check.*in_count 12" build/engine_ports_selftest.log

# equivalence of the surviving mutants, and the same harness on mutants that the benches catch
formal-mutants:
	$(PYTHON) tests/formal/prove.py --set survivors

formal-selftest:
	$(PYTHON) tests/formal/prove.py --set selftest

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
include views/views.mk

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
	bash tests/flow/engine_slew_make_test.sh
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash tests/flow/eco_swap_test.tcl
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash tests/flow/eco_slew_test.tcl
	bash tests/flow/clock_shares_test.sh

check: model-test cases-check stage-test bench bench-engine-ports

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

# every stage in order, the engine's ECO and slew stages included, since the top's stages
# after placement restart from the saved database of the stage before
SIGNOFF_BUILD = engine-final engine-eco engine-slew engine-views top-synth top-floorplan top-place top-cts top-route top-eco top-final

signoff-build:
	for target in $(SIGNOFF_BUILD); do $(MAKE) $$target || exit 1; done

# Both levels from synthesis to GDS, full sign-off of each level, the views of both, scan
# and the project's measurements, the clock report among them. Branches run side by side
# where their inputs allow, and the order-only prerequisites keep the threads within 15
# (the schedule is in the README). A failed build step stops the steps that need its
# database and the others go on. Every step leaves its log and exit status in build/steps,
# and the target fails at the end if any step failed or did not run.
SIGNOFF_ENGINE_CORES ?= 8
SIGNOFF_TOP_CORES ?= 12
STEPS = $(CURDIR)/build/steps

# The flow's own Makefile is not safe under a parallel make, so each step's make is serial.
STEP_MAKE = $(MAKE) --no-print-directory -j1

# A build step passes its exit status on; a check step only records it, so that the steps
# after it still run on what it was given.
define step
	@mkdir -p $(STEPS)
	@echo "$$(date +%T) $@ started"
	@($(1)) > $(STEPS)/$@.log 2>&1; status=$$?; echo $$status > $(STEPS)/$@.status; \
	echo "$$(date +%T) $@ exit $$status"; $(if $(2),true,exit $$status)
endef

SIGNOFF_STEPS = signoff-engine-flow signoff-engine-views signoff-engine-run signoff-engine-handoff \
	signoff-engine-xcheck signoff-engine-shift signoff-top-placed signoff-top-routed signoff-top-run \
	signoff-top-handoff signoff-top-xcheck signoff-top-shift signoff-measure \
	signoff-engine-clock signoff-top-clock

.PHONY: signoff-steps $(SIGNOFF_STEPS)

signoff-engine-flow:
	$(call step,$(STEP_MAKE) engine-final && $(STEP_MAKE) engine-eco && $(STEP_MAKE) engine-slew)

signoff-engine-views: signoff-engine-flow
	$(call step,$(STEP_MAKE) engine-views)

signoff-engine-run: signoff-engine-views
	$(call step,signoff run signoff/xhd_engine.toml -j $(SIGNOFF_ENGINE_CORES),check)

signoff-engine-clock: signoff-engine-views
	$(call step,$(STEP_MAKE) engine-clock-shares,check)

signoff-engine-handoff: signoff-engine-views
	$(call step,$(STEP_MAKE) views-engine,check)

signoff-engine-xcheck: signoff-engine-flow | signoff-engine-handoff
	$(call step,$(STEP_MAKE) scan-xcheck-engine,check)

signoff-engine-shift: signoff-engine-flow | signoff-engine-run
	$(call step,$(STEP_MAKE) scan-shift-engine,check)

signoff-top-placed: signoff-engine-views
	$(call step,$(STEP_MAKE) top-synth && $(STEP_MAKE) top-floorplan && $(STEP_MAKE) top-place && $(STEP_MAKE) top-cts)

signoff-top-clock: signoff-top-placed
	$(call step,$(STEP_MAKE) top-clock-shares,check)

# Routing takes 14 threads, so it waits for the engine's branches.
signoff-top-routed: signoff-top-placed | signoff-engine-run signoff-engine-handoff signoff-engine-xcheck signoff-engine-shift
	$(call step,$(STEP_MAKE) top-route && $(STEP_MAKE) top-eco && $(STEP_MAKE) top-final)

# The top's check of levels reads the engine's sign-off report.
signoff-top-run: signoff-top-routed | signoff-engine-run
	$(call step,signoff run signoff/xhd_top.toml -j $(SIGNOFF_TOP_CORES),check)

signoff-top-handoff: signoff-top-routed signoff-engine-handoff
	$(call step,$(STEP_MAKE) views-top,check)

signoff-top-xcheck: signoff-top-routed | signoff-top-handoff
	$(call step,$(STEP_MAKE) scan-xcheck-top,check)

signoff-top-shift: signoff-top-routed | signoff-top-run
	$(call step,$(STEP_MAKE) scan-shift-top,check)

# The measurements read both sign-off runs' layouts and parasitics.
signoff-measure: signoff-engine-run signoff-top-run | signoff-top-handoff signoff-top-xcheck
	$(call step,$(STEP_MAKE) measure,check)

signoff-steps: $(SIGNOFF_STEPS)

signoff:
	@rm -rf $(STEPS)
	-$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_STEPS)) signoff-steps
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ ! -f $(STEPS)/$$step.status ]; then echo "$$step did not run"; failed=1; \
	  elif [ "$$(cat $(STEPS)/$$step.status)" != 0 ]; then echo "$$step failed, see $(STEPS)/$$step.log"; failed=1; fi; \
	done; \
	echo "views in build/views, clock report in build/measure/clock_report.txt"; \
	exit $$failed

clean:
	rm -rf build/*
