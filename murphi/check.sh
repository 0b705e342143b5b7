#!/bin/bash
# Check one Murphi model with rumur: check.sh [-f PATTERN] MODEL.m OUTDIR RUN [CONST=VALUE ...]
set -u

# With -f the run passes only when the verifier reports an error and the
# first one matches PATTERN (an extended regular expression naming the
# property). Two threads may find different errors first, so a pattern can
# list every property that the same fault breaks.
expect=
if [ "${1:-}" = "-f" ]; then
    expect=$2
    shift 2
fi

model=$1
outdir=$2
run=$3
shift 3

threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
cc=${MODEL_CC:-gcc}

fail() {
    echo "$run: FAIL ($1)"
    exit 1
}

command -v rumur >/dev/null || fail "rumur not found, install it with apt-get install -y rumur"
command -v "$cc" >/dev/null || fail "$cc not found"
[ -f "$model" ] || fail "no model $model"
mkdir -p "$outdir" || fail "cannot create $outdir"

# Constants are set by rewriting their declaration, so a name that is not
# declared must stop the run rather than leave the default in place.
src=$outdir/$run.m
cp "$model" "$src"
for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    grep -Eq "^  $name +:" "$src" || fail "constant $name not declared in $model"
    sed -i -E "s/^(  $name +: *)[^;]*;/\1$value;/" "$src"
    grep -Eq "^  $name +: *$value;" "$src" || fail "constant $name not set"
done

log=$outdir/$run.log
rumur --threads "$threads" --deadlock-detection stuck \
      --output "$outdir/$run.c" "$src" > "$outdir/$run.rumur.log" 2>&1 \
    || fail "rumur rejected the model, see $outdir/$run.rumur.log"
"$cc" -O2 -mcx16 -o "$outdir/$run" "$outdir/$run.c" -lpthread \
      > "$outdir/$run.cc.log" 2>&1 \
    || fail "verifier did not compile, see $outdir/$run.cc.log"

start=$(date +%s)
timeout "$time_limit" "$outdir/$run" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -nE 's/^\s*([0-9]+) states, .*/\1/p' "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
    fail "no answer within ${time_limit} s"
fi
found=no
grep -q "No error found" "$log" && found=none
grep -Eq "^\s*[0-9]+ error\(s\) found" "$log" && found=error

# The first failed property, as the verifier names it
reason=$(grep -m 1 -E "Assertion failed|invariant .* failed|liveness property .* violated|deadlock|not hit|undefined value|overflow|out of range|Error" "$log" \
         | sed -E 's/^\s+//')

if [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && [ "$found" = none ] && [ -n "$states" ]; then
        echo "$run: pass ($states states, ${seconds} s)"
        exit 0
    fi
    fail "${reason:-verifier exit $status, see $log}; ${states:-?} states, ${seconds} s, trace in $log"
fi

if [ "$found" = none ]; then
    fail "expected \"$expect\" to fail, but no error found; ${states:-?} states, ${seconds} s"
fi
if [ "$status" -ne 0 ] && [ "$found" = error ] && echo "$reason" | grep -Eq -- "$expect"; then
    property=$(echo "$reason" | sed -E 's/^Assertion failed: [^ ]+: //; s/:$//')
    echo "$run: pass (fails as expected: $property; ${states:-?} states, ${seconds} s)"
    exit 0
fi
fail "expected \"$expect\" to fail, got ${reason:-verifier exit $status}; ${states:-?} states, ${seconds} s, trace in $log"
