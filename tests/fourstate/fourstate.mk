# Four-state reset benches of both levels, and their self-test on a copy of the RTL

FOURSTATE_DIR     := build/fourstate
FOURSTATE_LEVELS  := slice top
FOURSTATE_SEED    ?= 1
FOURSTATE_THREADS ?= 2
FOURSTATE_TIMEOUT ?= 300

# One run: level, file list and log. It sets fail=1 unless the bench exits 0
# with its pass line and no failure line, and leaves the time in ms.
fourstate_run = \
  start=$$(date +%s%N); \
  timeout $(FOURSTATE_TIMEOUT) $(call SIMULATE_FOURSTATE,$(2),tb_fourstate_$(1),$(FOURSTATE_SEED),$(FOURSTATE_THREADS)) \
    > $(3) 2>&1; \
  rc=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ $$rc -eq 0 ] && grep -q "^FOURSTATE PASS: qpc_$(1)," $(3) && ! grep -q 'FOURSTATE FAIL' $(3); then \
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
# control output's flop has lost its reset, and must fail naming it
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
	if [ "$$(grep -c '$(call fourstate_reset_line,$*)' $$file)" != 1 ]; then \
	  echo "fourstate-selftest qpc_$*: FAIL (no single reset line of $(FOURSTATE_CUT_OUTPUT_$*) in $(FOURSTATE_CUT_FILE_$*))"; \
	  exit 1; \
	fi; \
	sed -i '/$(call fourstate_reset_line,$*)/d' $$file; \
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
