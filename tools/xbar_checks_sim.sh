#!/usr/bin/env bash
# Simulator run of a check's testbench
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 FILELIST TOP [NAME=VALUE]..." >&2
  exit 2
fi
list=$1
top=$2
shift 2
threads=${CHECK_THREADS:-4}

# turn NAME=VALUE into parameters of the top
parameters=()
for word in "$@"; do
  case $word in
    *=*) parameters+=("-G$word") ;;
    *) echo "$0: not NAME=VALUE: $word" >&2; exit 2 ;;
  esac
done

# Four states, so that an unknown value reaches the testbench as X
exec poppy sim -f "$list" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps "${parameters[@]}"
