# The 1.2 GHz speed grade of the released design (levels qpc_slice_1200 and
# qpc_top_1200)

GRADE := build/grade
GRADE_SLICE_SDC := constraints/qpc_slice_1200.func.sdc
GRADE_TOP_SDC := constraints/qpc_top_1200.func.sdc

# Reading of the released layouts at the speed grade's period
# The ECO design (release 1.0) timed with the speed grade's constraints: the
# slice alone, the top alone with the slice's views, and both flat, at SS
# for setup and FF for hold in both modes. Each run lists the failing
# endpoints by class (scripts/classes/), with the worst path of each.
STUDY := $(GRADE)/study
STUDY_SLICE_RUN := build/signoff/qpc_slice_eco
STUDY_TOP_RUN := build/signoff/qpc_top_eco
STUDY_RUNS := $(foreach level,slice top flat,$(foreach mode,func shift,$(level)_$(mode)_SS $(level)_$(mode)_FF))
STUDY_SDC_slice_func := $(GRADE_SLICE_SDC)
STUDY_SDC_slice_shift := constraints/qpc_slice.shift.sdc
STUDY_SDC_top_func := $(GRADE_TOP_SDC)
STUDY_SDC_top_shift := constraints/qpc_top.shift.sdc
STUDY_SDC_flat_func := $(GRADE_TOP_SDC)
STUDY_SDC_flat_shift := constraints/qpc_top.shift.sdc
STUDY_CHECK_SS := max
STUDY_CHECK_FF := min
STUDY_SLICE_VIEW_SS := build/eco/qpc_top/abstract/qpc_slice_ss.lib
STUDY_SLICE_VIEW_FF := build/eco/qpc_top/abstract/qpc_slice_ff.lib
study_word = $(word $(2),$(subst _, ,$(1)))

$(STUDY)/%_classes.txt: scripts/timing_classes.tcl scripts/classes/slice.tcl scripts/classes/top.tcl
	@mkdir -p $(STUDY)
	$(eval level := $(call study_word,$*,1))
	$(eval mode := $(call study_word,$*,2))
	$(eval corner := $(call study_word,$*,3))
	CLASS_LIBS="$(LIBS_$(corner)) $(if $(filter top,$(level)),$(STUDY_SLICE_VIEW_$(corner)))" \
	CLASS_SDC=$(STUDY_SDC_$(level)_$(mode)) CLASS_CHECK=$(STUDY_CHECK_$(corner)) CLASS_STEM=$(STUDY)/$* \
	CLASS_TITLE="release 1.0 ($(level), $(mode) mode, $(corner), $(if $(filter max,$(STUDY_CHECK_$(corner))),setup,hold)) at 833.333 ps" \
	CLASS_RULES=scripts/classes/$(if $(filter slice,$(level)),slice,top).tcl \
	$(if $(filter slice,$(level)),CLASS_LEFS="$(LEFS)" CLASS_DB=build/eco/qpc_slice/final.odb \
		CLASS_SPEF=$(STUDY_SLICE_RUN)/parasitics/$(corner).spef) \
	$(if $(filter top,$(level)),CLASS_LEFS="$(LEFS) build/eco/qpc_top/abstract/qpc_slice.lef" \
		CLASS_DB=build/qpc_top/final.odb CLASS_SPEF=$(STUDY_TOP_RUN)/parasitics/$(corner).spef) \
	$(if $(filter flat,$(level)),CLASS_TOP_NETLIST=$(STUDY_TOP_RUN)/layout/final.v \
		CLASS_TOP_SPEF=$(STUDY_TOP_RUN)/parasitics/$(corner).spef CLASS_SLICE_NETLIST=$(STUDY_SLICE_RUN)/layout/final.v \
		CLASS_SLICE_SPEF=$(STUDY_SLICE_RUN)/parasitics/$(corner).spef CLASS_SLICES="$(FLAT_SLICES)") \
	$(PNR) -log $(STUDY)/$*.log scripts/timing_classes.tcl > /dev/null || { tail -5 $(STUDY)/$*.log; exit 1; }
	@cat $@

.PHONY: grade-study
grade-study:
	$(MAKE) -j4 --no-print-directory PNR_THREADS=4 $(foreach run,$(STUDY_RUNS),$(STUDY)/$(run)_classes.txt)

# Design descriptions of the speed grade: those of the ECO design, with the
# grade's clock and constraints
GRADE_PERIOD_NS := 0.833333
GRADE_SDC_qpc_slice := $(GRADE_SLICE_SDC)
GRADE_SDC_qpc_top := $(GRADE_TOP_SDC)

$(GRADE)/designs/%.json: $(ECO)/designs/%.json flow/grade.mk
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		clk = [c for c in d["clocks"] if c["port"] == "clk"]; assert len(clk) == 1; \
		clk[0]["period_ns"] = clk[0]["target_ns"] = float(sys.argv[2]); d["flow"]["sdc"] = [sys.argv[3]]; \
		json.dump(d, open(sys.argv[4], "w"), indent=2)' $< $(GRADE_PERIOD_NS) $(GRADE_SDC_$*) $@

.PHONY: grade-designs
grade-designs: $(GRADE)/designs/qpc_slice.json $(GRADE)/designs/qpc_top.json

# Layout of the speed grade
# The released flow's rules run again in a make call of their own, with the
# grade's folders, constraints, settings and stage scripts, on the sources of
# the ECO design (the frozen RTL with the late change), synthesized anew.
GRADE_SLICE_DIR := flow/qpc_slice_1200
GRADE_SYNTH_EFFORT ?= high
GRADE_VARS = SLICE=$(GRADE)/qpc_slice TOP=$(GRADE)/qpc_top \
	SLICE_SDC=$(GRADE_SLICE_SDC) SLICE_SHIFT_SDC=constraints/qpc_slice_1200.shift.sdc TOP_SDC=$(GRADE_TOP_SDC) \
	SLICE_JSON=$(GRADE)/designs/qpc_slice.json TOP_JSON=$(GRADE)/designs/qpc_top.json \
	SLICE_SETTINGS=$(GRADE_SLICE_DIR)/settings.tcl \
	SLICE_FLOORPLAN_TCL=$(GRADE_SLICE_DIR)/floorplan.tcl SLICE_PLACE_TCL=$(GRADE_SLICE_DIR)/place.tcl \
	SLICE_CTS_TCL=$(GRADE_SLICE_DIR)/cts.tcl SLICE_ROUTE_TCL=$(GRADE_SLICE_DIR)/route.tcl TOP_STAGES=flow/qpc_top_1200 \
	TOP_ECO_TCL=flow/qpc_top_1200/eco.tcl \
	TOP_FLOW_EXTRA="flow/qpc_top_1200/port_buffers.tcl flow/grade_stages.tcl tools/pnr_grade.tcl \
		flow/qpc_top/floorplan.tcl flow/qpc_top/place.tcl \
		flow/qpc_top/cts.tcl flow/qpc_top/route.tcl" \
	SLICE_FLOW_EXTRA="flow/qpc_slice/settings.tcl flow/qpc_slice/pdn.tcl $(GRADE_SLICE_DIR)/pins.tcl \
		$(GRADE_SLICE_DIR)/floorplan.tcl $(GRADE_SLICE_DIR)/place.tcl $(GRADE_SLICE_DIR)/cts.tcl \
		$(GRADE_SLICE_DIR)/route.tcl flow/grade_stages.tcl tools/pnr_grade.tcl \
		flow/floorplan.tcl flow/place.tcl flow/route.tcl" \
	SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) SCAN_TOP=$(GRADE)/scan_top FOURSTATE_NETLIST_DIR=$(GRADE)/fourstate-netlist \
	EQUIV_FINAL=$(GRADE)/equiv_final FLAT_TOP_RUN=build/signoff/qpc_top_1200 FLAT_SLICE_RUN=build/signoff/qpc_slice_1200

# grade-TARGET makes TARGET of the released rules for the speed grade, such as
# grade-place-slice or grade-gds-top
grade-%: eco-src grade-designs
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The speed grade's slice keeps the released pins: the committed place_pin
# list must be that of the released layout, and the grade's layout must have
# them. The self-test moves one pin in a copy of the list.
GRADE_PINS := $(GRADE_SLICE_DIR)/pins.tcl
.PHONY: grade-pins grade-check-pins grade-check-pins-selftest
grade-pins: $(SLICE)/final.odb
	$(PYTHON) scripts/slice_pins.py $(SLICE)/final.def --write $(GRADE_PINS)

grade-check-pins: $(SLICE)/final.odb
	$(MAKE) --no-print-directory grade-finish-slice
	$(PYTHON) scripts/slice_pins.py $(SLICE)/final.def --check $(GRADE_PINS) --against $(GRADE)/qpc_slice/final.def

grade-check-pins-selftest: $(SLICE)/final.odb
	@mkdir -p $(GRADE)/pins_selftest
	sed '0,/-location {\([0-9.]*\) /s//-location {1\1 /' $(GRADE_PINS) > $(GRADE)/pins_selftest/pins.tcl
	! $(PYTHON) scripts/slice_pins.py $(SLICE)/final.def --check $(GRADE)/pins_selftest/pins.tcl > $(GRADE)/pins_selftest/report.txt
	@grep "FAIL not in" $(GRADE)/pins_selftest/report.txt | head -2

# Supply bumps of the grade's top, against its own sign-off settings
.PHONY: grade-check-bumps
grade-check-bumps:
	$(MAKE) --no-print-directory $(GRADE_VARS) grade-bumps-check

.PHONY: grade-bumps-check
grade-bumps-check: $(TOP)/final.odb
	$(BUMPS) --check signoff/qpc_top_1200.common.toml

# The grade's layouts that CI checks, in one make call: the slice through
# global placement with its checks and through placement, and the top placed
# on the slice's views
.PHONY: grade-ci-layouts
grade-ci-layouts: eco-src grade-designs
	$(MAKE) --no-print-directory $(GRADE_VARS) place-slice-ci place-slice place-top abstract-slice

# Hold buffers of the grade by class of the endpoint that each serves, at the
# clock tree and routing stages (scripts/hold/). HOLD_BUILD names another
# build's grade folder, such as that of a release run.
HOLD_BUILD ?= $(GRADE)
HOLD := $(GRADE)/hold
HOLD_ABSTRACT = $(HOLD_BUILD)/qpc_top/abstract
HOLD_SDC_qpc_slice := $(GRADE_SLICE_SDC)
HOLD_SDC_qpc_top := $(GRADE_TOP_SDC)
HOLD_MARGIN_qpc_slice ?= 10
HOLD_MARGIN_qpc_top ?= 10
HOLD_VIEWS_qpc_slice :=
HOLD_VIEWS_qpc_top = HOLD_LEFS="$(LEFS) $(HOLD_ABSTRACT)/qpc_slice.lef" \
	HOLD_LIBS_SS="$(LIBS_SS) $(HOLD_ABSTRACT)/qpc_slice_ss.lib" HOLD_LIBS_FF="$(LIBS_FF) $(HOLD_ABSTRACT)/qpc_slice_ff.lib"
hold_run = HOLD_LEFS="$(LEFS)" HOLD_LIBS_SS="$(LIBS_SS)" HOLD_LIBS_FF="$(LIBS_FF)" $(HOLD_VIEWS_$(1)) \
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_SDC=$(HOLD_SDC_$(1)) HOLD_DB=$(HOLD_BUILD)/$(1)/$(2).odb \
	HOLD_PARASITICS=$(3) HOLD_LIST_OUT=$(HOLD)/$(1)_$(2).list HOLD_OUT=$(HOLD)/$(1)_$(2).tsv $(4) \
	$(PNR) -log $(HOLD)/$(1)_$(2).log scripts/hold/hold_classes.tcl > /dev/null || { tail -5 $(HOLD)/$(1)_$(2).log; exit 1; }

.PHONY: grade-hold grade-hold-selftest
grade-hold: $(foreach level,qpc_slice qpc_top,$(HOLD)/$(level).txt)

$(HOLD)/%.txt: scripts/hold/hold_classes.tcl scripts/hold/hold_table.py FORCE
	@mkdir -p $(HOLD)
	$(call hold_run,$*,cts,placement,)
	$(call hold_run,$*,routed,global_routing,HOLD_BEFORE_LIST=$(HOLD)/$*_cts.list)
	$(PYTHON) scripts/hold/hold_table.py tree=$(HOLD)/$*_cts.tsv route=$(HOLD)/$*_routed.tsv \
		--margin $(HOLD_MARGIN_$*) --title "$*_1200 ($(HOLD_BUILD))" > $@
	$(PYTHON) scripts/hold/hold_table.py tree=$(HOLD)/$*_cts.tsv route=$(HOLD)/$*_routed.tsv \
		--margin $(HOLD_MARGIN_$*) --rst --title "Hold buffers of $*_1200 by class" > $(HOLD)/$*.rst
	@cat $@

# The table must refuse a list with a cut line and one with no buffers
grade-hold-selftest: $(HOLD)/qpc_slice.txt
	head -c 2000 $(HOLD)/qpc_slice_cts.tsv > $(HOLD)/cut.tsv
	! $(PYTHON) scripts/hold/hold_table.py tree=$(HOLD)/cut.tsv > $(HOLD)/selftest.txt 2>&1
	head -1 $(HOLD)/qpc_slice_cts.tsv > $(HOLD)/empty.tsv
	! $(PYTHON) scripts/hold/hold_table.py tree=$(HOLD)/empty.tsv >> $(HOLD)/selftest.txt 2>&1
	@cat $(HOLD)/selftest.txt

# Hold buffers of the speed grade against the figures that the README states
# for them: the slice's 1,530 and the top's 2,297, which a later layout may
# not exceed. HOLD_BUILD names another build's grade folder, such as that of
# a release run. The self-test adds one buffer over the top's bound to a copy
# of its DEF, and cuts another copy short.
GRADE_HOLD_BOUNDS := qpc_slice=1530 qpc_top=2297
grade_hold_args = $(foreach bound,$(GRADE_HOLD_BOUNDS),$(word 1,$(subst =, ,$(bound)))_1200=$(1)/$(word 1,$(subst =, ,$(bound)))/final.def:$(word 2,$(subst =, ,$(bound))))
.PHONY: grade-check-hold-buffers grade-check-hold-buffers-selftest
grade-check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py $(call grade_hold_args,$(HOLD_BUILD))

GRADE_HOLD_SELFTEST := $(GRADE)/hold_buffers_selftest
grade-check-hold-buffers-selftest:
	@rm -rf $(GRADE_HOLD_SELFTEST) && mkdir -p $(GRADE_HOLD_SELFTEST)
	$(PYTHON) scripts/hold_buffers_damage.py $(HOLD_BUILD)/qpc_top/final.def 2298 $(GRADE_HOLD_SELFTEST)/over.def
	head -c 3000000 $(HOLD_BUILD)/qpc_top/final.def > $(GRADE_HOLD_SELFTEST)/cut.def
	! $(PYTHON) scripts/check_hold_buffers.py qpc_top_1200=$(GRADE_HOLD_SELFTEST)/over.def:2297 \
		qpc_top_1200=$(GRADE_HOLD_SELFTEST)/cut.def:2297 > $(GRADE_HOLD_SELFTEST)/report.txt
	@cat $(GRADE_HOLD_SELFTEST)/report.txt
	@grep -q "FAIL qpc_top_1200: 2298 hold buffers, 1 over the bound of 2297" $(GRADE_HOLD_SELFTEST)/report.txt
	@grep -q "cut.def: no whole COMPONENTS section" $(GRADE_HOLD_SELFTEST)/report.txt

# Power of the grade's sign-off runs by group, and leakage by threshold
# voltage (scripts/power_groups.py). POWER_RUNS names another build's
# sign-off folder, such as that of a release run.
POWER_RUNS ?= build/signoff
POWER := $(GRADE)/power
.PHONY: grade-power grade-power-selftest
grade-power:
	@mkdir -p $(POWER)
	$(PYTHON) scripts/power_groups.py $(POWER_RUNS)/qpc_slice_1200 --config signoff/qpc_slice_1200.toml > $(POWER)/qpc_slice.txt
	$(PYTHON) scripts/power_groups.py $(POWER_RUNS)/qpc_top_1200 --config signoff/qpc_top_1200.toml > $(POWER)/qpc_top.txt
	$(PYTHON) scripts/power_groups.py $(POWER_RUNS)/qpc_slice_1200 --config signoff/qpc_slice_1200.toml --rst > $(POWER)/qpc_slice.rst
	$(PYTHON) scripts/power_groups.py $(POWER_RUNS)/qpc_top_1200 --config signoff/qpc_top_1200.toml --rst > $(POWER)/qpc_top.rst
	@cat $(POWER)/qpc_slice.txt $(POWER)/qpc_top.txt

# The breakdown must refuse a run whose instance list lost a memory's line
grade-power-selftest:
	@rm -rf $(POWER)/selftest && mkdir -p $(POWER)/selftest/power
	for item in report.json layout; do ln -s $(abspath $(POWER_RUNS))/qpc_slice_1200/$$item $(POWER)/selftest/$$item; done
	for item in $(abspath $(POWER_RUNS))/qpc_slice_1200/power/*; do ln -s $$item $(POWER)/selftest/power/; done
	rm $(POWER)/selftest/power/instances.tsv
	awk '!(/fakeram_256x128/ && !done) { print; next } { done = 1 }' $(POWER_RUNS)/qpc_slice_1200/power/instances.tsv \
		> $(POWER)/selftest/power/instances.tsv
	! $(PYTHON) scripts/power_groups.py $(POWER)/selftest --config signoff/qpc_slice_1200.toml > $(POWER)/selftest/report.txt 2>&1
	@tail -2 $(POWER)/selftest/report.txt
