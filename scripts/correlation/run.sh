#!/bin/sh
# Setup slack of the grade's slice at global route, after detailed route and at
# sign-off, with the steps between them, at 4 threads.
#   scripts/correlation/run.sh [SIGNOFF_RUN] [OUT]
# SIGNOFF_RUN is the slice's whole sign-off run of the same layout.
set -e
SO=${1:-build/signoff/qpc_slice_1200}
OUT=${2:-build/correlation}
mkdir -p $OUT
SOLIBS=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' $SO/timing/func/SS/sta.tcl | tr -d '"')
CUTS=$(sed -n 's/^set ::so::cuts \[list \(.*\)\]$/\1/p' $SO/parasitics/SS.tcl | tr -d '"')
python3 scripts/correlation/table.py --pick $SO/timing/func/SS/sta.tsv > $OUT/endpoints.txt

state() {
  name=$1 spef=$2 libs=$3; shift 3
  make --no-print-directory PNR_THREADS=4 --eval "correlation-state: ; @CORRELATION_STATE=$name CORRELATION_OUT=$OUT CORRELATION_ENDPOINTS=$OUT/endpoints.txt CORRELATION_LEFS=\"\$(LEFS)\" CORRELATION_LIBS=\"$libs\" CORRELATION_DB=build/grade/qpc_slice/final.odb CORRELATION_SDC=constraints/qpc_slice_1200.func.sdc CORRELATION_SPEF=\"$spef\" $* \$(PNR) -log $OUT/$name.log scripts/correlation/state.tcl > /dev/null" correlation-state
}
extract() {
  name=$1; shift
  make --no-print-directory PNR_THREADS=4 SLICE=build/grade/qpc_slice --eval "correlation-extract: ; @\$(SLICE_FLOW_ENV) CORRELATION_DB=build/grade/qpc_slice/final.odb CORRELATION_SPEF=$OUT/$name.spef $* \$(PNR) -log $OUT/$name.log scripts/correlation/extract.tcl > /dev/null" correlation-extract
}

# After detailed route, and the clock nets
state after_route build/grade/qpc_slice/final.spef '$(LIBS_SS)' CORRELATION_CLOCK_NETS=$OUT/clock_nets.txt
python3 scripts/correlation/clock_spef.py $OUT/clock_nets.txt build/grade/qpc_slice/final.spef $OUT/flow_clock.spef
python3 scripts/correlation/clock_spef.py $OUT/clock_nets.txt $SO/parasitics/SS.spef $OUT/signoff_clock.spef

# The flow's extraction again, with its own cut resistances and with sign-off's
extract extract_flow
extract extract_signoff_cuts CORRELATION_CUTS=\"$CUTS\"
cmp $OUT/extract_flow.spef build/grade/qpc_slice/final.spef
cmp $OUT/extract_signoff_cuts.spef build/grade/qpc_slice/final.spef
rm $OUT/extract_flow.spef $OUT/extract_signoff_cuts.spef

# Global route
mkdir -p $OUT/route
ln -sf $(pwd)/build/grade/qpc_slice/cts.odb $OUT/route/cts.odb
make --no-print-directory PNR_THREADS=4 SLICE=$OUT/route SLICE_SDC=constraints/qpc_slice_1200.func.sdc \
  SLICE_SETTINGS=flow/qpc_slice_1200/settings.tcl \
  --eval 'correlation-route: ; @$(SLICE_FLOW_ENV) FLOW_LIBS_FAST="$(LIBS_FF)" FLOW_DONT_USE="$(DONT_USE)" FLOW_HOOKS=$(PNR_HOOKS) CORRELATION_ENDPOINTS='$OUT'/endpoints.txt CORRELATION_SWAPS="global_route_flow_clock '$OUT'/flow_clock.spef global_route_flow build/grade/qpc_slice/final.spef" $(PNR) -log $(SLICE)/route.log scripts/correlation/global_route.tcl > /dev/null' \
  correlation-route

# Toward sign-off, a swap at a time
state signoff_clock "build/grade/qpc_slice/final.spef $OUT/signoff_clock.spef" '$(LIBS_SS)'
state signoff_spef $SO/parasitics/SS.spef '$(LIBS_SS)'
state signoff_libs $SO/parasitics/SS.spef "$SOLIBS"
state signoff_settings $SO/parasitics/SS.spef "$SOLIBS" CORRELATION_SIGNOFF_ORDER=1 CORRELATION_SIGNOFF_CHECKS=1
state joint_inputs_off $SO/parasitics/SS.spef "$SOLIBS" CORRELATION_SIGNOFF_ORDER=1 CORRELATION_SIGNOFF_CHECKS=1 CORRELATION_TIMER=tools/timer_joint_inputs_off.tcl

python3 scripts/correlation/spef_totals.py --nets $OUT/clock_nets.txt $OUT/route/global_route_ss.spef \
  build/grade/qpc_slice/final.spef $SO/parasitics/SS.spef > $OUT/spef_totals.md
python3 scripts/correlation/table.py --signoff $SO/timing/func/SS/sta.tsv > $OUT/table.md
