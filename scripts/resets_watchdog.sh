#!/bin/bash
# The resets case's watchdog at the released clock and at the speed grade's:
# the healthy run must pass, and a copy of the bench whose ring clock stops
# in mid-sweep (a deliberate fault: every ring access then waits forever)
# must be ended by the watchdog within twice the healthy run's length.
#
#   scripts/resets_watchdog.sh DESIGN_JSON OUT [CASES_DIR]
#
# DESIGN_JSON names the RTL and the bench (a design file of the ECO or the
# speed grade); CASES_DIR, when given, replaces the cases folder of the copy
# (the self-test passes the locked copy of the case, whose fixed watchdog
# ends the healthy run at 833.333 ps). Prints one line a run and exits 1 when
# any run breaks its rule.
set -u
json=$1
out=$2
cases=${3:-}
periods="0.941176 0.833333"
stop_ns=200000            # the ring clock stops 200 us in, inside the sweep at both clocks
threads=4

rm -rf "$out"
mkdir -p "$out"
root=$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(d["bench"]["files"][-1].rsplit("/tb/",1)[0])' "$json") || exit 1
test -d "$root/tb" || { echo "FAIL: no bench under $root"; exit 1; }

build() {   # build NAME SRC
  local name=$1 src=$2
  python3 - "$json" "$root" "$src" > "$out/$name.files" <<'EOF' || return 1
import json, sys
d = json.load(open(sys.argv[1]))
root, src = sys.argv[2], sys.argv[3]
files = d["files"] + [f for f in d["bench"]["files"] if f not in d["files"]]
for f in files:
    print(src + f[len(root):] if f.startswith(root) else f)
for i in d["bench"]["inc"]:
    print("-I" + (src + i[len(root):] if i.startswith(root) else i))
EOF
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --top-module qpc_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/$name" $(grep -v '^-I' "$out/$name.files") \
    $(grep '^-I' "$out/$name.files") > "$out/$name.build.log" 2>&1 || return 1
  make -s -C "$out/$name" -f Vqpc_tb.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/$name.build.log" 2>&1
}

# The healthy copy, and the faulted one
cp -r "$root" "$out/healthy"
if [ -n "$cases" ]; then cp "$cases"/*.svh "$out/healthy/tests/cases/" || exit 1; fi
cp -r "$out/healthy" "$out/faulted"
python3 - "$out/faulted/tb/qpc_tb.sv" "$stop_ns" <<'EOF' || exit 1
import sys
path, stop = sys.argv[1], sys.argv[2]
text = open(path).read()
old = "    forever #2.5 ring_clk = ~ring_clk;\n"
if text.count(old) != 1:
    sys.exit("FAIL: the ring clock's generator was not found in the bench")
new = ("    // deliberate test bug: the ring clock stops\n"
       "    forever begin #2.5; if ($realtime < %s.0) ring_clk = ~ring_clk; end\n" % stop)
open(path, "w").write(text.replace(old, new))
EOF
build healthy "$out/healthy" || { echo "FAIL: the healthy bench did not build ($out/healthy.build.log)"; exit 1; }
build faulted "$out/faulted" || { echo "FAIL: the faulted bench did not build ($out/faulted.build.log)"; exit 1; }

fail=0
for period in $periods; do
  args="+test=resets +verilator+rand+reset+2 +verilator+seed+5 +period_ns=$period"
  "$out/healthy/bench" $args > "$out/healthy_$period.log" 2>&1
  "$out/faulted/bench" $args > "$out/faulted_$period.log" 2>&1
  used=$(sed -n 's/^run resets: .*, \([0-9]*\) cycles$/\1/p' "$out/healthy_$period.log")
  read_cycles=$(sed -n 's/.*a ring read of the top takes \([0-9]*\) clk cycles.*/\1/p' "$out/healthy_$period.log")
  stopped=$(sed -n 's/^BENCH FAIL: \[cycle \([0-9]*\)\] watchdog: run still going after \([0-9]*\) cycles$/\1 \2/p' \
    "$out/faulted_$period.log" | head -1)
  if ! grep -q '^BENCH PASS' "$out/healthy_$period.log" || [ -z "$used" ]; then
    echo "FAIL: healthy run at $period ns: $(grep -m1 '^BENCH FAIL' "$out/healthy_$period.log")"
    fail=1
    continue
  fi
  if [ -z "$stopped" ]; then
    echo "FAIL: faulted run at $period ns was not ended by the watchdog: $(tail -1 "$out/faulted_$period.log")"
    fail=1
    continue
  fi
  read at limit <<< "$stopped"
  verdict=pass
  if [ "$at" -gt $((2 * used)) ]; then verdict=FAIL; fail=1; fi
  printf '%s ns: ring read %s cycles, healthy run %s cycles; faulted run ended at cycle %s (limit %s, %.2f of the healthy run): %s\n' \
    "$period" "$read_cycles" "$used" "$at" "$limit" "$(echo "$at / $used" | bc -l)" "$verdict"
  grep -m1 '^BENCH FAIL' "$out/faulted_$period.log"
done
exit $fail
