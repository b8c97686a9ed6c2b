#!/bin/sh
set -e
build=$(realpath "$1")
netlist=$(realpath "$2")
root=$(pwd)
mkdir -p "$build/equivalence"
cp "$netlist" "$build/equivalence/netlist.v"

parameters=""
for assignment in $SYNTH_PARAMETERS; do
    parameters="$parameters -G $assignment"
done
libraries=""
for lib in $SYNTH_LIBS; do
    libraries="$libraries --lib $lib"
done
gatesyn ref --top "$SYNTH_TOP" $parameters $libraries --remove-port scan_out \
    --findings "$build/equivalence/findings.txt" -o "$build/equivalence/reference.v" $SYNTH_RTL

quoted=""
for lib in $SYNTH_LIBS; do
    quoted="$quoted'$lib', "
done
cat > "$build/equivalence/job.yaml" <<JOB
input_paths:
  - ['equivalence/reference.v', 'equivalence/reference.v.boxes']
  - ['equivalence/netlist.v', 'equivalence/reference.v.boxes']
verilog_design1_top: '$SYNTH_TOP'
verilog_design2_top: '$SYNTH_TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['synth/stages']
budget_wall_s: $EQCHECK_WALL
threads: ${EQCHECK_THREADS:-8}
report_json: equivalence/report.json
log_file: equivalence/eqcheck.log
JOB
cd "$build"
eqcheck --config equivalence/job.yaml
