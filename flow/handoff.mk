# Hand-off set for chip integration, of the frozen design, the ECO design or
# the 1.2 GHz speed grade

HANDOFF ?= frozen
HANDOFF_OUT := build/handoff/$(HANDOFF)
HANDOFF_MANIFEST := handoff/$(HANDOFF).manifest
HANDOFF_SCRIPT = $(PYTHON) scripts/handoff_manifest.py

# Sources of each design
# The ECO design keeps the frozen top's layout, and only its GDS takes in the
# new slice. Netlists, parasitics and timing reports come from the sign-off
# runs, whose netlists and parasitics the flat timing reads too.
ifeq ($(HANDOFF),frozen)
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_TOP_GDS ?= $(TOP)/final.gds
HANDOFF_VIEWS ?= $(ABSTRACT)
HANDOFF_SLICE_RUN ?= build/signoff/qpc_slice
HANDOFF_TOP_RUN ?= build/signoff/qpc_top
HANDOFF_CONFIGS ?= qpc_slice=signoff/qpc_slice.toml qpc_top=signoff/qpc_top.toml
HANDOFF_FLAT ?= $(FLAT_OUT)
else ifeq ($(HANDOFF),eco)
HANDOFF_SLICE ?= build/eco/qpc_slice
HANDOFF_TOP_GDS ?= build/eco/qpc_top/final.gds
HANDOFF_VIEWS ?= build/eco/qpc_top/abstract
HANDOFF_SLICE_RUN ?= build/signoff/qpc_slice_eco
HANDOFF_TOP_RUN ?= build/signoff/qpc_top_eco
HANDOFF_CONFIGS ?= qpc_slice=signoff/qpc_slice_eco.toml qpc_top=signoff/qpc_top_eco.toml
HANDOFF_FLAT ?= build/eco/qpc_top/flat
else ifeq ($(HANDOFF),grade)
HANDOFF_SLICE ?= build/grade/qpc_slice
HANDOFF_TOP ?= build/grade/qpc_top
HANDOFF_TOP_GDS ?= build/grade/qpc_top/final.gds
HANDOFF_VIEWS ?= build/grade/qpc_top/abstract
HANDOFF_SLICE_RUN ?= build/signoff/qpc_slice_1200
HANDOFF_TOP_RUN ?= build/signoff/qpc_top_1200
HANDOFF_CONFIGS ?= qpc_slice=signoff/qpc_slice_1200.toml qpc_top=signoff/qpc_top_1200.toml
HANDOFF_FLAT ?= build/grade/qpc_top/flat
HANDOFF_SDC_SUFFIX := _1200
else
$(error HANDOFF is frozen, eco or grade, not $(HANDOFF))
endif
HANDOFF_TOP ?= $(TOP)

# Contents, as path in the set = source
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
handoff_level = $(1)/layout/final.odb=$(2)/final.odb $(1)/layout/final.v=$(4)/layout/final.v $(1)/layout/final.gds=$(3) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(corner).spef=$(4)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)/constraints/$(1).$(mode).sdc=$(call handoff_sdc,$(1),$(mode)) \
		$(1)/timing/$(mode)/SS/setup.rpt=$(4)/timing/$(mode)/SS/setup.rpt \
		$(1)/timing/$(mode)/FF/hold.rpt=$(4)/timing/$(mode)/FF/hold.rpt)

# The speed grade's constraints go under the released names in the set,
# each mode's own file where the grade has one
handoff_sdc = $(firstword $(wildcard constraints/$(1)$(HANDOFF_SDC_SUFFIX).$(2).sdc) constraints/$(1).$(2).sdc)
HANDOFF_VIEW_FILES := qpc_slice.lef qpc_slice_ss.lib qpc_slice_tt.lib qpc_slice_ff.lib
HANDOFF_FLAT_FILES = $(foreach run,$(FLAT_RUNS),$(run)_summary.txt) \
	$(foreach run,$(filter %_SS,$(FLAT_RUNS)),$(run)_setup.txt) $(foreach run,$(filter %_FF,$(FLAT_RUNS)),$(run)_hold.txt)

HANDOFF_CONTENTS = $(call handoff_level,qpc_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE)/final.gds,$(HANDOFF_SLICE_RUN)) \
	$(call handoff_level,qpc_top,$(HANDOFF_TOP),$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_RUN)) \
	$(foreach file,$(HANDOFF_VIEW_FILES),qpc_slice/views/$(file)=$(HANDOFF_VIEWS)/$(file)) \
	$(foreach file,$(HANDOFF_FLAT_FILES),flat/$(file)=$(HANDOFF_FLAT)/$(file))
HANDOFF_PATHS = $(foreach entry,$(HANDOFF_CONTENTS),$(firstword $(subst =, ,$(entry))))
HANDOFF_FILES = $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_PATHS))

# Copies
# Sources go by their full paths, so make takes them as they are and never
# reaches the layout and view rules that would build them again. A missing
# source stops the set with "No rule to make target". Every copy also waits
# on the list of sources, so a source taken from another place is copied
# again even when it is older than the copy.
# The list is rewritten as make reads this file, so that `make -n` shows
# only the copies that would be made.
HANDOFF_SOURCES := build/handoff/$(HANDOFF).sources
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifneq ($(strip $(file < $(HANDOFF_SOURCES))),$(strip $(HANDOFF_CONTENTS)))
$(shell mkdir -p $(dir $(HANDOFF_SOURCES)))
$(file > $(HANDOFF_SOURCES),$(strip $(HANDOFF_CONTENTS)))
endif
endif

# The sign-off extraction dates its SPEF, the one line that differs between
# two extractions of one layout, so the copy leaves that line empty.
HANDOFF_SPEF_COPY := sed '1,20s/^\*DATE ".*"/*DATE ""/'
define handoff_copy
$(HANDOFF_OUT)/$(1): $(abspath $(2)) $(HANDOFF_SOURCES)
	@mkdir -p $$(@D)
	$(if $(filter %.spef,$(1)),$(HANDOFF_SPEF_COPY) $$< > $$@,cp $$< $$@)
endef
$(foreach entry,$(HANDOFF_CONTENTS),$(eval $(call handoff_copy,$(firstword $(subst =, ,$(entry))),$(lastword $(subst =, ,$(entry))))))

# Provenance
# Each sign-off run must have judged the DEF and GDS of its level, and the
# top's run the slice's GDS and views, or its reports and parasitics belong
# to another layout. The flat reports must be newer than the netlists and
# parasitics that they time.
HANDOFF_FLAT_INPUTS = $(foreach run,$(HANDOFF_SLICE_RUN) $(HANDOFF_TOP_RUN),$(run)/layout/final.v \
	$(run)/parasitics/SS.spef $(run)/parasitics/FF.spef)
HANDOFF_SIGNED_SLICE = $(HANDOFF_SLICE)/final.def $(HANDOFF_OUT)/qpc_slice/layout/final.gds
HANDOFF_SIGNED_TOP = $(HANDOFF_TOP)/final.def $(HANDOFF_OUT)/qpc_top/layout/final.gds \
	$(HANDOFF_OUT)/qpc_slice/layout/final.gds $(addprefix $(HANDOFF_OUT)/qpc_slice/views/,$(HANDOFF_VIEW_FILES))

$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_FILES) $(abspath $(HANDOFF_SLICE_RUN)/report.json $(HANDOFF_TOP_RUN)/report.json \
		$(HANDOFF_SLICE)/final.def $(HANDOFF_TOP)/final.def $(HANDOFF_FLAT_INPUTS)) scripts/handoff_manifest.py
	@rm -f $@
	$(HANDOFF_SCRIPT) signed $(HANDOFF_SLICE_RUN)/report.json $(HANDOFF_SIGNED_SLICE)
	$(HANDOFF_SCRIPT) signed $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_SIGNED_TOP)
	@stale=0; for report in $(addprefix $(HANDOFF_FLAT)/,$(HANDOFF_FLAT_FILES)); do \
	  for input in $(HANDOFF_FLAT_INPUTS); do \
	    test $$report -nt $$input || { echo "handoff: $$report is older than $$input"; stale=1; break; }; \
	  done; \
	done; test $$stale -eq 0 || { echo "handoff: the flat timing must run again on these layouts"; exit 1; }
	$(HANDOFF_SCRIPT) write $(HANDOFF_OUT) --name $(HANDOFF) --out $@ \
		--run $(HANDOFF_SLICE_RUN)/report.json --run $(HANDOFF_TOP_RUN)/report.json \
		--note "slice layout $(HANDOFF_SLICE), top layout $(HANDOFF_TOP), top GDS $(HANDOFF_TOP_GDS)" \
		--note "slice views $(HANDOFF_VIEWS), flat timing $(HANDOFF_FLAT)" \
		--note "netlists, parasitics and timing reports: sign-off runs $(HANDOFF_SLICE_RUN) and $(HANDOFF_TOP_RUN)" \
		--note "normalized: each SPEF has its *DATE line emptied" \
		--note "not compared: none" \
		--files $(HANDOFF_PATHS)

.PHONY: handoff handoff-manifest handoff-check handoff-check-selftest
handoff: $(HANDOFF_OUT)/MANIFEST

# The committed manifest, from a set built at a commit without local
# changes. HANDOFF_FROM names the build folder, such as that of a clean
# checkout's make signoff, whose summary the manifest then names.
HANDOFF_FROM ?= build
handoff-manifest:
	@manifest=$(HANDOFF_FROM)/handoff/$(HANDOFF)/MANIFEST; \
	  test -f $$manifest || { echo "handoff: no $$manifest"; exit 1; }; \
	  ! grep -q "^# commit .*, with local changes" $$manifest || { echo "handoff: $$manifest was written with local changes"; exit 1; }; \
	  mkdir -p $(dir $(HANDOFF_MANIFEST)); cp $$manifest $(HANDOFF_MANIFEST); echo "$(HANDOFF_MANIFEST) from $$manifest"

# Each level's constraint files must also be those that its sign-off
# configuration names for each mode
HANDOFF_LEVELS = $(addprefix --level ,$(HANDOFF_CONFIGS))
handoff-check: $(HANDOFF_OUT)/MANIFEST
	$(HANDOFF_SCRIPT) check $(HANDOFF_OUT) --manifest $(HANDOFF_MANIFEST)
	$(HANDOFF_SCRIPT) constraints --root $(HANDOFF_OUT) $(HANDOFF_LEVELS)

# The check must pass on a linked copy of the set and fail on a damaged one,
# naming each damage: a changed report, a changed byte of the slice's GDS,
# a missing view and a stray file. The constraints check must pass on the
# copy and fail once the slice's shift constraints are swapped for its
# functional ones. Damaged files are copies, never links, so the set itself
# stays whole.
HANDOFF_DAMAGED := build/handoff/selftest-$(HANDOFF)
handoff-check-selftest: $(HANDOFF_OUT)/MANIFEST
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	cp -rs $(abspath $(HANDOFF_OUT)) $(HANDOFF_DAMAGED)/set
	$(HANDOFF_SCRIPT) check $(HANDOFF_DAMAGED)/set --manifest $<
	$(HANDOFF_SCRIPT) constraints --root $(HANDOFF_DAMAGED)/set $(HANDOFF_LEVELS)
	rm $(HANDOFF_DAMAGED)/set/qpc_slice/timing/func/SS/setup.rpt $(HANDOFF_DAMAGED)/set/qpc_slice/layout/final.gds
	sed '1s/^S/s/' $(HANDOFF_OUT)/qpc_slice/timing/func/SS/setup.rpt > $(HANDOFF_DAMAGED)/set/qpc_slice/timing/func/SS/setup.rpt
	cp $(HANDOFF_OUT)/qpc_slice/layout/final.gds $(HANDOFF_DAMAGED)/set/qpc_slice/layout/final.gds
	printf 'Z' | dd of=$(HANDOFF_DAMAGED)/set/qpc_slice/layout/final.gds bs=1 seek=4096 conv=notrunc status=none
	rm $(HANDOFF_DAMAGED)/set/qpc_slice/views/qpc_slice_tt.lib
	echo stray > $(HANDOFF_DAMAGED)/set/qpc_top/stray.txt
	! $(HANDOFF_SCRIPT) check $(HANDOFF_DAMAGED)/set --manifest $< > $(HANDOFF_DAMAGED)/report.txt
	@cat $(HANDOFF_DAMAGED)/report.txt
	@for symptom in "qpc_slice/timing/func/SS/setup.rpt: sha256 differs" "qpc_slice/layout/final.gds: sha256 differs" \
		"qpc_slice/views/qpc_slice_tt.lib: missing" "qpc_top/stray.txt: not in the manifest" "FAIL, 4 differences"; do \
		grep -q "$$symptom" $(HANDOFF_DAMAGED)/report.txt || { echo "not reported: $$symptom"; exit 1; }; \
		echo "reported: $$symptom"; \
	done
	rm $(HANDOFF_DAMAGED)/set/qpc_slice/constraints/qpc_slice.shift.sdc
	cp $(HANDOFF_OUT)/qpc_slice/constraints/qpc_slice.func.sdc $(HANDOFF_DAMAGED)/set/qpc_slice/constraints/qpc_slice.shift.sdc
	! $(HANDOFF_SCRIPT) constraints --root $(HANDOFF_DAMAGED)/set $(HANDOFF_LEVELS) > $(HANDOFF_DAMAGED)/constraints.txt
	@cat $(HANDOFF_DAMAGED)/constraints.txt
	@grep -q "qpc_slice/constraints/qpc_slice.shift.sdc: differs from" $(HANDOFF_DAMAGED)/constraints.txt || \
		{ echo "not reported: the slice's swapped shift constraints"; exit 1; }
	@echo "reported: the slice's swapped shift constraints"
