#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
BUILD=${HANDSHAKE_BUILD:-build/handshake}
RUN_SECONDS=300
CELL_MODELS=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell

patch=""
name=rtl
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch=$2; name=$(basename "$2" .patch); shift ;;
    --design) design=$2; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

work=$BUILD/$name
rm -rf "$work"
mkdir -p "$work"

give_up() {
  echo "FAIL handshake $name: $1"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || give_up "no simulator is configured (SIM_RUN)"

# CELL MODELS
# The RTL instantiates the LVT clock gate, and the kit has Verilog for its RVT cells only
sequential="$CELL_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$sequential" ] || give_up "no cell model $sequential"
sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "$sequential" > "$work/cells_L.v"

# SOURCES
# A level's design file names its patched copy of the RTL and gives the bench's defines
[ -f "$design" ] || give_up "no design file $design"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$work/design.f" \
  || give_up "cannot read the RTL list from $design"
defines=()
while read -r define; do
  [ -n "$define" ] && defines+=(--define "$define")
done < <(python3 -c '
import json, sys
given = json.load(open(sys.argv[1])).get("bench", {}).get("defines") or []
print("\n".join(f"{name}={value}" for name, value in given.items()) if isinstance(given, dict) else "\n".join(given))' "$design")

# The patch names files as rtl/NAME, so the copy holds every file of the list under that name
if [ -n "$patch" ]; then
  [ -f "$patch" ] || give_up "patch $patch not found"
  mkdir -p "$work/copy/rtl"
  xargs -a "$work/design.f" cp -t "$work/copy/rtl/" || give_up "cannot copy the RTL of $design"
  patch -p1 -s -d "$work/copy" < "$patch" || give_up "$patch does not apply to the RTL of $design"
  changed=0
  while read -r file; do
    copy=$work/copy/rtl/$(basename "$file")
    if ! cmp -s "$file" "$copy"; then
      sed -i "s#^$file\$#$copy#" "$work/design.f"
      changed=$((changed + 1))
    fi
  done < <(cat "$work/design.f")
  [ $changed -gt 0 ] || give_up "$patch changes no file of the RTL list"
fi
while read -r file; do
  [ -f "$file" ] || give_up "missing source $file"
done < "$work/design.f"
{
  echo "+incdir+tb"
  cat "$work/design.f"
  echo rtl/models/fakeram_256x64.v
  echo rtl/models/fakeram7_256x32.v
  echo "$work/cells_L.v"
  echo tb/sae_stream_driver.sv
  echo tb/sae_map_checker.sv
  echo tb/sae_csr_driver.sv
  echo tests/handshake_rules.sv
  echo tests/handshake_tb.sv
} > "$work/sources.f"

# RUN
log=$work/handshake.log
start=$(date +%s)
timeout "$RUN_SECONDS" "$SIM_RUN" --top handshake_tb --files "$work/sources.f" "${defines[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Both rules must have had something to judge, so a stimulus that never reaches them fails too.
copies=$(sed -n 's/^COVER snapshot copies \([0-9]*\).*/\1/p' "$log" | tail -n 1)
waits=$(sed -n 's/^COVER prefetch waits \([0-9]*\),.*/\1/p' "$log" | tail -n 1)
held=$(sed -n 's/^COVER prefetch waits [0-9]*, held cycles \([0-9]*\).*/\1/p' "$log" | tail -n 1)
sends=$(sed -n 's/^COVER config sends \([0-9]*\).*/\1/p' "$log" | tail -n 1)
grep -E '^(case|map_ready held|[0-9]+ rounds|[0-9]+ resets|[0-9]+ pairs|COVER|BENCH)' "$log" | sed 's/^/     /'
grep -E '^ERROR ' "$log" | head -n 3 | sed 's/^/     /'
rules=$(grep -E 'SNAPSHOT copy|PREFETCH strip read|CONFIG held bus' "$log" | head -n 3)
if [ -n "$rules" ]; then
  echo "$rules" | sed 's/^/     /'
  give_up "handshake rule broken, after $seconds s: $(echo "$rules" | head -n 1 | grep -o -E '(SNAPSHOT|PREFETCH|CONFIG) .*' | cut -c1-120)"
fi
if [ $status -eq 124 ]; then
  give_up "no end after $RUN_SECONDS s (log $log)"
fi
if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log"; then
  grep -q -E '^(BENCH|ERROR )' "$log" || grep -v -i warning "$log" | tail -n 15
  give_up "the run ended with status $status and no BENCH PASS (log $log)"
fi
if [ -z "$copies" ] || [ -z "$waits" ] || [ -z "$held" ] || [ -z "$sends" ]; then
  give_up "no COVER lines in $log"
fi
if [ "$copies" -eq 0 ] || [ "$waits" -eq 0 ] || [ "$sends" -eq 0 ]; then
  give_up "the stimulus never reached a rule: $copies snapshot copies, $waits prefetch waits, $sends configuration sends"
fi
echo "PASS handshake $name: $copies snapshot copies, $waits prefetch waits ($held held cycles) and $sends configuration sends judged, $seconds s"
