#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
CHECK_CYCLES=1000
CORE_PERIOD_PS=909
REG_PERIOD_PS=5000
RESET_PS=100000
RUN_SECONDS=600
CELL_MODELS=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell

netlist=""
patches=()
random_starts=3
name=rtl
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; name=netlist; shift ;;
    --patch) patches+=("$2"); name=patched; shift ;;
    --random-starts) random_starts=$2; shift ;;
    --name) name=$2; shift ;;
    --work) work=$2; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

work=${work:-build/checks/four_state/$name}
rm -rf "$work"
mkdir -p "$work"
failures=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    failures=$((failures + 1))
  fi
}

give_up() {
  echo "FAIL four-state $name: $1"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || give_up "no simulator is configured (SIM_RUN)"

# CELL MODELS
# The kit has Verilog for its RVT cells only. The LVT and SLVT models are the same text under the other
# suffixes, written into the work folder at run time.
[ -d "$CELL_MODELS" ] || give_up "no cell models in $CELL_MODELS"
: > "$work/cells.f"
for model in "$CELL_MODELS"/asap7sc7p5t_*.v "$CELL_MODELS"/empty.v; do
  [ -f "$model" ] || give_up "missing cell model $model"
  echo "$model" >> "$work/cells.f"
  for vt in L SL; do
    copy="$work/cells/$(basename "$model" .v)_$vt.v"
    mkdir -p "$work/cells"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    echo "$copy" >> "$work/cells.f"
  done
done

# SOURCES
parameters=()
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || give_up "netlist $netlist not found"
  width=$(grep -m1 -E '^\s*input\s*\[[0-9]+:0\]\s*scan_in\s*;' "$netlist" | sed -E 's/.*\[([0-9]+):0\].*/\1/')
  [ -n "$width" ] || give_up "no scan_in port found in $netlist"
  parameters+=(--define GATE --no-timing --param "SCAN_CHAINS=$((width + 1))")
  echo "$netlist" > "$work/design.f"
else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/design.f" \
    || give_up "cannot read the RTL list from design.json"
  # Patches apply in the order given, each to the result of the ones before it.
  if [ ${#patches[@]} -gt 0 ]; then
    mkdir -p "$work/copy"
    cp -r rtl "$work/copy/"
    for patch in "${patches[@]}"; do
      [ -f "$patch" ] || give_up "patch $patch not found"
      patch -p1 -s -d "$work/copy" < "$patch" || give_up "$patch does not apply to rtl/"
    done
    sed -i "s#^#$work/copy/#" "$work/design.f"
  fi
  for assignment in ${RTL_PARAMETERS:-}; do
    parameters+=(--param "$assignment")
  done
fi
parameters+=(--param "CHECK_CYCLES=$CHECK_CYCLES")
while read -r file; do
  [ -f "$file" ] || give_up "missing source $file"
done < "$work/design.f"
cat "$work/design.f" - "$work/cells.f" > "$work/sources.f" <<EOF
rtl/models/fakeram_256x64.v
rtl/models/fakeram7_256x32.v
tests/four_state_tb.sv
EOF

simulate() {
  local log=$1
  shift
  timeout "$RUN_SECONDS" "$SIM_RUN" --top four_state_tb --files "$work/sources.f" "${parameters[@]}" "$@" > "$log" 2>&1
}

# FOUR-STATE RUN
simulate "$work/four_state.log"
status=$?
if [ $status -ne 0 ] || ! grep -q '^END ' "$work/four_state.log"; then
  grep -v -i warning "$work/four_state.log" | tail -20
  give_up "the simulation stopped with status $status before its end (log $work/four_state.log)"
fi
grep '^reset released' "$work/four_state.log"

# The strip readies, map_valid and csr_ack must read 0 from the first clock edge of a reset, so these four
# are also checked while the reset is asserted.
judge() {
  local output=$1 phase=$2 minimum=$3 what=$4
  local line samples unknown first bits detail
  line=$(grep -m1 "^OUTPUT $output $phase " "$work/four_state.log")
  if [ -z "$line" ]; then
    result 1 "four-state $name $output $what: no result line in the log"
    return
  fi
  read -r _ _ _ _ samples _ unknown _ first _ bits <<< "$line"
  detail=""
  [ "$output" = scan_out ] && detail=", bits $bits (chain 0 on the right)"
  if [ "$samples" -lt "$minimum" ]; then
    result 1 "four-state $name $output $what: only $samples samples, at least $minimum expected"
  elif [ "$unknown" -ne 0 ]; then
    result 1 "four-state $name $output $what: X or Z in $unknown of $samples samples, first at $first ns$detail"
  else
    result 0 "four-state $name $output $what: known in all $samples samples"
  fi
}

for output in dwa_ready dwb_ready map_valid; do
  judge $output reset $((RESET_PS / CORE_PERIOD_PS - 1)) "in reset"
done
judge csr_ack reset $((RESET_PS / REG_PERIOD_PS - 1)) "in reset"
for output in dwa_ready dwb_ready map_valid map_last scan_out; do
  judge $output after $((CHECK_CYCLES - 1)) "after release"
done
judge csr_ack after $((CHECK_CYCLES * CORE_PERIOD_PS / REG_PERIOD_PS - 1)) "after release"
expected=$(sed -n 's/^SIGNATURE //p' "$work/four_state.log")
echo "NOTE four-state $name signature: $expected"

# RANDOM STARTS
# A run that starts the design from random values instead of X must give the same control outputs, cycle for cycle.
for seed in $(seq 1 "$random_starts"); do
  log="$work/random_$seed.log"
  simulate "$log" --random-start "$seed" --random-module sae_top
  status=$?
  signature=$(sed -n 's/^SIGNATURE //p' "$log")
  if [ $status -ne 0 ] || [ -z "$signature" ]; then
    result 1 "random start $seed $name: the simulation stopped with status $status before its end (log $log)"
  elif [ "$signature" != "$expected" ]; then
    result 1 "random start $seed $name: control outputs differ from the four-state run (signature $signature)"
  else
    result 0 "random start $seed $name: control outputs match the four-state run"
  fi
done

[ $failures -eq 0 ]
