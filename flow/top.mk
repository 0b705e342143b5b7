# Make rules of the top's flow: slice views, synthesis, floorplan and placement

TOP := build/qpc_top
TOP_SDC := constraints/qpc_top.func.sdc
TOP_SETTINGS := flow/qpc_top/settings.tcl
TOP_STAGES := flow/qpc_top
ABSTRACT := $(TOP)/abstract

# Slice views, from the routed slice and its extracted parasitics
# The LEF and the SS view come from one session, the FF and TT views from
# one each. Sign-off times the top at SS and FF and takes its power at TT.
SLICE_LEF := $(ABSTRACT)/qpc_slice.lef
SLICE_LIB_SS := $(ABSTRACT)/qpc_slice_ss.lib
SLICE_LIB_FF := $(ABSTRACT)/qpc_slice_ff.lib
SLICE_LIB_TT := $(ABSTRACT)/qpc_slice_tt.lib
LIBS_TT := $(call libs,TT)
ABSTRACT_ENV = FLOW_DESIGN=qpc_slice PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEFS="$(LEFS)" \
	ABSTRACT_DB=$(SLICE)/final.odb ABSTRACT_SPEF=$(SLICE)/final.spef ABSTRACT_SDC=$(ABSTRACT)/qpc_slice.sdc

$(TOP)/stamps/abstract.sha: $(SLICE)/final.odb $(SLICE)/final.gds FORCE
	$(call stamp,$(SLICE)/final.odb $(SLICE)/final.spef $(SLICE)/final.gds $(SLICE_SDC) flow/abstract.tcl \
		scripts/abstract_overhang.py,$(ABSTRACT_ENV))

$(SLICE_LIB_SS): $(TOP)/stamps/abstract.sha
	@mkdir -p $(ABSTRACT)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(ABSTRACT)/qpc_slice.sdc
	$(ABSTRACT_ENV) FLOW_LIBS="$(LIBS_SS)" ABSTRACT_LIBRARY=qpc_slice_ss ABSTRACT_LIB=$@ \
		ABSTRACT_LEF=$(SLICE_LEF) $(PNR) -log $(ABSTRACT)/ss.log flow/abstract.tcl > /dev/null \
		|| { tail -20 $(ABSTRACT)/ss.log; exit 1; }
	$(PYTHON) scripts/abstract_overhang.py --gds $(SLICE)/final.gds --cell qpc_slice \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEF) > $(ABSTRACT)/overhang.log 2>&1 \
		|| { rm -f $@; cat $(ABSTRACT)/overhang.log; exit 1; }

$(SLICE_LEF): $(SLICE_LIB_SS)

$(SLICE_LIB_FF): $(SLICE_LIB_SS)
	$(ABSTRACT_ENV) FLOW_LIBS="$(LIBS_FF)" ABSTRACT_LIBRARY=qpc_slice_ff ABSTRACT_LIB=$@ \
		$(PNR) -log $(ABSTRACT)/ff.log flow/abstract.tcl > /dev/null \
		|| { tail -20 $(ABSTRACT)/ff.log; exit 1; }

$(SLICE_LIB_TT): $(SLICE_LIB_SS)
	$(ABSTRACT_ENV) FLOW_LIBS="$(LIBS_TT)" ABSTRACT_LIBRARY=qpc_slice_tt ABSTRACT_LIB=$@ \
		$(PNR) -log $(ABSTRACT)/tt.log flow/abstract.tcl > /dev/null \
		|| { tail -20 $(ABSTRACT)/tt.log; exit 1; }

.PHONY: abstract-slice
abstract-slice: $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_LIB_TT)

# Sources: the file list of designs/qpc_top.json, the slice's RTL among them
TOP_JSON := designs/qpc_top.json
TOP_RTL := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
TOP_LIBS_SS := $(LIBS_SS) $(SLICE_LIB_SS)
TOP_LIBS_FF := $(LIBS_FF) $(SLICE_LIB_FF)
TOP_LEFS := $(LEFS) $(SLICE_LEF)

# Synthesis
# The slices stay one hardened block, timed by their SS view.
TOP_SYNTH_ENV = SYNTH_TOP=qpc_top SYNTH_OUT=$(TOP)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_BLACKBOXES=qpc_slice \
	SYNTH_LIBS="$(TOP_LIBS_SS)" SYNTH_LEFS="$(TOP_LEFS)" SYNTH_DONT_USE="$(DONT_USE)"

# The stamp holds the file list, not the whole description, so a change to
# its bench settings leaves the netlist be.
$(TOP)/stamps/synth.sha: $(SLICE_LIB_SS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LIB_SS) $(SLICE_LEF),$(TOP_SYNTH_ENV))

$(TOP)/synth.v: $(TOP)/stamps/synth.sha
	@mkdir -p $(TOP)/synth
	$(TOP_SYNTH_ENV) $(SYNTHESIZE) > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	cp $(TOP)/synth/synth.v $@

.PHONY: synth-top
synth-top: $(TOP)/synth.v

# Layout stages share these settings
TOP_FLOW_ENV = FLOW_DESIGN=qpc_top FLOW_OUT=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_SDC=$(TOP_SDC) \
	FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS_SS)"
TOP_FLOW_SCRIPTS := $(TOP_SETTINGS) $(dir $(TOP_SETTINGS))pdn.tcl $(TOP_FLOW_EXTRA)

# Floorplan
$(TOP)/stamps/floorplan.sha: $(TOP)/synth.v FORCE
	$(call stamp,$(TOP)/synth.v $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_FLOW_SCRIPTS) \
		$(TOP_STAGES)/floorplan.tcl flow/qpc_top/pins.tcl flow/scan_swap.tcl,$(TOP_FLOW_ENV))

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.sha
	$(TOP_FLOW_ENV) FLOW_NETLIST=$(TOP)/synth.v $(PNR) -log $(TOP)/floorplan.log $(TOP_STAGES)/floorplan.tcl > /dev/null \
		|| { tail -20 $(TOP)/floorplan.log; exit 1; }

.PHONY: floorplan-top
floorplan-top: $(TOP)/floorplan.odb

# Placement
$(TOP)/stamps/place.sha: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb $(TOP_SDC) constraints/qpc_top.shift.sdc $(TOP_FLOW_SCRIPTS) \
		$(TOP_STAGES)/place.tcl flow/scan_stitch.tcl flow/report_shift.tcl,$(TOP_FLOW_ENV) $(DONT_USE))

$(TOP)/placed.odb: $(TOP)/stamps/place.sha
	$(TOP_FLOW_ENV) FLOW_DONT_USE="$(DONT_USE)" $(PNR) -log $(TOP)/place.log $(TOP_STAGES)/place.tcl > /dev/null \
		|| { tail -20 $(TOP)/place.log; exit 1; }
	$(TOP_FLOW_ENV) FLOW_SHIFT_SDC=constraints/qpc_top.shift.sdc $(PNR) -log $(TOP)/place_shift.log \
		flow/report_shift.tcl > /dev/null || { tail -20 $(TOP)/place_shift.log; exit 1; }

.PHONY: place-top
place-top: $(TOP)/placed.odb

# Picture of the placed top
$(TOP)/placed.png: $(TOP)/placed.odb flow/picture.tcl
	FLOW_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$@ $(DRAW) flow/picture.tcl \
		> $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

.PHONY: picture-top
picture-top: $(TOP)/placed.png

# Stages after placement read both corners: SS for setup, FF for hold. The
# slice's FF view is a prerequisite of each, since it is made apart from the
# SS view that synthesis waits on.
TOP_LATE_ENV = $(TOP_FLOW_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FF)" FLOW_DONT_USE="$(DONT_USE)" \
	FLOW_HOOKS=$(PNR_HOOKS)

# Clock tree, repair at both corners
$(TOP)/stamps/cts.sha: $(TOP)/placed.odb $(SLICE_LIB_FF) FORCE
	$(call stamp,$(TOP)/placed.odb $(TOP_SDC) $(TOP_FLOW_SCRIPTS) $(PNR_HOOKS) $(SLICE_LIB_FF) \
		$(TOP_STAGES)/cts.tcl flow/qpc_top/clock_report.tcl flow/scan_reorder.tcl,$(TOP_LATE_ENV))

$(TOP)/cts.odb: $(TOP)/stamps/cts.sha
	$(TOP_LATE_ENV) $(PNR) -log $(TOP)/cts.log $(TOP_STAGES)/cts.tcl > /dev/null \
		|| { tail -20 $(TOP)/cts.log; exit 1; }

.PHONY: cts-top
cts-top: $(TOP)/cts.odb

# Global and detailed route
$(TOP)/stamps/route.sha: $(TOP)/cts.odb $(SLICE_LIB_FF) FORCE
	$(call stamp,$(TOP)/cts.odb $(TOP_SDC) $(TOP_FLOW_SCRIPTS) $(PNR_HOOKS) $(SLICE_LIB_FF) $(TOP_STAGES)/route.tcl,$(TOP_LATE_ENV))

$(TOP)/routed.odb: $(TOP)/stamps/route.sha
	$(TOP_LATE_ENV) $(PNR) -log $(TOP)/route.log $(TOP_STAGES)/route.tcl > /dev/null \
		|| { tail -20 $(TOP)/route.log; exit 1; }

.PHONY: route-top
route-top: $(TOP)/routed.odb

# ECO on the routed top, where a level names a script for it in TOP_ECO_TCL;
# the finish stage then reads its database
TOP_ECO_TCL ?=
TOP_FINISH_DB = $(if $(TOP_ECO_TCL),$(TOP)/eco.odb,$(TOP)/routed.odb)

$(TOP)/stamps/eco.sha: $(TOP)/routed.odb FORCE
	$(call stamp,$(TOP)/routed.odb $(TOP_SDC) $(TOP_FLOW_SCRIPTS) $(PNR_HOOKS) $(TOP_ECO_TCL),$(TOP_LATE_ENV))

$(TOP)/eco.odb: $(TOP)/stamps/eco.sha
	$(TOP_LATE_ENV) $(PNR) -log $(TOP)/eco.log $(TOP_ECO_TCL) > /dev/null \
		|| { tail -20 $(TOP)/eco.log; exit 1; }

.PHONY: eco-stage-top
eco-stage-top: $(TOP_FINISH_DB)

# Fill, final database, DEF, netlist and parasitics, by the slice's script
$(TOP)/stamps/finish.sha: $(TOP_FINISH_DB) FORCE
	$(call stamp,$(TOP_FINISH_DB) $(TOP_SDC) $(TOP_FLOW_SCRIPTS) $(PNR_HOOKS) flow/finish.tcl,$(TOP_FLOW_ENV))

$(TOP)/final.odb: $(TOP)/stamps/finish.sha
	$(TOP_FLOW_ENV) FLOW_FINISH_DB=$(TOP_FINISH_DB) FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -log $(TOP)/finish.log flow/finish.tcl > /dev/null \
		|| { tail -20 $(TOP)/finish.log; exit 1; }

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

.PHONY: finish-top
finish-top: $(TOP)/final.odb

# GDS: the final DEF with the cells' layouts and the routed slice's GDS
# merged in, the memories left empty. The reader takes a relative LEF path
# from the DEF's folder and puts an empty stand-in in place of a view that
# it misses, which turned the mirrored slices about the wrong edge, so the
# views go by their full paths.
$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(TOP)/final.def --top qpc_top --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(abspath $(TOP_LEFS)) --gds $(CELL_GDS) $(SLICE)/final.gds --allow-empty 'fakeram_.*' --out $@ \
		> $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

.PHONY: gds-top
gds-top: $(TOP)/final.gds

# Timing of a stage at each corner, a session a corner, by the slice's script
TOP_CORNER_LIBS_ss = $(TOP_LIBS_SS)
TOP_CORNER_LIBS_tt = $(LIBS_TT) $(SLICE_LIB_TT)
TOP_CORNER_LIBS_ff = $(TOP_LIBS_FF)
$(TOP)/reports/%_summary.txt: flow/report_timing.tcl $(SLICE_LIB_FF) $(SLICE_LIB_TT)
	@mkdir -p $(TOP)/reports
	$(TOP_FLOW_ENV) FLOW_LIBS="$(TOP_CORNER_LIBS_$(lastword $(subst _, ,$*)))" REPORT_CORNER=$(lastword $(subst _, ,$*)) \
		REPORT_DB=$(TOP)/$(firstword $(subst _, ,$*)).odb REPORT_SDC=$(TOP_SDC) REPORT_STEM=$(TOP)/reports/$* \
		$(if $(filter final_%,$*),REPORT_SPEF=$(TOP)/final.spef) \
		$(PNR) -log $(TOP)/reports/$*.log flow/report_timing.tcl > /dev/null || { rm -f $@; tail -20 $(TOP)/reports/$*.log; exit 1; }
	@cat $@

$(foreach corner,$(CORNERS),$(TOP)/reports/cts_$(corner)_summary.txt): $(TOP)/cts.odb

$(foreach corner,$(CORNERS),$(TOP)/reports/final_$(corner)_summary.txt): $(TOP)/final.odb

.PHONY: timing-cts-top timing-final-top
timing-cts-top: $(foreach corner,$(CORNERS),$(TOP)/reports/cts_$(corner)_summary.txt)
timing-final-top: $(foreach corner,$(CORNERS),$(TOP)/reports/final_$(corner)_summary.txt)

# Clock gates against the registers that feed them, on the clock tree stage's
# database (scripts/gate_balance.tcl)
.PHONY: gate-balance
gate-balance: $(TOP)/cts.odb
	@mkdir -p $(TOP)/reports
	BALANCE_LEFS="$(TOP_LEFS)" BALANCE_LIBS_SS="$(TOP_LIBS_SS)" BALANCE_LIBS_FF="$(TOP_LIBS_FF)" \
		PLATFORM_DIR=$(PLATFORM_DIR) BALANCE_DB=$(TOP)/cts.odb BALANCE_SDC=$(TOP_SDC) \
		BALANCE_OUT=$(TOP)/reports/gate_balance.txt \
		$(PNR) -log $(TOP)/reports/gate_balance.log scripts/gate_balance.tcl > /dev/null \
		|| { tail -5 $(TOP)/reports/gate_balance.log; exit 1; }
	@tail -1 $(TOP)/reports/gate_balance.txt

# Flat timing across both levels, from the sign-off runs of the top and the
# slice: their netlists and each corner's parasitics, a session for each mode
# and corner. FLAT_TOP_RUN and FLAT_SLICE_RUN name other runs, such as
# build/signoff/qpc_top_eco and build/signoff/qpc_slice_eco.
FLAT_TOP_RUN ?= build/signoff/qpc_top
FLAT_SLICE_RUN ?= build/signoff/qpc_slice
FLAT_OUT ?= $(TOP)/flat
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SDC_func := $(TOP_SDC)
FLAT_SDC_shift := constraints/qpc_top.shift.sdc
FLAT_LIBS_SS := $(LIBS_SS)
FLAT_LIBS_FF := $(LIBS_FF)
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_INPUTS := $(foreach run,$(FLAT_TOP_RUN) $(FLAT_SLICE_RUN),$(run)/layout/final.v $(run)/parasitics/SS.spef $(run)/parasitics/FF.spef)

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)
	@fail=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  case $$run in \
	    func_SS) sdc="$(FLAT_SDC_func)"; libs="$(FLAT_LIBS_SS)";; \
	    func_FF) sdc="$(FLAT_SDC_func)"; libs="$(FLAT_LIBS_FF)";; \
	    shift_SS) sdc="$(FLAT_SDC_shift)"; libs="$(FLAT_LIBS_SS)";; \
	    shift_FF) sdc="$(FLAT_SDC_shift)"; libs="$(FLAT_LIBS_FF)";; \
	  esac; \
	  FLAT_LIBS="$$libs" FLAT_SDC=$$sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_STEM=$(FLAT_OUT)/$$run \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$corner.spef \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$$corner.spef \
	    FLAT_SLICES="$(FLAT_SLICES)" \
	    $(PNR) -log $(FLAT_OUT)/$$run.log scripts/flat_timing.tcl > /dev/null || fail=1; \
	  cat $(FLAT_OUT)/$${run}_summary.txt 2>/dev/null || { echo "$$run: no summary, see $(FLAT_OUT)/$$run.log"; fail=1; }; \
	done; test $$fail -eq 0

# Feed points of the supply bumps, for the [power] sources of the top's
# sign-off configuration
BUMPS = $(PYTHON) flow/qpc_top/bumps.py --def $(TOP)/final.def \
	--keepout $$(sed -n 's/^set keepout_size //p' flow/qpc_top/settings.tcl)
.PHONY: bumps-top check-bumps check-bumps-selftest
bumps-top: $(TOP)/final.odb
	$(BUMPS) > $(TOP)/bumps.toml
	@grep '^#' $(TOP)/bumps.toml

# The committed sources must be those of the layout just built
check-bumps: $(TOP)/final.odb
	$(BUMPS) --check signoff/qpc_top.common.toml

# The check must fail on a source moved by one strap
check-bumps-selftest: $(TOP)/final.odb
	@mkdir -p $(TOP)/bumps_selftest
	sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1\1, /' signoff/qpc_top.common.toml > $(TOP)/bumps_selftest/moved.toml
	! $(BUMPS) --check $(TOP)/bumps_selftest/moved.toml > $(TOP)/bumps_selftest/report.txt
	@grep "FAIL VDD source" $(TOP)/bumps_selftest/report.txt

# Targets that sign-off does not measure, on both levels: the SLVT share,
# outlines, gaps, keep-out, pin edges and the cells as placed against the
# plan, from the specification's sections "Targets" and "Sizes"
CHECK_TARGETS = $(PYTHON) scripts/check_targets.py --lef $(LEFS) $(SLICE_LEF) --slvt-limit 0.35 \
	--slice-plan 19600 --top-plan 23000 --top-aspect 1.3 --slice-aspect 1.5 --gap-limit 12
.PHONY: check-targets check-targets-selftest
check-targets: $(TOP)/final.odb
	$(CHECK_TARGETS) --slice-def $(SLICE)/final.def --slice-placed $(SLICE)/placed.def \
		--slice-settings flow/qpc_slice/settings.tcl --top-def $(TOP)/final.def --top-placed $(TOP)/placed.def \
		--top-settings flow/qpc_top/settings.tcl

# The check must fail on damaged inputs, naming each damage. New outlines
# go in a second run, since they move the keep-out and the utilization.
TARGETS_SELFTEST := $(TOP)/targets_selftest
check-targets-selftest: $(TOP)/final.odb
	@mkdir -p $(TARGETS_SELFTEST)
	$(PYTHON) scripts/check_targets_damage.py $(SLICE)/final.def $(SLICE)/placed.def flow/qpc_slice/settings.tcl \
		$(TOP)/final.def flow/qpc_top/settings.tcl $(TARGETS_SELFTEST)
	! $(CHECK_TARGETS) --slice-def $(TARGETS_SELFTEST)/slice.def --slice-placed $(TARGETS_SELFTEST)/slice_placed.def \
		--slice-settings $(TARGETS_SELFTEST)/slice_settings.tcl --top-def $(TARGETS_SELFTEST)/top.def \
		--top-placed $(TOP)/placed.def --top-settings $(TARGETS_SELFTEST)/top_settings.tcl > $(TARGETS_SELFTEST)/report.txt
	! $(CHECK_TARGETS) --slice-def $(TARGETS_SELFTEST)/slice_tall.def --slice-placed $(SLICE)/placed.def \
		--slice-settings flow/qpc_slice/settings.tcl --top-def $(TARGETS_SELFTEST)/top_wide.def \
		--top-placed $(TOP)/placed.def --top-settings flow/qpc_top/settings.tcl >> $(TARGETS_SELFTEST)/report.txt
	@for symptom in "top: SLVT on" "over the target of 40%" "between u_slice0 and u_slice1, over the 12 um limit" \
		"u_slice1 lies in the keep-out" "has M4 in the keep-out" "pin pkt_tvalid is not on the left edge" \
		"pin op_valid is not on the bottom edge" "top: width to height 1.6" "slice: width to height 1.0" \
		"from the plan of 19600"; do \
		grep -q "$$symptom" $(TARGETS_SELFTEST)/report.txt || { echo "not reported: $$symptom"; exit 1; }; \
		echo "reported: $$symptom"; \
	done

# Picture of the routed top
$(TOP)/final.png: $(TOP)/final.odb flow/picture.tcl
	FLOW_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(DRAW) flow/picture.tcl \
		> $(TOP)/picture_final.log 2>&1 || { tail -20 $(TOP)/picture_final.log; exit 1; }

.PHONY: picture-final-top
picture-final-top: $(TOP)/final.png
