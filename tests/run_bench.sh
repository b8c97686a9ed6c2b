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
design=design.json
patch=""
defines=()
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --long) long=1 ;;
    --only) only="$2"; shift ;;
    --build-only) build_only=1 ;;
    --design) design="$2"; shift ;;
    --define) defines+=("$2"); shift ;;
    --extra) extra+=("$2"); shift ;;
    --patch) patch="$2"; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

# SOURCES AND RUNS
# The design file and signoff/sae.toml decide when they exist, so that this script runs what sign-off runs.
# A level's design file also gives the bench's defines.
[ "$design" = design.json ] || [ -f "$design" ] || { echo "design file $design not found"; exit 2; }
python3 - "$BUILD" "$design" "${defines[@]}" <<'EOF'
import json, pathlib, sys, tomllib
build = pathlib.Path(sys.argv[1])
defines = []
runs = ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=stalls +seed=3",
        "+test=registers", "+test=core_reset", "+test=reg_reset", "+test=resets +seed=1",
        "+test=resets +seed=2", "+test=framing", "+test=limits", "+test=config"]
long_runs = ["+test=long", "+test=change", "+test=crossing"]
rtl = sorted(str(p) for p in pathlib.Path("rtl").rglob("*.sv")) + sorted(str(p) for p in pathlib.Path("rtl").rglob("*.v"))
design = pathlib.Path(sys.argv[2])
if design.exists():
    config = json.loads(design.read_text())
    rtl = config["files"]
    runs = config.get("bench", {}).get("plusargs") or runs
    given = config.get("bench", {}).get("defines") or []
    defines = [f"{name}={value}" for name, value in given.items()] if isinstance(given, dict) else list(given)
defines += sys.argv[3:]
(build / "design.f").write_text("\n".join(rtl) + "\n")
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
(build / "defines.f").write_text("".join(f"+define+{define}\n" for define in defines))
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

# PATCHED COPY
# The patch names files as rtl/NAME, so the copy holds every file of the design's list under that name
if [ -n "$patch" ]; then
  [ -f "$patch" ] || { echo "patch $patch not found"; exit 2; }
  copy=$BUILD/copy
  rm -rf "$copy" && mkdir -p "$copy/rtl"
  xargs -a "$BUILD/design.f" cp -t "$copy/rtl/" || { echo "cannot copy the RTL of $design"; exit 2; }
  patch -p1 -s -d "$copy" < "$patch" || { echo "$patch does not apply to the RTL of $design"; exit 2; }
  changed=0
  while read -r file; do
    if ! cmp -s "$file" "$copy/rtl/$(basename "$file")"; then
      sed -i "s#^$file\$#$copy/rtl/$(basename "$file")#" "$BUILD/rtl.f"
      changed=$((changed + 1))
    fi
  done < "$BUILD/design.f"
  [ $changed -gt 0 ] || { echo "$patch changes no file of the RTL list"; exit 2; }
  echo "patch $patch: $changed files of the copy in $copy replace the design's"
fi

BENCH_FILES="tb/sae_stream_driver.sv tb/sae_map_checker.sv tb/sae_csr_driver.sv"

build() {
  local top=$1
  local folder=$BUILD/$top
  echo "building $top"
  [ -n "${BENCH_BUILD_RUN:-}" ] || { echo "no bench compiler is configured (BENCH_BUILD_RUN); run through make"; return 1; }
  { cat "$BUILD/defines.f" "$BUILD/rtl.f"; printf '%s\n' $BENCH_FILES "tb/$top.sv"; } > "$BUILD/$top.f"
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

for plusargs in "${extra[@]}"; do
  echo "$plusargs" >> "$BUILD/runs.txt"
done
[ -s "$BUILD/defines.f" ] && echo "defines: $(sed 's/^+define+//' "$BUILD/defines.f" | tr '\n' ' ')"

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
