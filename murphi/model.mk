# Protocol models, checked with rumur (outside CI)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/murphi
MODEL_THREADS ?= 2
export MODEL_THREADS

# Every rule change and accepted limit of the flow model switched on
MODEL_FLOW_PROPOSED := RULE_ALLOC_LOST=true RULE_FRESH_KEPT=true \
	RULE_FRESH_BEHIND=true RULE_READ_ONLY=true RULE_LAST_REPLACED=true \
	RULE_LOST_PASSED=true RULE_GAP_LOST_LAST=true LIMIT_LATE_COLLISION=true \
	LIMIT_FRESH_REORDER=true LIMIT_EARLY_DROP=true LIMIT_SILENT_DROP=true \
	LIMIT_READ_SPAN=true

# Run name, model and settings, one run a line
define MODEL_RUNS
flow-spec     flow.m
flow-proposed flow.m $(MODEL_FLOW_PROPOSED)
flow-loss     flow.m $(MODEL_FLOW_PROPOSED) MESSAGES=4 PACKETS=8 LOSSES=1 RETRANSMITS=0 CORRUPTIONS=0
loop          loop.m
loop-depth4   loop.m DESC_DEPTH=4 BIT_FLIPS=0 RESETS=0 FLOWS=2
loop-depth7   loop.m DESC_DEPTH=7 BIT_FLIPS=0 RESETS=0 FLOWS=1
endef
export MODEL_RUNS

.PHONY: model
model:
	@mkdir -p $(MODEL_OUT)
	@printf '%s\n' "$$MODEL_RUNS" > $(MODEL_OUT)/runs.txt
	@passed=0; failed=0; \
	while read -r run file settings; do \
	    [ -n "$$run" ] || continue; \
	    if bash $(MODEL_DIR)/check.sh $(MODEL_DIR)/$$file $(MODEL_OUT) $$run $$settings; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(MODEL_OUT)/runs.txt; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
