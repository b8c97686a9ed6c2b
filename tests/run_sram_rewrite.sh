#!/usr/bin/env bash
# Runs the macro rewrite test on the project's models, and on the kit's with --kit, where it must fail.
set -u
cd "$(dirname "$0")/.."

BUILD=build/sram_rewrite
MODELS="rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x32.v"
if [ "${1:-}" = "--kit" ]; then
  BUILD=build/sram_rewrite_kit
  MODELS="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v $FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"
fi
mkdir -p "$BUILD"

[ -n "${BENCH_BUILD_RUN:-}" ] || { echo "FAIL sram rewrite: no bench compiler is configured (BENCH_BUILD_RUN); run through make"; exit 1; }
printf '%s\n' $MODELS rtl/sae_sram_256x64.sv rtl/sae_sram_256x32.sv tests/sram_rewrite_tb.sv > "$BUILD/files.f"
rm -f "$BUILD/obj/sram_rewrite_tb"
"$BENCH_BUILD_RUN" --top sram_rewrite_tb --files "$BUILD/files.f" --out "$BUILD/obj" > "$BUILD/build.log" 2>&1
[ -x "$BUILD/obj/sram_rewrite_tb" ] || { tail -20 "$BUILD/build.log"; echo "FAIL sram rewrite: build"; exit 1; }

"$BUILD/obj/sram_rewrite_tb" > "$BUILD/run.log" 2>&1
status=$?
grep -v "^- " "$BUILD/run.log"
if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$BUILD/run.log" && ! grep -q "BENCH FAIL\|%Error" "$BUILD/run.log"; then
  echo "PASS sram rewrite"
  exit 0
fi
echo "FAIL sram rewrite"
exit 1
