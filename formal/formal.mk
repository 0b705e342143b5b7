# Formal proofs of mutant survivors, run by hand and not in CI

FORMAL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_WORK    ?= build/formal
FORMAL_THREADS ?= 2
FORMAL_TIMEOUT ?= 1800
SBY            ?= sby

FORMAL_EXPECT := bash $(FORMAL_DIR)/sby_expect.sh

# Jobs run one after the other to keep within FORMAL_THREADS. Every task is
# checked even after a miss, and the target fails on any of them.
.PHONY: formal-survivors
formal-survivors:
	@command -v $(SBY) > /dev/null || { echo "formal-survivors: $(SBY) not found"; exit 1; }
	@mkdir -p $(FORMAL_WORK)
	@work=$$(cd $(FORMAL_WORK) && pwd); fail=0; \
	for job in ring_node_request event_merge_entry; do \
	  rm -rf $$work/$$job $$work/$${job}_*; \
	  start=$$(date +%s); \
	  ( cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) $(SBY) -f -j $(FORMAL_THREADS) --prefix $$work/$$job $$job.sby ) \
	    > $$work/$$job.log 2>&1 || fail=1; \
	  echo "$$job: sby finished in $$(( $$(date +%s) - start )) s"; \
	done; \
	$(FORMAL_EXPECT) $$work/ring_node_request_prove PASS || fail=1; \
	$(FORMAL_EXPECT) $$work/ring_node_request_cover PASS || fail=1; \
	$(FORMAL_EXPECT) $$work/ring_node_request_without_mode FAIL request_low || fail=1; \
	$(FORMAL_EXPECT) $$work/event_merge_entry_prove PASS || fail=1; \
	$(FORMAL_EXPECT) $$work/event_merge_entry_cover PASS || fail=1; \
	$(FORMAL_EXPECT) $$work/event_merge_entry_scan_free FAIL outputs_equal || fail=1; \
	if [ $$fail -ne 0 ]; then echo "formal-survivors: FAILED"; exit 1; fi; \
	echo "formal-survivors: all tasks as expected"
