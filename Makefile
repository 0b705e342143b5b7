# autunite-qpc: RTL, testbench, protocol models and layout flow
# `make ci` is the test command that CI runs.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/top.mk
-include murphi/model.mk
-include flow/scan_top.mk
-include tests/fourstate/fourstate.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/equiv_final.mk
-include flow/handoff.mk
-include formal/formal.mk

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

# Sign-off groups that need only the sources, at each level of both designs:
# design, bench, mutants and coverage. The ECO design's read the patched copy
# of the sources. The four run side by side on 8 cores each. With 3 or 4, a
# run's Verilator builds wait behind its mutant proofs, and the run takes
# minutes longer.
# The ECO top adds nothing to them here: its mutants and coverage are drawn
# over the top's own modules, which the late change leaves as they are (its
# package gains one constant that they don't use), and its bench differs from
# the ECO slice's, which CI runs, only in where the probes sit: on the top's
# ports, which the late change leaves as they are too.
# So CI runs its design group alone, and make signoff runs every group at
# every level. The four groups cost 4,650 CPU-seconds at the ECO top, and
# CI's whole run about 17,900.
BENCH_GROUPS ?= lock,design,bench,mutants,coverage
BENCH_GROUPS_qpc_top_eco ?= lock,design
BENCH_CONFIGS := $(LEVELS) qpc_slice_eco qpc_top_eco
BENCH_JOBS ?= 8

build/signoff-%.bench.log: FORCE
	@mkdir -p build
	@$(SIGNOFF) run signoff/$*.toml -j $(BENCH_JOBS) --only $(or $(BENCH_GROUPS_$*),$(BENCH_GROUPS)) \
	  --out build/signoff/$*.bench > $@ 2>&1; \
	  rc=$$?; tail -n 12 $@; exit $$rc

.PHONY: bench
bench: eco-src
	$(MAKE) -j4 --no-print-directory $(foreach config,$(BENCH_CONFIGS),build/signoff-$(config).bench.log)

# The resets case's watchdog at 941 and 833 ps: the healthy run passes and a
# bench whose ring clock stops is ended within twice its length. The self-test
# gives it the case with its former fixed watchdog, which must fail at 833 ps.
RESETS_CASE_FIXED := f915e60
.PHONY: resets-watchdog resets-watchdog-selftest
resets-watchdog: eco-src
	scripts/resets_watchdog.sh build/eco/designs/qpc_top.json build/resets_watchdog

resets-watchdog-selftest: eco-src
	@rm -rf build/resets_watchdog_selftest && mkdir -p build/resets_watchdog_selftest/cases
	git show $(RESETS_CASE_FIXED):tests/cases/resets.svh > build/resets_watchdog_selftest/cases/resets.svh
	@if scripts/resets_watchdog.sh build/eco/designs/qpc_top.json build/resets_watchdog_selftest/run \
	  build/resets_watchdog_selftest/cases; then \
	  echo "resets-watchdog-selftest: FAIL, the fixed watchdog was not caught"; exit 1; \
	else echo "resets-watchdog-selftest: pass, the fixed watchdog was caught"; fi

# Constraints and taps of each level before routing, on its placed layout.
# The ECO slice, which CI does not lay out, is read as its netlist, and the
# ECO top is the frozen top's layout with the ECO slice's views.
EARLY_LEVELS := qpc_slice qpc_slice_eco qpc_slice_1200 qpc_top qpc_top_eco qpc_top_1200
EARLY_JOBS ?= 2
EARLY_INPUT_qpc_slice := $(SLICE)/placed.def
EARLY_INPUT_qpc_slice_eco := $(ECO_SLICE)/synth.v
EARLY_INPUT_qpc_slice_1200 := $(GRADE)/qpc_slice/placed.def
EARLY_INPUT_qpc_top := $(TOP)/placed.def
EARLY_INPUT_qpc_top_eco := $(TOP)/placed.def
EARLY_INPUT_qpc_top_1200 := $(GRADE)/qpc_top/placed.def

.PHONY: early $(addprefix early-,$(EARLY_LEVELS))
early: $(addprefix early-,$(EARLY_LEVELS))

$(addprefix early-,$(EARLY_LEVELS)): early-%:
	@mkdir -p build
	@$(SIGNOFF) run signoff/$*.toml -j $(EARLY_JOBS) --early $(EARLY_INPUT_$*) > build/signoff-$*.early.log 2>&1; \
	  rc=$$?; tail -3 build/signoff-$*.early.log; exit $$rc

early-qpc_slice: place-slice
early-qpc_slice_eco: $(ECO_SLICE)/synth.v
early-qpc_slice_1200 early-qpc_top_1200: grade-ci-layouts
early-qpc_top: place-top abstract-slice
early-qpc_top_eco: place-top eco-views

# What CI runs on every landing. The four sign-off runs above take longest,
# so the layouts and their checks run beside them, three steps at a time and
# at a lower priority, since they end long before the runs do. The layout and
# equivalence steps take 4 threads, and the layouts come out the same as at
# the flow's 8.
CI_BENCH := $(foreach config,$(BENCH_CONFIGS),build/signoff-$(config).bench.log)
CI_STEPS := unit eco-unit place-slice-ci place-slice-ci-selftest equiv-slice check-floorplan-slice \
	check-floorplan-top check-floorplan-selftest metal-space-selftest early
CI_JOBS ?= 3
CI_PNR_THREADS ?= 4

.PHONY: ci
ci: eco-src
	@$(MAKE) -j4 --output-sync=target --no-print-directory $(CI_BENCH) & bench=$$!; \
	nice -n 15 $(MAKE) -j$(CI_JOBS) --output-sync=target --no-print-directory PNR_THREADS=$(CI_PNR_THREADS) $(CI_STEPS); \
	steps=$$?; wait $$bench; bench=$$?; \
	echo "ci: sign-off runs exit $$bench, other steps exit $$steps"; test $$bench -eq 0 -a $$steps -eq 0

# Sign-off of every level of the three designs, the frozen one, the ECO and
# the 1.2 GHz speed grade, from the sources to GDS: the layouts, the checks of
# our own that need no sign-off run, the sign-off command in full at each
# level, and then the checks that read its parasitics. Every step runs even when an earlier one
# failed, its log goes to build/signoff/logs, and build/signoff/summary.txt
# gets a line for each after the commit it started from. The target fails
# when any step fails.
SIGNOFF_JOBS ?= 5
SIGNOFF_OWN := check-bumps check-bumps-selftest check-floorplan-slice check-floorplan-top check-floorplan-selftest \
	check-targets check-targets-selftest check-eco-abstract scan-shift-slice scan-shift-slice-selftest \
	scan-shift-top scan-shift-top-selftest scan-shift-slice-eco scan-shift-top-eco \
	fourstate fourstate-selftest fourstate-netlist fourstate-netlist-selftest fourstate-netlist-eco \
	eco-unit eco-fourstate equiv-final-slice equiv-final-top equiv-final-selftest equiv-final-slice-eco \
	grade-check-pins grade-check-pins-selftest grade-check-bumps grade-check-targets grade-check-floorplan-slice \
	grade-check-floorplan-top grade-scan-shift-slice grade-scan-shift-top grade-fourstate-netlist \
	grade-equiv-final-slice grade-equiv-final-top grade-check-hold-buffers grade-check-hold-buffers-selftest \
	metal-space-selftest
SIGNOFF_AFTER := flat-timing flat-timing-eco grade-flat-timing handoff-check-frozen handoff-check-eco \
	handoff-check-grade handoff-check-selftest
SIGNOFF_LAYOUTS := gds-slice abstract-slice gds-top picture-final-slice picture-final-top eco \
	grade-gds-slice grade-abstract-slice grade-gds-top grade-picture-final-slice grade-picture-final-top
SIGNOFF_NAMES := qpc_slice qpc_slice_eco qpc_slice_1200 qpc_top qpc_top_eco qpc_top_1200

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_NAMES)) signoff-slices signoff-tops
# Each run applies the release bars, under which nothing may stay open and
# every main figure must lie near its row in runs/signoff.csv. The rows are
# written by runs of their own, with SIGNOFF_MODE=--record, and committed.
SIGNOFF_MODE ?= --release
$(addprefix signoff-,$(SIGNOFF_NAMES)):
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) --out build/signoff/$(@:signoff-%=%)

# The frozen, the ECO and the speed grade's level run side by side. A run
# that records its figures writes them when it ends, so each starts a minute
# after the one before to keep the writes to runs/signoff.csv apart.
define signoff_levels
@$(MAKE) --no-print-directory signoff-$(1) > build/signoff/logs/signoff-$(1).log 2>&1 & frozen=$$!; \
sleep 60; \
$(MAKE) --no-print-directory signoff-$(1)_eco > build/signoff/logs/signoff-$(1)_eco.log 2>&1 & eco=$$!; \
sleep 60; \
$(MAKE) --no-print-directory signoff-$(1)_1200 > build/signoff/logs/signoff-$(1)_1200.log 2>&1; grade=$$?; \
wait $$frozen; frozen=$$?; wait $$eco; eco=$$?; \
grep -h "^SIGNOFF" build/signoff/logs/signoff-$(1).log build/signoff/logs/signoff-$(1)_eco.log \
	build/signoff/logs/signoff-$(1)_1200.log; \
test $$frozen -eq 0 -a $$eco -eq 0 -a $$grade -eq 0
endef

signoff-slices:
	$(call signoff_levels,qpc_slice)

signoff-tops:
	$(call signoff_levels,qpc_top)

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
	for target in $(SIGNOFF_OWN) signoff-slices signoff-tops $(SIGNOFF_AFTER); do step $$target; done; \
	grep -h "^SIGNOFF" build/signoff/logs/signoff-qpc_*.log | sort -u | tee -a build/signoff/summary.txt; \
	for name in qpc_slice qpc_slice-eco qpc_slice_1200 qpc_top qpc_top-eco qpc_top_1200; do \
	  grep -q "^$$name," runs/signoff.csv || { echo "runs/signoff.csv has no figures of $$name" | tee -a build/signoff/summary.txt; fail=1; }; \
	done; \
	test $$fail -eq 0

# The hand-off sets of the three designs, checked against their committed manifests
.PHONY: handoff-check-frozen handoff-check-eco handoff-check-grade
handoff-check-frozen handoff-check-eco handoff-check-grade: handoff-check-%:
	$(MAKE) --no-print-directory handoff-check HANDOFF=$*

.PHONY: layouts
layouts: $(SIGNOFF_LAYOUTS)
