# autunite-qpc: RTL, testbench, protocol models and layout flow
# `make ci` is the test command that CI runs.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/top.mk
-include murphi/model.mk
-include flow/scan_top.mk
-include tests/fourstate/fourstate.mk

SIGNOFF ?= signoff
LEVELS := qpc_slice qpc_top

# Unit benches: tests/unit/GROUP/tb_NAME.f has top module tb_NAME
UNIT_LISTS := $(sort $(wildcard tests/unit/*/tb_*.f))
UNIT_SEEDS ?= 1 2

.PHONY: unit
unit:
	@mkdir -p build/unit
	@pass=0; fail=0; for list in $(UNIT_LISTS); do \
	  top=$$(basename $$list .f); \
	  for seed in $(UNIT_SEEDS); do \
	    if $(call SIMULATE_UNIT,$$list,$$top,$$seed) > build/unit/$$top.$$seed.log 2>&1; then \
	      echo "unit $$top seed $$seed: pass"; pass=$$((pass + 1)); \
	    else \
	      echo "unit $$top seed $$seed: FAIL"; tail -5 build/unit/$$top.$$seed.log; fail=$$((fail + 1)); \
	    fi; \
	  done; \
	done; \
	echo "unit: $$pass passed, $$fail failed"; test $$fail -eq 0

# Sign-off groups that need only the sources, at each level: design, bench,
# mutants and coverage. The levels run side by side.
BENCH_GROUPS ?= lock,design,bench,mutants,coverage

build/signoff-%.bench.log: FORCE
	@mkdir -p build
	@$(SIGNOFF) run signoff/$*.toml --only $(BENCH_GROUPS) --out build/signoff/$*.bench > $@ 2>&1; \
	  rc=$$?; tail -n 12 $@; exit $$rc

.PHONY: bench
bench:
	$(MAKE) -j2 --no-print-directory $(foreach level,$(LEVELS),build/signoff-$(level).bench.log)

# Constraints and taps of each level before routing, on its placed layout
.PHONY: early
early: place-slice place-top abstract-slice
	@mkdir -p build
	@fail=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/placed.def \
	    > build/signoff-$$level.early.log 2>&1; rc=$$?; tail -3 build/signoff-$$level.early.log; \
	  test $$rc -eq 0 || fail=1; \
	done; test $$fail -eq 0

# What CI runs on every landing
.PHONY: ci
ci: unit bench place-slice-ci place-slice-ci-selftest equiv-slice \
	check-floorplan-slice check-floorplan-top check-floorplan-selftest early

# Sign-off of every level, from the sources to GDS: the layouts, the sign-off
# command in full at each level, then the checks of our own. Every step runs
# even when an earlier one failed, its log goes to build/signoff/logs, and
# build/signoff/summary.txt gets a line for each after the commit it started
# from. The target fails when any step fails. The sign-off runs record their
# figures in runs/signoff.csv, which is then to be committed.
SIGNOFF_JOBS ?= 8
SIGNOFF_OWN := check-bumps check-bumps-selftest check-floorplan-slice check-floorplan-top check-floorplan-selftest \
	check-targets check-targets-selftest flat-timing scan-shift-slice scan-shift-slice-selftest \
	scan-shift-top scan-shift-top-selftest fourstate fourstate-selftest
SIGNOFF_LAYOUTS := gds-slice abstract-slice gds-top picture-final-slice picture-final-top

.PHONY: signoff signoff-qpc_slice signoff-qpc_top
signoff-qpc_slice signoff-qpc_top:
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(@:signoff-%=%)

signoff:
	@mkdir -p build/signoff/logs
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')" \
	  > build/signoff/summary.txt
	@fail=0; \
	step() { \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 > build/signoff/logs/$$1.log 2>&1; then result=pass; else result=FAIL; fail=1; fi; \
	  line="$$1: $$result in $$(( $$(date +%s) - start )) s"; \
	  echo "$$line" | tee -a build/signoff/summary.txt; \
	}; \
	step layouts; \
	if [ $$fail -ne 0 ]; then echo "layouts failed: build/signoff/logs/layouts.log"; exit 1; fi; \
	for target in $(SIGNOFF_OWN) signoff-qpc_slice signoff-qpc_top; do step $$target; done; \
	grep -h "SIGNOFF" build/signoff/logs/signoff-qpc_*.log | tee -a build/signoff/summary.txt; \
	test $$fail -eq 0

.PHONY: layouts
layouts: $(SIGNOFF_LAYOUTS)
