#!/usr/bin/env bash
# Usage: sby_expect.sh WORKDIR PASS|FAIL [PROPERTY]
# Compares the status of one finished sby task with the expected one. An
# expected FAIL must come from a counterexample to PROPERTY.

workdir=$1
expected=$2
property=$3
task=$(basename "$workdir")

if [ ! -s "$workdir/status" ]; then
  echo "$task: no status (expected $expected)"
  exit 1
fi

status=$(awk 'NR == 1 { print $1 }' "$workdir/status")
if [ "$status" != "$expected" ]; then
  echo "$task: $status (expected $expected)"
  grep -E 'summary:|DONE|ERROR' "$workdir/logfile.txt" | tail -8
  exit 1
fi

# Counterexample on the named assertion
if [ "$expected" = FAIL ] && [ -n "$property" ]; then
  if ! grep -Eq "summary: +failed assertion [^ ]*[.\\]$property at " "$workdir/logfile.txt"; then
    echo "$task: FAIL, but not on $property"
    grep 'failed assertion' "$workdir/logfile.txt"
    exit 1
  fi
fi

echo "$task: $status (expected $expected)"
