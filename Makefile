# autunite-qpc: RTL, testbench, protocol models and layout flow
# `make ci` is the test command that CI runs.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/top.mk
-include murphi/model.mk

SIGNOFF ?= signoff
LEVELS := qpc_slice qpc_top

# Unit benches: tests/unit/GROUP/tb_NAME.f has top module tb_NAME
UNIT_LISTS := $(sort $(wildcard tests/unit/*/tb_*.f))
UNIT_SEEDS ?= 1 2

.PHONY: unit
unit:
	@mkdir -p build/unit
	@fail=0; for list in $(UNIT_LISTS); do \
	  top=$$(basename $$list .f); \
	  for seed in $(UNIT_SEEDS); do \
	    if $(call SIMULATE_UNIT,$$list,$$top,$$seed) > build/unit/$$top.$$seed.log 2>&1; then \
	      echo "unit $$top seed $$seed: pass"; \
	    else \
	      echo "unit $$top seed $$seed: FAIL"; tail -5 build/unit/$$top.$$seed.log; fail=$$((fail + 1)); \
	    fi; \
	  done; \
	done; \
	echo "unit benches: $$fail failed"; test $$fail -eq 0

# Sign-off groups that need only the sources, at each level
.PHONY: bench
bench:
	@mkdir -p build
	@fail=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench \
	    > build/signoff-$$level.bench.log 2>&1; rc=$$?; tail -4 build/signoff-$$level.bench.log; \
	  test $$rc -eq 0 || fail=1; \
	done; test $$fail -eq 0

# Constraints and taps of each level before routing, on its placed layout
.PHONY: early
early: place-slice place-top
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
