SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

export TMPDIR := /tmp

.PHONY: all test check model-test cases cases-check bench bench-engine bench-top \
	mutants mutants-engine mutants-top early early-engine early-top ci-flow signoff clean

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

-include flow/xhd_engine.mk
-include flow/xhd_top.mk

check: model-test cases-check bench

test: check mutants ci-flow early

clean:
	rm -rf build/*
