# Commands of the synthesis, layout, simulation and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad

# Synthesis: the script reads its settings from the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout: plain OpenROAD scripts, one stage a session, and the tool's own
# options and steps, which the stage scripts take from the hooks
PNR = $(LAYPNR) -no_splash -exit -threads $(PNR_THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl

# Pictures: the open tool draws, the layout tool doesn't
DRAW = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# Equivalence: reference, job file and check in one script
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) sh tools/equiv.sh

# Unit benches: file list, top module and seed; exits non-zero on a failed check
SIMULATE_UNIT = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# Four-state reset benches: file list, top module, seed and threads. Every
# register and memory word starts at X, and the RTL, the netlists and the cell
# models, which set no time unit, take the bench's. Exits non-zero on $error.
SIMULATE_FOURSTATE = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads $(4) --build-threads $(4)

# Every command above must be on PATH
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
