# Equivalence of each level's final netlist with the RTL

EQUIV_FINAL := build/equiv_final
EQUIV_FINAL_THREADS ?= 4
EQUIV_FINAL_WALL_S ?= 3600
EQUIV_FINAL_NETLIST = $(PYTHON) scripts/equiv_netlist.py copy
EQUIV_FINAL_SUMMARY = $(PYTHON) scripts/equiv_netlist.py summary

# The top's reference keeps the slices as boxes, read from their SS view.
# The check runs in its own folder and takes no path through a link.
EQUIV_FINAL_TOP_RTL = $(filter-out rtl/slice/%,$(TOP_RTL))
EQUIV_FINAL_TOP_LIBS = $(LIBS_SS) $$(realpath $(SLICE_LIB_SS))

# Folder, top, sources, libraries and synthesis stages. As in equiv-slice,
# scan_en is held at 0 and the scan outputs are taken off both sides.
equiv_final_run = EQUIV_DIR=$(1) EQUIV_TOP=$(2) EQUIV_FILES="$(3)" EQUIV_LIBS="$(4)" EQUIV_STAGES=$(5) \
	EQUIV_CLOCKS="clk ring_clk" EQUIV_REMOVED=scan_out EQUIV_HELD=scan_en \
	EQUIV_WALL_S=$(EQUIV_FINAL_WALL_S) EQUIV_THREADS=$(EQUIV_FINAL_THREADS) $(EQUIVALENCE)

# Check and summary of one folder. eqcheck passes only with exit 0, and the
# summary fails on any compare point left open, skipped or one-sided.
define equiv_final_check
rm -f $(1)/report.json $(1)/summary.txt
status=0; $(call equiv_final_run,$(1),$(2),$(3),$(4),$(5)) || status=$$?; \
	$(EQUIV_FINAL_SUMMARY) $(1)/report.json --name $(2) > $(1)/summary.txt 2>&1; summary=$$?; \
	cat $(1)/summary.txt; test $$status -eq 0 -a $$summary -eq 0
endef

# Slice
$(EQUIV_FINAL)/stamps/slice.sha: $(SLICE)/final.v FORCE
	$(call stamp,$(SLICE)/final.v $(wildcard $(SLICE)/synth/stages/*) $(SLICE_RTL) scripts/equiv_netlist.py \
		tools/equiv.sh,$(EQUIV_FINAL_WALL_S))

$(EQUIV_FINAL)/slice/pass: $(EQUIV_FINAL)/stamps/slice.sha
	@rm -f $@
	@mkdir -p $(@D)/in
	$(EQUIV_FINAL_NETLIST) $(SLICE)/final.v $(@D)/in/netlist.v --remove-port scan_out
	$(call equiv_final_check,$(@D),qpc_slice,$(SLICE_RTL),$(LIBS_SS),$(SLICE)/synth/stages)
	@touch $@

# Top, with the four slices as boxes
$(EQUIV_FINAL)/stamps/top.sha: $(TOP)/final.v $(SLICE_LIB_SS) FORCE
	$(call stamp,$(TOP)/final.v $(SLICE_LIB_SS) $(wildcard $(TOP)/synth/stages/*) $(EQUIV_FINAL_TOP_RTL) \
		scripts/equiv_netlist.py tools/equiv.sh,$(EQUIV_FINAL_WALL_S))

$(EQUIV_FINAL)/top/pass: $(EQUIV_FINAL)/stamps/top.sha
	@rm -f $@
	@mkdir -p $(@D)/in
	$(EQUIV_FINAL_NETLIST) $(TOP)/final.v $(@D)/in/netlist.v --remove-port scan_out
	$(call equiv_final_check,$(@D),qpc_top,$(EQUIV_FINAL_TOP_RTL),$(EQUIV_FINAL_TOP_LIBS),$(TOP)/synth/stages)
	@touch $@

.PHONY: equiv-final-slice equiv-final-top equiv-final-selftest
equiv-final-slice: $(EQUIV_FINAL)/slice/pass
equiv-final-top: $(EQUIV_FINAL)/top/pass

# Self-test: copies of the final netlists with one XOR of a register's cone
# swapped for an XNOR. Each must end as a difference (exit 1) that names a
# compare point. Arguments: folder, netlist, register, then as for the check.
define equiv_final_damaged
@rm -rf $(1)
@mkdir -p $(1)/in
$(EQUIV_FINAL_NETLIST) $(2) $(1)/in/netlist.v --remove-port scan_out --damage '$(3)'
status=0; $(call equiv_final_run,$(1),$(4),$(5),$(6),$(7)) || status=$$?; \
	$(EQUIV_FINAL_SUMMARY) $(1)/report.json --name $(4) > $(1)/summary.txt 2>&1; \
	cat $(1)/summary.txt; test $$status -eq 1 || { echo "the swap before $(3) was not found (exit $$status)"; exit 1; }
@grep -q "^  differs: " $(1)/summary.txt || { echo "no compare point named for the swap before $(3)"; exit 1; }
endef

# The next expected PSN that a new flow writes to the context macro, and the
# tag decoder's double-error flag. The PSN swap lies in the per-flow machine's
# adder, which all four ways share. Both differences reach a compare point on
# one of the first operations after the table clear, so the search finds them
# in seconds on a loaded machine too. The gap count (evt_data[20]) is no case
# here, because its record needs a hit on a stored flow with a PSN beyond the
# window. The search reached that only by chance and, under load, ended
# undecided (exit 2).
equiv-final-selftest: $(EQUIV_FINAL)/stamps/slice.sha
	$(call equiv_final_damaged,$(EQUIV_FINAL)/selftest/next_psn,$(SLICE)/final.v,write_ctx[0][100],qpc_slice,$(SLICE_RTL),$(LIBS_SS),$(SLICE)/synth/stages)
	$(call equiv_final_damaged,$(EQUIV_FINAL)/selftest/secded,$(SLICE)/final.v,way_tag_double[1],qpc_slice,$(SLICE_RTL),$(LIBS_SS),$(SLICE)/synth/stages)

# ICRC state of the top. This case fails: the check ends without an answer
# (exit 2) after about 500 s, because the search finds no trace to a compare
# point, so the swap is not shown as a difference.
.PHONY: equiv-final-selftest-icrc
equiv-final-selftest-icrc: $(EQUIV_FINAL)/stamps/top.sha
	$(call equiv_final_damaged,$(EQUIV_FINAL)/selftest/icrc,$(TOP)/final.v,u_ingress.u_icrc.crc_q[5],qpc_top,$(EQUIV_FINAL_TOP_RTL),$(EQUIV_FINAL_TOP_LIBS),$(TOP)/synth/stages)
