#!/usr/bin/env bash
set -u

top=""
files=""
arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift ;;
    --files) files=$2; shift ;;
    --define) arguments+=("-D$2"); shift ;;
    --param) arguments+=("-G$2"); shift ;;
    --plusarg) arguments+=("+$2"); shift ;;
    --no-timing) arguments+=(-nospecify) ;;
    --random-start) arguments+=("--two-state=random:$2"); shift ;;
    --random-module) arguments+=(--two-state-module "$2"); shift ;;
    *) echo "poppy_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

if [ -z "$top" ] || [ ! -f "$files" ]; then
  echo "poppy_sim.sh: --top and an existing --files list are needed" >&2
  exit 2
fi

exec poppy sim -f "$files" --top "$top" --threads 1 --build-threads 4 "${arguments[@]}"
