#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
BUILD=${BENCH_BUILD:-build/bench}
PERIOD_NS=0.909
JOBS=${BENCH_JOBS:-4}
RUN_SECONDS=300
mkdir -p "$BUILD/logs"

long=0
only=""
build_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --long) long=1 ;;
    --only) only="$2"; shift ;;
    --build-only) build_only=1 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

# SOURCES AND RUNS
# design.json and signoff/sae.toml decide when they exist, so that this script runs what sign-off runs
python3 - "$BUILD" <<'EOF'
import json, pathlib, sys, tomllib
build = pathlib.Path(sys.argv[1])
runs = ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=stalls +seed=3",
        "+test=registers", "+test=core_reset", "+test=reg_reset", "+test=resets +seed=1",
        "+test=resets +seed=2", "+test=framing", "+test=limits", "+test=config"]
long_runs = ["+test=long", "+test=change", "+test=crossing"]
rtl = sorted(str(p) for p in pathlib.Path("rtl").rglob("*.sv")) + sorted(str(p) for p in pathlib.Path("rtl").rglob("*.v"))
design = pathlib.Path("design.json")
if design.exists():
    config = json.loads(design.read_text())
    rtl = config["files"]
    runs = config.get("bench", {}).get("plusargs") or runs
signoff = pathlib.Path("signoff/sae.toml")
if signoff.exists():
    settings = tomllib.loads(signoff.read_text())
    for extra in settings.get("extra_bench", []):
        if extra.get("top") == "sae_tb_long":
            long_runs = extra.get("plusargs", long_runs)
    for macro in settings.get("macro", []):
        rtl += [model for model in macro.get("model", []) if model not in rtl]
rtl.append(str(build / "cells.v"))
(build / "rtl.f").write_text("\n".join(rtl) + "\n")
(build / "runs.txt").write_text("\n".join(runs) + "\n")
(build / "long_runs.txt").write_text("\n".join(long_runs) + "\n")
EOF
[ $? -eq 0 ] || { echo "cannot read the source and run lists"; exit 2; }

# Kit cells that the RTL instantiates, modelled from their Liberty function
cat > "$BUILD/cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS

if [ -n "${RTL_FILES:-}" ]; then
  printf '%s\n' $RTL_FILES > "$BUILD/rtl.f"
fi

BENCH_FILES="tb/sae_stream_driver.sv tb/sae_map_checker.sv tb/sae_csr_driver.sv"

build() {
  local top=$1
  local folder=$BUILD/$top
  echo "building $top"
  [ -n "${BENCH_BUILD_RUN:-}" ] || { echo "no bench compiler is configured (BENCH_BUILD_RUN); run through make"; return 1; }
  { cat "$BUILD/rtl.f"; printf '%s\n' $BENCH_FILES "tb/$top.sv"; } > "$BUILD/$top.f"
  rm -f "$folder/$top"
  "$BENCH_BUILD_RUN" --top "$top" --files "$BUILD/$top.f" --out "$folder" --incdir tb --jobs "$JOBS" \
    > "$BUILD/logs/build_$top.log" 2>&1
  if [ ! -x "$folder/$top" ]; then
    tail -30 "$BUILD/logs/build_$top.log"
    echo "build of $top failed"
    return 1
  fi
}

passed=0
failed=0

run() {
  local top=$1
  local plusargs=$2
  local name
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  local log="$BUILD/logs/$top.$name.log"
  local start end status verdict last
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" "$BUILD/$top/$top" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  verdict=FAIL
  # The simulator's own closing lines follow the verdict
  last=$(sed -n -e '/^- .*Verilog \$finish/q' -e '/^- S i m u l a t i o n/q' -e p "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-4s %-32s %6.1f s  %s\n' "$verdict" "$top $name" "$(echo "$end - $start" | bc)" \
    "$(grep -m1 -E 'BENCH FAIL|^ERROR |%Error' "$log" | cut -c1-110)"
  grep '^FIGURE' "$log" | sed 's/^/     /'
}

build sae_tb || { echo "0 passed, 1 failed"; exit 1; }
if [ $long -eq 1 ]; then
  build sae_tb_long || { echo "0 passed, 1 failed"; exit 1; }
fi
[ $build_only -eq 1 ] && exit 0

total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  case "$plusargs" in *"$only"*) run sae_tb "$plusargs" ;; esac
done < "$BUILD/runs.txt"
total_end=$(date +%s.%N)
printf 'main bench: %.1f s in all\n' "$(echo "$total_end - $total_start" | bc)"

if [ $long -eq 1 ]; then
  while read -r plusargs; do
    [ -z "$plusargs" ] && continue
    case "$plusargs" in *"$only"*) run sae_tb_long "$plusargs" ;; esac
  done < "$BUILD/long_runs.txt"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
