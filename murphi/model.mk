# Protocol models, checked with rumur (outside CI)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/murphi
MODEL_THREADS ?= 2
MODEL_ONLY ?= .
export MODEL_THREADS

MODEL_FLOW_LOSS := MESSAGES=4 PACKETS=8 LOSSES=1 RETRANSMITS=0 CORRUPTIONS=0
MODEL_FLOW_MIDDLE := MIDDLES=true MESSAGES=2
MODEL_LOOP_DEPTH8 := DESC_DEPTH=8 EVENT_ENTRIES=4 FLOWS=1 BIT_FLIPS=0 ICRC_FAILS=false

# Run name, model and settings, one run a line. After "=>" comes the property
# that the run must fail on (a pattern), to show that a rule or limit is needed.
MODEL_LOST_IMM := every message with immediate is matched|UNMATCHED completion of a message
MODEL_UNREPORTED := dropped immediate passed without reasm_lost|every dropped immediate is reported
MODEL_LENGTH := length wrong and not flagged

define MODEL_RUNS
flow-spec            flow.m
flow-middle          flow.m $(MODEL_FLOW_MIDDLE)
flow-loss            flow.m $(MODEL_FLOW_LOSS)
need-next-kept       flow.m RULE_NEXT_KEPT=false => $(MODEL_UNREPORTED)
need-middle-lost     flow.m $(MODEL_FLOW_MIDDLE) RULE_MIDDLE_LOST=false => $(MODEL_LENGTH)
need-beyond-drop     flow.m LIMIT_BEYOND_DROP=false => $(MODEL_LOST_IMM)
need-late-collision  flow.m LIMIT_LATE_COLLISION=false => MATCH pairs a completion with another message|$(MODEL_LOST_IMM)
need-fresh-reorder   flow.m LIMIT_FRESH_REORDER=false => DUPLICATE for the first copy of a packet
need-early-drop      flow.m LIMIT_EARLY_DROP=false => $(MODEL_LOST_IMM)
need-silent-drop     flow.m LIMIT_SILENT_DROP=false => $(MODEL_LOST_IMM)|$(MODEL_UNREPORTED)
need-read-span       flow.m LIMIT_READ_SPAN=false => flow reaches the end of the stream|GAP without a lost packet
need-alloc-lost      flow.m RULE_ALLOC_LOST=false => $(MODEL_LENGTH)
need-fresh-kept      flow.m RULE_FRESH_KEPT=false => DUPLICATE for the first copy of a packet
need-fresh-behind    flow.m RULE_FRESH_BEHIND=false => DUPLICATE for the first copy of a packet
need-read-only       flow.m RULE_READ_ONLY=false => $(MODEL_LENGTH)|$(MODEL_UNREPORTED)
need-last-replaced   flow.m RULE_LAST_REPLACED=false => $(MODEL_LENGTH)|$(MODEL_LOST_IMM)
need-lost-passed     flow.m RULE_LOST_PASSED=false => $(MODEL_LENGTH)
need-gap-lost-last   flow.m $(MODEL_FLOW_LOSS) RULE_GAP_LOST_LAST=false => $(MODEL_LENGTH)
loop                 loop.m
loop-depth8          loop.m $(MODEL_LOOP_DEPTH8)
need-owed-credits    loop.m $(MODEL_LOOP_DEPTH8) CREDITS_OWED=false => descriptor credits conserved
endef
export MODEL_RUNS

.PHONY: model
model:
	@mkdir -p $(MODEL_OUT)
	@printf '%s\n' "$$MODEL_RUNS" > $(MODEL_OUT)/runs.txt
	@passed=0; failed=0; \
	while read -r line; do \
	    expect=; \
	    case "$$line" in *'=>'*) expect=$${line#*=>};; esac; \
	    set -- $${line%%=>*}; \
	    [ $$# -ge 2 ] || continue; \
	    echo "$$1" | grep -Eq -- '$(MODEL_ONLY)' || continue; \
	    run=$$1; file=$$2; shift 2; \
	    expect=$$(echo "$$expect" | sed -E 's/^ +//; s/ +$$//'); \
	    if bash $(MODEL_DIR)/check.sh $${expect:+-f "$$expect"} \
	        $(MODEL_DIR)/$$file $(MODEL_OUT) $$run "$$@" < /dev/null; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(MODEL_OUT)/runs.txt; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
