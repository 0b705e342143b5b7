# Make rules of the slice's flow: synthesis, floorplan, placement, clock tree,
# routing, GDS and sign-off views

include tools/tools.mk

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
PYTHON ?= python3
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x64 fakeram_256x128
lib_vt = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
# LVT first, since the first library sets the units. RVT gives only the
# instantiated clock gate and the port driver of the constraints, and the
# memories, whose Liberty is in ns and pF, come last.
libs = $(call lib_vt,LVT,$(1)) $(call lib_vt,SLVT,$(1)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIBS_SS := $(call libs,SS)
LIBS_FF := $(call libs,FF)
LIBS_TT := $(call libs,TT)
CORNER_LIBS_ss = $(LIBS_SS)
CORNER_LIBS_tt = $(LIBS_TT)
CORNER_LIBS_ff = $(LIBS_FF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
LEFS := $(TECH_LEF) \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Cells kept out of synthesis and repair: the kit's weakest sizes, scan
# flops (swapped in after the floorplan), DFFHQx4 (no scan twin), clock
# gates other than those instantiated, RVT, SLVT registers and latches, and
# FAx1. Built into the syndrome trees, FAx1 took up to 190 ps a stage and
# left the decode cycle 28 ps short after placement; without it that cycle
# meets with 18 ps to spare, for 1% more area.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG* DHL* DLL* *_ASAP7_75t_R \
	DFF*_ASAP7_75t_SL FAx1*

# Sources: the file list of designs/qpc_slice.json, else rtl/ with the package first
SLICE_JSON := designs/qpc_slice.json
SLICE_RTL := $(if $(wildcard $(SLICE_JSON)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON)),rtl/common/qpc_pkg.sv $(filter-out rtl/common/qpc_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/slice/*.sv))
SLICE := build/qpc_slice
SLICE_SDC := constraints/qpc_slice.func.sdc
SLICE_SHIFT_SDC := constraints/qpc_slice.shift.sdc

# Settings and stage scripts. The speed grade's make call names its own, and
# any further scripts that its stages read in SLICE_FLOW_EXTRA.
SLICE_SETTINGS := flow/qpc_slice/settings.tcl
SLICE_FLOORPLAN_TCL := flow/floorplan.tcl
SLICE_PLACE_TCL := flow/place.tcl
SLICE_CTS_TCL := flow/cts.tcl
SLICE_ROUTE_TCL := flow/route.tcl

# Content stamps
# Each stage waits on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage is redone for new content
# and never for a new date alone.
FORCE:
.PHONY: FORCE
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

# Synthesis
SYNTH_ENV = SYNTH_TOP=qpc_slice SYNTH_OUT=$(SLICE)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(if $(SYNTH_EFFORT),SYNTH_EFFORT=$(SYNTH_EFFORT))

$(SLICE)/stamps/synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) $(wildcard $(SLICE_JSON)) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_ENV))

$(SLICE)/synth.v: $(SLICE)/stamps/synth.sha
	@mkdir -p $(SLICE)/synth
	$(SYNTH_ENV) $(SYNTHESIZE) > $(SLICE)/synth/synth.log 2>&1 || { tail -20 $(SLICE)/synth/synth.log; exit 1; }
	cp $(SLICE)/synth/synth.v $@

.PHONY: synth-slice
synth-slice: $(SLICE)/synth.v

# Layout stages share these settings
SLICE_FLOW_ENV = FLOW_DESIGN=qpc_slice FLOW_OUT=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SETTINGS=$(SLICE_SETTINGS) FLOW_SDC=$(SLICE_SDC) \
	FLOW_LEFS="$(LEFS)" FLOW_LIBS="$(LIBS_SS)"
FLOW_SCRIPTS := $(SLICE_SETTINGS) $(dir $(SLICE_SETTINGS))pdn.tcl $(SLICE_FLOW_EXTRA)

# Floorplan
$(SLICE)/stamps/floorplan.sha: $(SLICE)/synth.v FORCE
	$(call stamp,$(SLICE)/synth.v $(SLICE_SDC) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl,$(SLICE_FLOW_ENV))

$(SLICE)/floorplan.odb: $(SLICE)/stamps/floorplan.sha
	$(SLICE_FLOW_ENV) FLOW_NETLIST=$(SLICE)/synth.v FLOW_DONT_USE="$(DONT_USE)" $(PNR) -log $(SLICE)/floorplan.log $(SLICE_FLOORPLAN_TCL) > /dev/null \
		|| { tail -20 $(SLICE)/floorplan.log; exit 1; }

.PHONY: floorplan-slice
floorplan-slice: $(SLICE)/floorplan.odb

# Placement
$(SLICE)/stamps/place.sha: $(SLICE)/floorplan.odb FORCE
	$(call stamp,$(SLICE)/floorplan.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(FLOW_SCRIPTS) flow/place.tcl \
		flow/scan_stitch.tcl flow/report_shift.tcl,$(SLICE_FLOW_ENV) $(DONT_USE))

$(SLICE)/placed.odb: $(SLICE)/stamps/place.sha
	$(SLICE_FLOW_ENV) FLOW_DONT_USE="$(DONT_USE)" $(PNR) -log $(SLICE)/place.log $(SLICE_PLACE_TCL) > /dev/null \
		|| { tail -20 $(SLICE)/place.log; exit 1; }
	$(SLICE_FLOW_ENV) FLOW_SHIFT_SDC=$(SLICE_SHIFT_SDC) $(PNR) -log $(SLICE)/place_shift.log \
		flow/report_shift.tcl > /dev/null || { tail -20 $(SLICE)/place_shift.log; exit 1; }

.PHONY: place-slice
place-slice: $(SLICE)/placed.odb

# Clock tree, with repair at both corners
$(SLICE)/stamps/cts.sha: $(SLICE)/placed.odb FORCE
	$(call stamp,$(SLICE)/placed.odb $(SLICE_SDC) $(FLOW_SCRIPTS) $(PNR_HOOKS) flow/cts.tcl flow/scan_reorder.tcl,$(SLICE_FLOW_ENV) $(LIBS_FF) $(DONT_USE))

$(SLICE)/cts.odb: $(SLICE)/stamps/cts.sha
	$(SLICE_FLOW_ENV) FLOW_LIBS_FAST="$(LIBS_FF)" FLOW_DONT_USE="$(DONT_USE)" FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -log $(SLICE)/cts.log $(SLICE_CTS_TCL) > /dev/null \
		|| { tail -20 $(SLICE)/cts.log; exit 1; }

.PHONY: cts-slice
cts-slice: $(SLICE)/cts.odb

# Routing, with repair at both corners on the global routes
$(SLICE)/stamps/route.sha: $(SLICE)/cts.odb FORCE
	$(call stamp,$(SLICE)/cts.odb $(SLICE_SDC) $(FLOW_SCRIPTS) $(PNR_HOOKS) flow/route.tcl,$(SLICE_FLOW_ENV) $(LIBS_FF) $(DONT_USE))

$(SLICE)/routed.odb: $(SLICE)/stamps/route.sha
	$(SLICE_FLOW_ENV) FLOW_LIBS_FAST="$(LIBS_FF)" FLOW_DONT_USE="$(DONT_USE)" FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -log $(SLICE)/route.log $(SLICE_ROUTE_TCL) > /dev/null \
		|| { tail -20 $(SLICE)/route.log; exit 1; }

.PHONY: route-slice
route-slice: $(SLICE)/routed.odb

# Fill, final database, DEF, netlist and parasitics
$(SLICE)/stamps/finish.sha: $(SLICE)/routed.odb FORCE
	$(call stamp,$(SLICE)/routed.odb $(SLICE_SDC) $(FLOW_SCRIPTS) $(PNR_HOOKS) flow/finish.tcl,$(SLICE_FLOW_ENV))

$(SLICE)/final.odb: $(SLICE)/stamps/finish.sha
	$(SLICE_FLOW_ENV) FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -log $(SLICE)/finish.log flow/finish.tcl > /dev/null \
		|| { tail -20 $(SLICE)/finish.log; exit 1; }

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb

.PHONY: finish-slice
finish-slice: $(SLICE)/final.odb

# GDS: the final DEF with the cells' layouts, the memories left empty
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE)/final.gds: $(SLICE)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(SLICE)/final.def --top qpc_slice --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(SLICE)/gds.log 2>&1 \
		|| { tail -20 $(SLICE)/gds.log; exit 1; }

.PHONY: gds-slice
gds-slice: $(SLICE)/final.gds

# Scan shift test of the final netlist
# The cells' models come from their TT Liberty; the clock gate, which that
# leaves out, and the memories take the bench's models. Every scan flop of
# the netlist must lie on one of the chains that the layout recorded.
SCAN_SIM := $(SLICE)/scan_shift
SCAN_SIM_FILES = rtl/common/qpc_pkg.sv $(SCAN_SIM)/cells.v tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
verilate_scan = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
	-j $(PNR_THREADS) -Mdir $(1)/obj -o scan_shift $(SCAN_SIM_FILES) $(2) scripts/scan_shift_tb.sv \
	> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
scan_lengths = $$(awk '{printf "+length%s=%s ", $$1, $$3}' $(SLICE)/reports/scan_chains.txt)

$(SCAN_SIM)/cells.v:
	@mkdir -p $(SCAN_SIM)
	yosys -q -p "$(foreach lib,$(call lib_vt,LVT,TT) $(call lib_vt,SLVT,TT),read_liberty -ignore_miss_func $(lib);) \
		write_verilog -noattr $@"

$(SCAN_SIM)/pass: $(SLICE)/final.v $(SCAN_SIM)/cells.v scripts/scan_shift_tb.sv
	@rm -f $@
	$(call verilate_scan,$(SCAN_SIM),$(SLICE)/final.v)
	@flops=$$(grep -c -E '^\s*SDFH' $(SLICE)/final.v); chained=$$(awk '{sum += $$3} END {print sum}' $(SLICE)/reports/scan_chains.txt); \
	  test "$$flops" -eq "$$chained" || { echo "$$flops scan flops in the netlist, $$chained on the recorded chains"; exit 1; }
	$(SCAN_SIM)/obj/scan_shift $(scan_lengths) > $(SCAN_SIM)/run.log 2>&1 || { tail -20 $(SCAN_SIM)/run.log; exit 1; }
	@grep "^chain\|passed" $(SCAN_SIM)/run.log
	@touch $@

.PHONY: scan-shift-slice scan-shift-slice-selftest
scan-shift-slice: $(SCAN_SIM)/pass

# The test must fail on a chain cut in the middle
scan-shift-slice-selftest: $(SLICE)/final.v $(SCAN_SIM)/cells.v scripts/scan_shift_tb.sv
	@mkdir -p $(SCAN_SIM)/broken
	$(PYTHON) scripts/break_scan_chain.py $(SLICE)/final.v $(SCAN_SIM)/broken/netlist.v
	$(call verilate_scan,$(SCAN_SIM)/broken,$(SCAN_SIM)/broken/netlist.v)
	! $(SCAN_SIM)/broken/obj/scan_shift $(scan_lengths) > $(SCAN_SIM)/broken/run.log 2>&1
	@grep "^chain\|passed" $(SCAN_SIM)/broken/run.log
	@grep -q "^3 passed, 1 failed" $(SCAN_SIM)/broken/run.log || { echo "the cut chain was not reported"; exit 1; }

# Timing of a stage at each corner, a session a corner
CORNERS := ss tt ff
$(SLICE)/reports/%_summary.txt: flow/report_timing.tcl
	@mkdir -p $(SLICE)/reports
	$(SLICE_FLOW_ENV) FLOW_LIBS="$(CORNER_LIBS_$(lastword $(subst _, ,$*)))" REPORT_CORNER=$(lastword $(subst _, ,$*)) \
		REPORT_DB=$(SLICE)/$(firstword $(subst _, ,$*)).odb REPORT_SDC=$(SLICE_SDC) REPORT_STEM=$(SLICE)/reports/$* \
		$(if $(filter final_%,$*),REPORT_SPEF=$(SLICE)/final.spef) \
		$(PNR) -log $(SLICE)/reports/$*.log flow/report_timing.tcl > /dev/null || { rm -f $@; tail -20 $(SLICE)/reports/$*.log; exit 1; }
	@cat $@

$(foreach corner,$(CORNERS),$(SLICE)/reports/cts_$(corner)_summary.txt): $(SLICE)/cts.odb

$(foreach corner,$(CORNERS),$(SLICE)/reports/final_$(corner)_summary.txt): $(SLICE)/final.odb

.PHONY: timing-cts-slice timing-final-slice
timing-cts-slice: $(foreach corner,$(CORNERS),$(SLICE)/reports/cts_$(corner)_summary.txt)
timing-final-slice: $(foreach corner,$(CORNERS),$(SLICE)/reports/final_$(corner)_summary.txt)

# CI: global placement only, then checks that fail the run
$(SLICE)/stamps/ci.sha: $(SLICE)/floorplan.odb FORCE
	$(call stamp,$(SLICE)/floorplan.odb $(SLICE_SDC) $(FLOW_SCRIPTS) flow/place_ci.tcl,$(SLICE_FLOW_ENV) $(DONT_USE))

$(SLICE)/ci/checks.txt: $(SLICE)/stamps/ci.sha
	@mkdir -p $(SLICE)/ci
	$(SLICE_FLOW_ENV) FLOW_DONT_USE="$(DONT_USE)" $(PNR) -log $(SLICE)/ci/place.log flow/place_ci.tcl > /dev/null \
		|| { grep -h "^FAIL\|^placement checks\|^Error" $(SLICE)/ci/place.log; exit 1; }
	@grep -h "^placement checks\|^open scan" $(SLICE)/ci/place.log

.PHONY: place-slice-ci
place-slice-ci: $(SLICE)/ci/checks.txt

# Self-test of the CI checks: each damage must be reported
CI_SELFTEST := $(SLICE)/ci_selftest
.PHONY: place-slice-ci-selftest
place-slice-ci-selftest: $(SLICE)/floorplan.odb
	@mkdir -p $(CI_SELFTEST)/ci
	sh flow/selftest/bad_constraints.sh $(SLICE_SDC) $(CI_SELFTEST)/bad.sdc
	$(SLICE_FLOW_ENV) FLOW_IN=$(SLICE) FLOW_OUT=$(CI_SELFTEST) $(PNR) -log $(CI_SELFTEST)/damage.log \
		flow/selftest/damage_floorplan.tcl > /dev/null
	! $(SLICE_FLOW_ENV) FLOW_OUT=$(CI_SELFTEST) FLOW_SDC=$(CI_SELFTEST)/bad.sdc FLOW_DONT_USE="$(DONT_USE)" \
		$(PNR) -log $(CI_SELFTEST)/ci/place.log flow/place_ci.tcl > /dev/null
	@for symptom in "constraint matches nothing: get_ports no_such_port" "unconstrained endpoint: op_credit" \
		"lies outside the die" "overlap" "is not on VDD"; do \
		grep -q "$$symptom" $(CI_SELFTEST)/ci/checks.txt || { echo "not reported: $$symptom"; exit 1; }; \
		echo "reported: $$symptom"; \
	done

# Equivalence of the placed netlist with the RTL
EQUIV_WALL_S ?= 1800
$(SLICE)/stamps/equiv.sha: $(SLICE)/placed.odb FORCE
	$(call stamp,$(SLICE)/placed.odb $(SLICE)/synth.v $(SLICE_RTL) flow/equiv_netlist.tcl tools/equiv.sh,$(EQUIV_WALL_S))

$(SLICE)/equiv/pass: $(SLICE)/stamps/equiv.sha
	@rm -f $@
	@mkdir -p $(SLICE)/equiv/in
	$(SLICE_FLOW_ENV) EQUIV_NETLIST=$(SLICE)/equiv/in/netlist.v $(PNR) -log $(SLICE)/equiv/netlist.log \
		flow/equiv_netlist.tcl > /dev/null || { tail -20 $(SLICE)/equiv/netlist.log; exit 1; }
	EQUIV_DIR=$(SLICE)/equiv EQUIV_TOP=qpc_slice EQUIV_FILES="$(SLICE_RTL)" EQUIV_LIBS="$(LIBS_SS)" \
		EQUIV_STAGES=$(SLICE)/synth/stages EQUIV_CLOCKS="clk ring_clk" EQUIV_REMOVED=scan_out \
		EQUIV_HELD=scan_en EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(PNR_THREADS) $(EQUIVALENCE)
	@touch $@

.PHONY: equiv-slice
equiv-slice: $(SLICE)/equiv/pass

# Picture of the placed slice
$(SLICE)/stamps/picture.sha: $(SLICE)/placed.odb FORCE
	$(call stamp,$(SLICE)/placed.def flow/picture.tcl,)

$(SLICE)/placed.png: $(SLICE)/stamps/picture.sha
	FLOW_LEFS="$(LEFS)" PICTURE_DEF=$(SLICE)/placed.def PICTURE_PNG=$@ $(DRAW) flow/picture.tcl \
		> $(SLICE)/picture.log 2>&1 || { tail -20 $(SLICE)/picture.log; exit 1; }

$(SLICE)/final.png: $(SLICE)/final.odb flow/picture.tcl
	FLOW_LEFS="$(LEFS)" PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=640 $(DRAW) flow/picture.tcl \
		> $(SLICE)/picture_final.log 2>&1 || { tail -20 $(SLICE)/picture_final.log; exit 1; }

.PHONY: picture-slice picture-final-slice
picture-slice: $(SLICE)/placed.png
picture-final-slice: $(SLICE)/final.png

# Floorplan and scan check of the placed slice, and with the top's floorplan
# (made by the top's rules) of the slice rows and the keep-out too
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(LEFS) --limits signoff/qpc_slice.limits.toml
TOP_FLOORPLAN := build/qpc_top/floorplan.odb
TOP_CHECK_ARGS = --top-lef build/qpc_top/abstract/qpc_slice.lef
.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-selftest
check-floorplan-slice: $(SLICE)/placed.odb
	$(CHECK_FLOORPLAN) --def $(SLICE)/placed.def --settings flow/qpc_slice/settings.tcl

check-floorplan-top: $(SLICE)/placed.odb $(TOP_FLOORPLAN)
	$(CHECK_FLOORPLAN) --def $(SLICE)/placed.def --settings flow/qpc_slice/settings.tcl \
		$(TOP_CHECK_ARGS) --top-def build/qpc_top/floorplan.def --top-settings flow/qpc_top/settings.tcl

# The check must fail on damaged inputs, naming each damage
FLOORPLAN_SELFTEST := $(SLICE)/check_selftest
check-floorplan-selftest: $(SLICE)/placed.odb $(TOP_FLOORPLAN)
	@mkdir -p $(FLOORPLAN_SELFTEST)
	$(PYTHON) flow/selftest/damage_check_inputs.py $(SLICE)/placed.def flow/qpc_slice/settings.tcl \
		build/qpc_top/floorplan.def flow/qpc_top/settings.tcl $(FLOORPLAN_SELFTEST)
	! $(CHECK_FLOORPLAN) --def $(FLOORPLAN_SELFTEST)/placed.def --settings $(FLOORPLAN_SELFTEST)/settings.tcl \
		$(TOP_CHECK_ARGS) --top-def $(FLOORPLAN_SELFTEST)/top.def --top-settings $(FLOORPLAN_SELFTEST)/top_settings.tcl \
		> $(FLOORPLAN_SELFTEST)/report.txt
	@for symptom in "is turned N" "pin op_valid is not on the bottom edge" "feeds 0 scan inputs" \
		"do not take scan_en" \
		"over the target of 40%" "the flow routes up to M7" "u_slice1 lies in the keep-out" \
		"between u_slice0 and u_slice1, over 14" "over the planned 12 um"; do \
		grep -q "$$symptom" $(FLOORPLAN_SELFTEST)/report.txt || { echo "not reported: $$symptom"; exit 1; }; \
		echo "reported: $$symptom"; \
	done

# Self-test of the metal spacing deck that sign-off runs as one of its own
# (rules/metal_space.drc): a gap of 14 nm at a wire end must give a marker,
# and one of 18 nm none.
.PHONY: metal-space-selftest
metal-space-selftest:
	$(PYTHON) scripts/metal_space_selftest.py rules/metal_space.drc build/metal_space_selftest
