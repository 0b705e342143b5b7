# Make rules of the slice's flow: synthesis, floorplan and placement

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
PYTHON ?= python3
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x64 fakeram_256x128
lib_vt = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
# LVT first, since the first library sets the units. RVT gives only the
# instantiated clock gate and the port driver of the constraints, and the
# memories, whose Liberty is in ns and pF, come last.
libs = $(call lib_vt,LVT,$(1)) $(call lib_vt,SLVT,$(1)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIBS_SS := $(call libs,SS)
LIBS_FF := $(call libs,FF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
LEFS := $(TECH_LEF) \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Cells kept out of synthesis and repair: the kit's weakest sizes, scan
# flops (swapped in after the floorplan), DFFHQx4 (no scan twin), clock
# gates other than those instantiated, RVT, and SLVT registers and latches.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG* DHL* DLL* *_ASAP7_75t_R \
	DFF*_ASAP7_75t_SL

# Sources: the file list of designs/qpc_slice.json, else rtl/ with the package first
SLICE_JSON := designs/qpc_slice.json
SLICE_RTL := $(if $(wildcard $(SLICE_JSON)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON)),rtl/common/qpc_pkg.sv $(filter-out rtl/common/qpc_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/slice/*.sv))
SLICE := build/qpc_slice
SLICE_SDC := constraints/qpc_slice.func.sdc

# Content stamps
# Each stage waits on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage is redone for new content
# and never for a new date alone.
FORCE:
.PHONY: FORCE
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

# Synthesis
SYNTH_ENV = SYNTH_TOP=qpc_slice SYNTH_OUT=$(SLICE)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)"

$(SLICE)/stamps/synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) $(wildcard $(SLICE_JSON)) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_ENV))

$(SLICE)/synth.v: $(SLICE)/stamps/synth.sha
	@mkdir -p $(SLICE)/synth
	$(SYNTH_ENV) $(SYNTHESIZE) > $(SLICE)/synth/synth.log 2>&1 || { tail -20 $(SLICE)/synth/synth.log; exit 1; }
	cp $(SLICE)/synth/synth.v $@
	@grep -h "FLOW-040\|PROOF-001" $(SLICE)/synth/synth.log

.PHONY: synth-slice
synth-slice: $(SLICE)/synth.v

