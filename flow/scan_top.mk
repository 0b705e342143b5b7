# Scan shift test of the top's final netlist, with the slice's netlist in its four instances

# Top chain 4s+k runs through chain k of slice s (u_slice<s>), and chains 16
# to 19 are the top's own. The slice's record gives the lengths and clocks of
# the first 16, the top's record those of the rest. Every scan flop of both
# netlists must lie on one of these chains.
SCAN_TOP := build/scan_top
SCAN_TOP_RECORDS := $(SLICE)/reports/scan_chains.txt $(TOP)/reports/scan_chains.txt
SCAN_TOP_SLICES := $(words $(FLAT_SLICES))
verilate_scan_top = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_top_tb \
	-j $(PNR_THREADS) -Mdir $(1)/obj -o scan_shift $(SCAN_SIM_FILES) $(2) scripts/scan_shift_top_tb.sv \
	> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
scan_top_chains = $$(awk -v slices=$(SCAN_TOP_SLICES) 'FNR == NR {for (s = 0; s < slices; s++) \
	printf "+length%d=%s +clock%d=%s ", 4 * s + $$1, $$3, 4 * s + $$1, $$2; next} \
	{printf "+length%d=%s +clock%d=%s ", $$1, $$3, $$1, $$2}' $(SCAN_TOP_RECORDS))

$(SCAN_TOP)/pass: $(TOP)/final.v $(SLICE)/final.v $(SCAN_SIM)/cells.v scripts/scan_shift_top_tb.sv $(SCAN_TOP_RECORDS)
	@rm -f $@
	@mkdir -p $(SCAN_TOP)
	$(call verilate_scan_top,$(SCAN_TOP),$(SLICE)/final.v $(TOP)/final.v)
	@flops=$$(( $$(grep -c -E '^\s*SDFH' $(TOP)/final.v) + $(SCAN_TOP_SLICES) * $$(grep -c -E '^\s*SDFH' $(SLICE)/final.v) )); \
	  chained=$$(awk -v slices=$(SCAN_TOP_SLICES) 'FNR == NR {sum += slices * $$3; next} {sum += $$3} END {print sum}' \
	    $(SCAN_TOP_RECORDS)); \
	  test "$$flops" -eq "$$chained" || { echo "$$flops scan flops in the netlists, $$chained on the recorded chains"; exit 1; }
	$(SCAN_TOP)/obj/scan_shift $(scan_top_chains) > $(SCAN_TOP)/run.log 2>&1 \
		|| { grep "^chain\|passed" $(SCAN_TOP)/run.log || tail -20 $(SCAN_TOP)/run.log; exit 1; }
	@touch $@

.PHONY: scan-shift-top scan-shift-top-selftest
scan-shift-top: $(SCAN_TOP)/pass
	@grep "^chain\|passed" $(SCAN_TOP)/run.log

# Three faults in copies of the netlists, each of which must fail exactly its
# own chains: chain 1 of u_slice2 cut in a renamed copy of the slice (top
# chain 9), top chain 17 cut, and chain 2 crossed between u_slice0 and
# u_slice1 at their ports. The crossed chains 2 and 6 still shift, so only
# the watch on the slice ports finds them.
SCAN_TOP_BROKEN := $(SCAN_TOP)/broken
scan-shift-top-selftest: $(TOP)/final.v $(SLICE)/final.v $(SCAN_SIM)/cells.v scripts/scan_shift_top_tb.sv \
		scripts/break_scan_chain.py $(SCAN_TOP_RECORDS)
	@mkdir -p $(SCAN_TOP_BROKEN)
	$(PYTHON) scripts/break_scan_chain.py $(SLICE)/final.v $(SCAN_TOP_BROKEN)/slice.v --chain 1 --module qpc_slice_cut
	$(PYTHON) scripts/break_scan_chain.py $(TOP)/final.v $(SCAN_TOP_BROKEN)/top.v --chain 17 \
		--instance u_slice2=qpc_slice_cut --swap u_slice0:u_slice1:2
	$(call verilate_scan_top,$(SCAN_TOP_BROKEN),$(SLICE)/final.v $(SCAN_TOP_BROKEN)/slice.v $(SCAN_TOP_BROKEN)/top.v)
	! $(SCAN_TOP_BROKEN)/obj/scan_shift $(scan_top_chains) > $(SCAN_TOP_BROKEN)/run.log 2>&1
	@grep "^chain\|passed" $(SCAN_TOP_BROKEN)/run.log
	@failed=$$(awk '/^chain [0-9]+: .*, fail$$/ {sub(":", "", $$2); printf "%s ", $$2}' $(SCAN_TOP_BROKEN)/run.log); \
	  test "$$failed" = "2 6 9 17 " || { echo "failed chains: $$failed, expected 2 6 9 17"; exit 1; }
	@for symptom in "chain 2: .* 0 wrong, [1-9][0-9]* edges off" "chain 6: .* 0 wrong, [1-9][0-9]* edges off" \
		"chain 9: .* [1-9][0-9]* wrong, 0 edges off" "chain 17: .* [1-9][0-9]* wrong, 0 edges off" "16 passed, 4 failed"; do \
		grep -q "^$$symptom" $(SCAN_TOP_BROKEN)/run.log || { echo "not reported: $$symptom"; exit 1; }; \
		echo "reported: $$symptom"; \
	done
