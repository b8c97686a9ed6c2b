#!/usr/bin/env bash
# Builds a bench into an executable with the simulator's Verilator-compatible compiler (poppy verilate).
# Usage: tools/bench_build.sh --top TOP --files LIST --out DIR [--incdir D] [--jobs N]
set -u

top=""
files=""
out=""
jobs=4
incdirs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift ;;
    --files) files=$2; shift ;;
    --out) out=$2; shift ;;
    --incdir) incdirs+=("-I$2"); shift ;;
    --jobs) jobs=$2; shift ;;
    *) echo "bench_build.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

if [ -z "$top" ] || [ -z "$out" ] || [ ! -f "$files" ]; then
  echo "bench_build.sh: --top, --out and an existing --files list are needed" >&2
  exit 2
fi

exec poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
  --top-module "$top" "${incdirs[@]}" -Mdir "$out" -o "$top" -f "$files"
