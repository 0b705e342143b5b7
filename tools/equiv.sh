#!/bin/sh
# Equivalence of a layout's netlist with the RTL, by eqcheck against the
# reference of gatesyn ref. The make rule passes the settings:
#   EQUIV_DIR      work folder; the netlist is EQUIV_DIR/in/netlist.v
#   EQUIV_TOP      top module
#   EQUIV_FILES    RTL sources, package first, from the root or absolute
#   EQUIV_LIBS     Liberty files
#   EQUIV_STAGES   stage folder of the synthesis run
#   EQUIV_CLOCKS   clock inputs
#   EQUIV_REMOVED  outputs that only the netlist has
#   EQUIV_HELD     inputs held at 0, as NAME NAME ..
#   EQUIV_WALL_S   time budget in seconds
#   EQUIV_THREADS  threads
# GATESYN and EQCHECK name the commands.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. Only exit 0 is a
# pass.
set -eu

root=$(pwd)
work=$(realpath "$EQUIV_DIR")
mkdir -p "$work/in"

libs=""
lib_args=""
for lib in $EQUIV_LIBS; do
  libs="$libs'$lib', "
  lib_args="$lib_args --lib $lib"
done
files=""
for file in $EQUIV_FILES; do
  case $file in
    /*) files="$files $file" ;;
    *) files="$files $root/$file" ;;
  esac
done
removed=""
for port in $EQUIV_REMOVED; do removed="$removed --remove-port $port"; done
clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
held=""
for port in $EQUIV_HELD; do held="$held$port: 0, "; done

rm -rf "$work/in/stages"
cp -r "$EQUIV_STAGES" "$work/in/stages"

cd "$work"
"${GATESYN:-gatesyn}" ref --top "$EQUIV_TOP" $lib_args $removed --findings in/ref.findings -o in/ref.v $files \
  > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {${held%, }}
hints: ['in/stages']
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
report_json: report.json
log_file: eqcheck.log
JOB

status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
