# Four-state reset benches of both levels on the RTL and on the final
# netlists, and their self-tests on damaged copies

FOURSTATE_DIR     := build/fourstate
FOURSTATE_LEVELS  := slice top
FOURSTATE_SEED    ?= 1
FOURSTATE_THREADS ?= 2
FOURSTATE_TIMEOUT ?= 300

# One run: level, file list, log and, for a netlist, the word netlist. It
# sets passed=1 only if the bench exits 0 with its pass line and no failure
# line, and leaves the time in ms.
fourstate_run = \
  start=$$(date +%s%N); \
  timeout $(FOURSTATE_TIMEOUT) $(call SIMULATE_FOURSTATE,$(2),tb_fourstate_$(1),$(FOURSTATE_SEED),$(FOURSTATE_THREADS)) \
    > $(3) 2>&1; \
  rc=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ $$rc -eq 0 ] && grep -q "^FOURSTATE PASS: qpc_$(1)$(if $(4), $(4))," $(3) && ! grep -q 'FOURSTATE FAIL' $(3); then \
    passed=1; else passed=0; fi

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@fail=0; \
	for level in $(FOURSTATE_LEVELS); do \
	  log=$(FOURSTATE_DIR)/qpc_$$level.log; \
	  $(call fourstate_run,$$level,tests/fourstate/tb_fourstate_$$level.f,$$log); \
	  if [ $$passed -eq 1 ]; then \
	    echo "fourstate qpc_$$level: pass, $$(sed -n 's/^FOURSTATE PASS: [^,]*, \([0-9]*\) checks.*/\1/p' $$log) checks, $$ms ms"; \
	  else \
	    echo "fourstate qpc_$$level: FAIL (exit $$rc, $$ms ms, $$log)"; \
	    grep -m 8 'FOURSTATE FAIL' $$log || tail -n 8 $$log; \
	    fail=1; \
	  fi; \
	done; \
	test $$fail -eq 0

# Self-test: each level's bench runs on a copy of the RTL in which one
# control output's flop holds its value wherever it was reset, and must fail
# naming it
FOURSTATE_CUT_FILE_slice   := rtl/slice/qpc_slice.sv
FOURSTATE_CUT_OUTPUT_slice := op_credit
FOURSTATE_CUT_FILE_top     := rtl/top/qpc_event_fifo.sv
FOURSTATE_CUT_OUTPUT_top   := evt_tvalid

fourstate_reset_line = ^ *$(FOURSTATE_CUT_OUTPUT_$(1)) *<= 1.b0;$$

FOURSTATE_SELFTESTS := $(addprefix fourstate-selftest-,$(FOURSTATE_LEVELS))

.PHONY: fourstate-selftest $(FOURSTATE_SELFTESTS)
fourstate-selftest:
	@fail=0; \
	for level in $(FOURSTATE_LEVELS); do \
	  $(MAKE) --no-print-directory fourstate-selftest-$$level || fail=1; \
	done; \
	test $$fail -eq 0

$(FOURSTATE_SELFTESTS): fourstate-selftest-%:
	@copy=$(FOURSTATE_DIR)/cut_$*; \
	file=$$copy/$(FOURSTATE_CUT_FILE_$*); \
	log=$$copy/qpc_$*.log; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	if [ "$$(grep -c '$(call fourstate_reset_line,$*)' $$file)" = 0 ]; then \
	  echo "fourstate-selftest qpc_$*: FAIL (no reset line of $(FOURSTATE_CUT_OUTPUT_$*) in $(FOURSTATE_CUT_FILE_$*))"; \
	  exit 1; \
	fi; \
	sed -i 's/$(call fourstate_reset_line,$*)/$(FOURSTATE_CUT_OUTPUT_$*) <= $(FOURSTATE_CUT_OUTPUT_$*);/' $$file; \
	sed 's|^rtl/|'$$copy'/rtl/|' tests/fourstate/tb_fourstate_$*.f > $$copy/files.f; \
	$(call fourstate_run,$*,$$copy/files.f,$$log); \
	if [ $$passed -eq 0 ] && grep -q 'FOURSTATE FAIL: $(FOURSTATE_CUT_OUTPUT_$*) unknown' $$log; then \
	  echo "fourstate-selftest qpc_$*: pass, the bench failed naming $(FOURSTATE_CUT_OUTPUT_$*)" \
	    "($$(grep -c 'FOURSTATE FAIL: $(FOURSTATE_CUT_OUTPUT_$*) unknown' $$log) reports, $$ms ms)"; \
	else \
	  echo "fourstate-selftest qpc_$*: FAIL, the bench did not fail naming $(FOURSTATE_CUT_OUTPUT_$*) (exit $$rc, $$log)"; \
	  tail -n 8 $$log; \
	  exit 1; \
	fi

# The same benches on each level's final netlist, in zero delay with scan_en
# held at 0. The memories and the clock gate take the bench's models, and the
# gates Yosys's models of the TT Liberty. Its flops treat an edge to or from
# x as a clean edge and ignore an unknown clear or preset, so cell_models.py
# writes flops of its own. Every model that the netlists use is checked over
# 0, 1 and x against its Liberty function before the benches run.
FOURSTATE_NETLIST_DIR   := build/fourstate-netlist
FOURSTATE_CELLS         := $(FOURSTATE_NETLIST_DIR)/cells
FOURSTATE_NETLISTS_slice = $(SLICE)/final.v
FOURSTATE_NETLISTS_top   = $(SLICE)/final.v $(TOP)/final.v
FOURSTATE_CELL_LIBS      = $(call lib_vt,LVT,TT) $(call lib_vt,SLVT,TT)
FOURSTATE_BENCH_MODELS  := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv

$(FOURSTATE_CELLS)/gates.v: $(FOURSTATE_CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(FOURSTATE_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

FOURSTATE_NETLISTS = $(sort $(FOURSTATE_NETLISTS_slice) $(FOURSTATE_NETLISTS_top))

$(FOURSTATE_CELLS)/models.v: $(FOURSTATE_CELLS)/gates.v tests/fourstate/cell_models.py $(FOURSTATE_NETLISTS)
	$(PYTHON) tests/fourstate/cell_models.py write --lib $(FOURSTATE_CELL_LIBS) --netlist $(FOURSTATE_NETLISTS) \
		--gates $< --models $@ --bench $(FOURSTATE_CELLS)/tb_fourstate_cells.sv

# Check of the cell models: models file and folder. Sets passed like
# fourstate_run.
fourstate_cells_run = \
  mkdir -p $(2); printf '%s\n' $(1) $(FOURSTATE_CELLS)/tb_fourstate_cells.sv > $(2)/files.f; \
  start=$$(date +%s%N); \
  timeout $(FOURSTATE_TIMEOUT) $(call SIMULATE_FOURSTATE,$(2)/files.f,tb_fourstate_cells,$(FOURSTATE_SEED),1) \
    > $(2)/run.log 2>&1; \
  rc=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ $$rc -eq 0 ] && grep -q '^CELL MODELS PASS:' $(2)/run.log && ! grep -q 'CELL MODELS FAIL' $(2)/run.log; then \
    passed=1; else passed=0; fi

# File list of a level's netlist run: level, cell models, netlists and list
fourstate_netlist_list = \
  printf '%s\n' +incdir+model +incdir+tests/fourstate +define+FOURSTATE_NETLIST rtl/common/qpc_pkg.sv $(2) \
    $(FOURSTATE_BENCH_MODELS) $(3) model/qpc_model_pkg.sv tests/fourstate/tb_fourstate_$(1).sv > $(4)

fourstate_netlist_level = \
  list=$(FOURSTATE_NETLIST_DIR)/qpc_$(1).f; log=$(FOURSTATE_NETLIST_DIR)/qpc_$(1).log; \
  $(call fourstate_netlist_list,$(1),$(FOURSTATE_CELLS)/models.v,$(FOURSTATE_NETLISTS_$(1)),$$list); \
  $(call fourstate_run,$(1),$$list,$$log,netlist); \
  if [ $$passed -eq 1 ]; then \
    echo "fourstate-netlist qpc_$(1): pass, $$(sed -n 's/^FOURSTATE PASS: [^,]*, \([0-9]*\) checks.*/\1/p' $$log) checks, $$ms ms"; \
  else \
    echo "fourstate-netlist qpc_$(1): FAIL (exit $$rc, $$ms ms, $$log)"; \
    grep -m 8 'FOURSTATE FAIL' $$log || tail -n 8 $$log; \
    fail=1; \
  fi;

.PHONY: fourstate-netlist
fourstate-netlist: $(FOURSTATE_CELLS)/models.v $(FOURSTATE_NETLISTS)
	@fail=0; \
	$(call fourstate_cells_run,$(FOURSTATE_CELLS)/models.v,$(FOURSTATE_CELLS)); \
	if [ $$passed -eq 1 ]; then \
	  echo "fourstate-netlist cell models: pass, $$(sed -n 's/^CELL MODELS PASS: \(.*\), every.*/\1/p' $(FOURSTATE_CELLS)/run.log), $$ms ms"; \
	else \
	  echo "fourstate-netlist cell models: FAIL (exit $$rc, $$ms ms, $(FOURSTATE_CELLS)/run.log)"; \
	  grep -m 8 'CELL MODELS FAIL' $(FOURSTATE_CELLS)/run.log || tail -n 8 $(FOURSTATE_CELLS)/run.log; \
	  fail=1; \
	fi; \
	$(foreach level,$(FOURSTATE_LEVELS),$(call fourstate_netlist_level,$(level))) \
	test $$fail -eq 0

# Self-test: the model check must fail on a flop that starts at 0 and a gate
# that turns x into 0, and each level's bench on a copy of its netlist in
# which the flop behind the self-test's output takes x on D
FOURSTATE_BROKEN_FLOP := SDFHx1_ASAP7_75t_L
FOURSTATE_BROKEN_GATE := AND2x2_ASAP7_75t_L
FOURSTATE_CUT_NETLIST_slice = $(SLICE)/final.v
FOURSTATE_CUT_NETLIST_top   = $(TOP)/final.v

FOURSTATE_NETLIST_SELFTESTS := $(addprefix fourstate-netlist-selftest-,cells $(FOURSTATE_LEVELS))

.PHONY: fourstate-netlist-selftest $(FOURSTATE_NETLIST_SELFTESTS)
fourstate-netlist-selftest:
	@fail=0; \
	for test in $(FOURSTATE_NETLIST_SELFTESTS); do \
	  $(MAKE) --no-print-directory $$test || fail=1; \
	done; \
	test $$fail -eq 0

fourstate-netlist-selftest-cells: $(FOURSTATE_CELLS)/models.v
	@copy=$(FOURSTATE_NETLIST_DIR)/cut_cells; \
	rm -rf $$copy; mkdir -p $$copy; \
	$(PYTHON) tests/fourstate/cell_models.py damage --models $< --flop $(FOURSTATE_BROKEN_FLOP) \
	  --gate $(FOURSTATE_BROKEN_GATE) --out $$copy/models.v > $$copy/damage.txt || { cat $$copy/damage.txt; exit 1; }; \
	$(call fourstate_cells_run,$$copy/models.v,$$copy); \
	flop="CELL MODELS FAIL: $(FOURSTATE_BROKEN_FLOP) QN is 0 before its first clock edge"; \
	gate="CELL MODELS FAIL: $(FOURSTATE_BROKEN_GATE) Y is 0 .* want x"; \
	if [ $$passed -eq 0 ] && grep -q "$$flop" $$copy/run.log && grep -q "$$gate" $$copy/run.log; then \
	  echo "fourstate-netlist-selftest cell models: pass, the check failed naming $(FOURSTATE_BROKEN_FLOP) and" \
	    "$(FOURSTATE_BROKEN_GATE) ($$(grep -c 'CELL MODELS FAIL: [A-Z]' $$copy/run.log) reports, $$ms ms)"; \
	else \
	  echo "fourstate-netlist-selftest cell models: FAIL, the check did not fail naming both (exit $$rc, $$copy/run.log)"; \
	  tail -n 8 $$copy/run.log; \
	  exit 1; \
	fi

$(addprefix fourstate-netlist-selftest-,$(FOURSTATE_LEVELS)): fourstate-netlist-selftest-%: $(FOURSTATE_CELLS)/models.v \
		$(SLICE)/final.v $(TOP)/final.v
	@copy=$(FOURSTATE_NETLIST_DIR)/cut_$*; \
	log=$$copy/qpc_$*.log; \
	rm -rf $$copy; mkdir -p $$copy; \
	$(PYTHON) tests/fourstate/cut_reset.py $(FOURSTATE_CUT_NETLIST_$*) $$copy/final.v --output $(FOURSTATE_CUT_OUTPUT_$*) \
	  --models $< $(FOURSTATE_BENCH_MODELS) > $$copy/cut.txt || { cat $$copy/cut.txt; exit 1; }; \
	$(call fourstate_netlist_list,$*,$<,$(filter-out $(FOURSTATE_CUT_NETLIST_$*),$(FOURSTATE_NETLISTS_$*)) $$copy/final.v,$$copy/files.f); \
	$(call fourstate_run,$*,$$copy/files.f,$$log,netlist); \
	if [ $$passed -eq 0 ] && grep -q 'FOURSTATE FAIL: $(FOURSTATE_CUT_OUTPUT_$*) unknown' $$log; then \
	  echo "fourstate-netlist-selftest qpc_$*: pass, the bench failed naming $(FOURSTATE_CUT_OUTPUT_$*)" \
	    "($$(grep -c 'FOURSTATE FAIL: $(FOURSTATE_CUT_OUTPUT_$*) unknown' $$log) reports, $$ms ms; $$(cat $$copy/cut.txt))"; \
	else \
	  echo "fourstate-netlist-selftest qpc_$*: FAIL, the bench did not fail naming $(FOURSTATE_CUT_OUTPUT_$*) (exit $$rc, $$log)"; \
	  tail -n 8 $$log; \
	  exit 1; \
	fi
