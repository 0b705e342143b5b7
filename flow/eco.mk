# The late change as an ECO on the frozen design: its sources are a patched
# copy, the slice is the frozen routed database with the change put in by
# flow/eco_slice.tcl, and the top is the frozen top with the new slice in its
# four places. `make eco` builds it, and `make signoff` signs both designs.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_SLICE := $(ECO)/qpc_slice
ECO_TOP := $(ECO)/qpc_top
ECO_PATCHES := eco/late_change_rtl.patch eco/late_change_tb.patch
ECO_COPIED := rtl designs model tb tests constraints

# Sources: a copy of the frozen ones with the patches applied, and design
# descriptions whose paths lead into the copy
ECO_FROZEN_SOURCES = $(shell find $(ECO_COPIED) -type f | sort)

$(ECO)/stamps/src.sha: FORCE
	$(call stamp,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES),$(ECO_COPIED))

$(ECO_SRC)/applied: $(ECO)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(ECO)/designs/%.json: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d["inc"]]; \
		d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; \
		d["model"] = p + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/designs/$*.json $(ECO_SRC) $@

# The copy's file list is read when a recipe runs, since the copy may be newer
# than this makefile's reading
ECO_SLICE_RTL = $$($(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO)/designs/qpc_slice.json)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied $(ECO)/designs/qpc_slice.json $(ECO)/designs/qpc_top.json

# Synthesis of the whole changed slice: the netlist that the final one is
# proved against
ECO_SYNTH_ENV = SYNTH_TOP=qpc_slice SYNTH_OUT=$(ECO_SLICE)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(ECO_SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)"

$(ECO_SLICE)/synth.v: $(ECO)/designs/qpc_slice.json tools/synth.tcl
	@mkdir -p $(ECO_SLICE)/synth
	$(ECO_SYNTH_ENV) $(SYNTHESIZE) > $(ECO_SLICE)/synth/synth.log 2>&1 || { tail -20 $(ECO_SLICE)/synth/synth.log; exit 1; }
	cp $(ECO_SLICE)/synth/synth.v $@

# Synthesis of the change alone, at its cut points in the routed slice
ECO_CUT := $(ECO)/cut
ECO_CUT_ENV = SYNTH_TOP=qpc_length_check_cut SYNTH_OUT=$(ECO_CUT) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(ECO_SRC)/rtl/common/qpc_pkg.sv $(ECO_SRC)/rtl/slice/qpc_length_check.sv eco/length_check_cut.sv" \
	SYNTH_SDC=eco/length_check_cut.sdc SIGNOFF_DIR=$(SIGNOFF_DIR) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)"

$(ECO_CUT)/synth.v: $(ECO_SRC)/applied eco/length_check_cut.sv eco/length_check_cut.sdc tools/synth.tcl
	@mkdir -p $(ECO_CUT)
	$(ECO_CUT_ENV) $(SYNTHESIZE) > $(ECO_CUT)/synth.log 2>&1 || { tail -20 $(ECO_CUT)/synth.log; exit 1; }

# ECO stage on the frozen routed slice, then fill and the final views by the
# frozen flow's own script
ECO_SLICE_ENV = $(SLICE_FLOW_ENV) FLOW_OUT=$(ECO_SLICE) FLOW_HOOKS=$(PNR_HOOKS)

$(ECO_SLICE)/routed.odb: $(SLICE)/final.odb $(ECO_CUT)/synth.v flow/eco_slice.tcl
	@mkdir -p $(ECO_SLICE)
	$(ECO_SLICE_ENV) ECO_START=$(SLICE)/final.odb ECO_PATCH=$(ECO_CUT)/synth.v ECO_CHECK_INSTANCE=u_length_check \
		ECO_OUT=$(ECO_SLICE) $(PNR) -log $(ECO_SLICE)/eco.log flow/eco_slice.tcl > /dev/null \
		|| { tail -20 $(ECO_SLICE)/eco.log; exit 1; }

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/routed.odb flow/finish.tcl
	$(ECO_SLICE_ENV) $(PNR) -log $(ECO_SLICE)/finish.log flow/finish.tcl > /dev/null \
		|| { tail -20 $(ECO_SLICE)/finish.log; exit 1; }

$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef: $(ECO_SLICE)/final.odb

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_SLICE)/final.def --top qpc_slice --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(ECO_SLICE)/gds.log 2>&1 \
		|| { tail -20 $(ECO_SLICE)/gds.log; exit 1; }

# Timing of the ECO slice at each corner
$(ECO_SLICE)/reports/final_%_summary.txt: $(ECO_SLICE)/final.odb flow/report_timing.tcl
	@mkdir -p $(ECO_SLICE)/reports
	$(ECO_SLICE_ENV) FLOW_LIBS="$(CORNER_LIBS_$*)" REPORT_CORNER=$* REPORT_DB=$(ECO_SLICE)/final.odb \
		REPORT_SDC=$(SLICE_SDC) REPORT_STEM=$(ECO_SLICE)/reports/final_$* REPORT_SPEF=$(ECO_SLICE)/final.spef \
		$(PNR) -log $(ECO_SLICE)/reports/final_$*.log flow/report_timing.tcl > /dev/null \
		|| { rm -f $@; tail -20 $(ECO_SLICE)/reports/final_$*.log; exit 1; }
	@cat $@

# Views of the ECO slice for the top, a corner a session as for the frozen one
ECO_ABSTRACT := $(ECO_TOP)/abstract
ECO_SLICE_LEF := $(ECO_ABSTRACT)/qpc_slice.lef
ECO_ABSTRACT_ENV = FLOW_DESIGN=qpc_slice PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEFS="$(LEFS)" \
	ABSTRACT_DB=$(ECO_SLICE)/final.odb ABSTRACT_SPEF=$(ECO_SLICE)/final.spef ABSTRACT_SDC=$(ECO_ABSTRACT)/qpc_slice.sdc

$(ECO_ABSTRACT)/qpc_slice_ss.lib: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.gds flow/abstract.tcl \
		scripts/abstract_overhang.py $(SLICE_SDC)
	@mkdir -p $(ECO_ABSTRACT)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(ECO_ABSTRACT)/qpc_slice.sdc
	$(ECO_ABSTRACT_ENV) FLOW_LIBS="$(LIBS_SS)" ABSTRACT_LIBRARY=qpc_slice_ss ABSTRACT_LIB=$@ \
		ABSTRACT_LEF=$(ECO_SLICE_LEF) $(PNR) -log $(ECO_ABSTRACT)/ss.log flow/abstract.tcl > /dev/null \
		|| { tail -20 $(ECO_ABSTRACT)/ss.log; exit 1; }
	$(PYTHON) scripts/abstract_overhang.py --gds $(ECO_SLICE)/final.gds --cell qpc_slice \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_SLICE_LEF) > $(ECO_ABSTRACT)/overhang.log 2>&1 \
		|| { rm -f $@; cat $(ECO_ABSTRACT)/overhang.log; exit 1; }

$(ECO_SLICE_LEF): $(ECO_ABSTRACT)/qpc_slice_ss.lib

$(ECO_ABSTRACT)/qpc_slice_%.lib: $(ECO_ABSTRACT)/qpc_slice_ss.lib
	$(ECO_ABSTRACT_ENV) FLOW_LIBS="$(CORNER_LIBS_$*)" ABSTRACT_LIBRARY=qpc_slice_$* ABSTRACT_LIB=$@ \
		$(PNR) -log $(ECO_ABSTRACT)/$*.log flow/abstract.tcl > /dev/null \
		|| { tail -20 $(ECO_ABSTRACT)/$*.log; exit 1; }

# The ECO slice keeps its outline and pins, so the frozen top's layout holds
# it as it is: only the GDS takes in the new slice.
$(ECO_TOP)/final.gds: $(TOP)/final.odb $(ECO_SLICE)/final.gds flow/gds.py
	@mkdir -p $(ECO_TOP)
	$(PYTHON) flow/gds.py --def $(TOP)/final.def --top qpc_top --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(abspath $(TOP_LEFS)) --gds $(CELL_GDS) $(ECO_SLICE)/final.gds --allow-empty 'fakeram_.*' --out $@ \
		> $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

# The abstract must equal the frozen slice's, or the top's layout would not hold
.PHONY: check-eco-abstract
check-eco-abstract: $(ECO_SLICE_LEF) $(SLICE_LEF)
	cmp $(ECO_SLICE_LEF) $(SLICE_LEF)

.PHONY: eco eco-slice eco-views
eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/synth.v $(ECO)/designs/qpc_slice.json \
	$(ECO_SLICE)/reports/final_ss_summary.txt $(ECO_SLICE)/reports/final_ff_summary.txt
eco-views: $(ECO_SLICE_LEF) $(ECO_ABSTRACT)/qpc_slice_ss.lib $(ECO_ABSTRACT)/qpc_slice_ff.lib $(ECO_ABSTRACT)/qpc_slice_tt.lib
eco: eco-slice eco-views $(ECO_TOP)/final.gds $(ECO)/designs/qpc_top.json check-eco-abstract

# Benches of the ECO design: the unit benches and the four-state reset
# benches run in the patched copy, by this makefile
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) -I $(CURDIR) -f $(CURDIR)/Makefile

.PHONY: eco-unit eco-fourstate
eco-unit: $(ECO_SRC)/applied
	$(ECO_MAKE) unit

eco-fourstate: $(ECO_SRC)/applied
	$(ECO_MAKE) fourstate

# Scan shift test of the ECO slice: the chains are the frozen slice's, and
# the one flop that the ECO adds is not on them
ECO_SCAN_SIM := $(ECO_SLICE)/scan_shift

.PHONY: scan-shift-slice-eco
scan-shift-slice-eco: $(ECO_SLICE)/final.v $(SCAN_SIM)/cells.v scripts/scan_shift_tb.sv
	@mkdir -p $(ECO_SCAN_SIM)
	$(call verilate_scan,$(ECO_SCAN_SIM),$(ECO_SLICE)/final.v)
	@flops=$$(grep -c -E '^\s*SDFH' $(ECO_SLICE)/final.v); chained=$$(awk '{sum += $$3} END {print sum}' $(SLICE)/reports/scan_chains.txt); \
	  test "$$flops" -eq "$$chained" || { echo "$$flops scan flops in the netlist, $$chained on the recorded chains"; exit 1; }
	$(ECO_SCAN_SIM)/obj/scan_shift $(scan_lengths) > $(ECO_SCAN_SIM)/run.log 2>&1 || { tail -20 $(ECO_SCAN_SIM)/run.log; exit 1; }
	@grep "^chain\|passed" $(ECO_SCAN_SIM)/run.log

# Scan shift test of the top with the ECO slice in its four places
ECO_SCAN_TOP := $(ECO_TOP)/scan_shift

.PHONY: scan-shift-top-eco
scan-shift-top-eco: $(TOP)/final.v $(ECO_SLICE)/final.v $(SCAN_SIM)/cells.v scripts/scan_shift_top_tb.sv $(SCAN_TOP_RECORDS)
	@mkdir -p $(ECO_SCAN_TOP)
	$(call verilate_scan_top,$(ECO_SCAN_TOP),$(ECO_SLICE)/final.v $(TOP)/final.v)
	$(ECO_SCAN_TOP)/obj/scan_shift $(scan_top_chains) > $(ECO_SCAN_TOP)/run.log 2>&1 \
		|| { grep "^chain\|passed" $(ECO_SCAN_TOP)/run.log || tail -20 $(ECO_SCAN_TOP)/run.log; exit 1; }
	@grep "^chain\|passed" $(ECO_SCAN_TOP)/run.log

# Four-state reset test of the ECO design's netlists
.PHONY: fourstate-netlist-eco
fourstate-netlist-eco: $(ECO_SLICE)/final.v $(TOP)/final.v
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST_DIR=$(ECO)/fourstate-netlist \
		FOURSTATE_NETLISTS_slice=$(ECO_SLICE)/final.v FOURSTATE_NETLISTS_top="$(ECO_SLICE)/final.v $(TOP)/final.v"

# Flat timing of the ECO design, from its two sign-off runs
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=build/signoff/qpc_top_eco \
		FLAT_SLICE_RUN=build/signoff/qpc_slice_eco FLAT_OUT=$(ECO_TOP)/flat

# Equivalence of the ECO slice's final netlist with the patched RTL. The
# sources lie under build/, a link, so they go by their real paths. The RTL
# renamed the event register evt_record, whose flops keep their frozen
# names in the routed slice, so the check's copy of the netlist takes the
# RTL's name for them.
ECO_EQUIV := $(ECO)/equiv_final

.PHONY: equiv-final-slice-eco
equiv-final-slice-eco: $(ECO_SLICE)/final.v $(ECO_SLICE)/synth.v
	@rm -f $(ECO_EQUIV)/pass
	@mkdir -p $(ECO_EQUIV)/in
	$(EQUIV_FINAL_NETLIST) $(ECO_SLICE)/final.v $(ECO_EQUIV)/in/netlist.v --remove-port scan_out \
		--rename 'evt_data[' 'evt_record['
	$(call equiv_final_check,$(ECO_EQUIV),qpc_slice,$$(realpath $(ECO_SLICE_RTL)),$(LIBS_SS),$(ECO_SLICE)/synth/stages)
	@touch $(ECO_EQUIV)/pass
