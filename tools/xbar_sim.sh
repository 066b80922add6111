#!/usr/bin/env bash
# Simulator run of one testbench
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 FILELIST TOP SEED [NAME=VALUE]... [+PLUSARG]..." >&2
  exit 2
fi
list=$1
top=$2
seed=$3
shift 3

# sort the remaining words into parameters and plusargs
options=()
for word in "$@"; do
  case $word in
    +*) options+=("$word") ;;
    *=*) options+=("-G$word") ;;
    *) echo "$0: neither NAME=VALUE nor +PLUSARG: $word" >&2; exit 2 ;;
  esac
done

exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 1 --build-threads 1 \
  --timescale 1ns/1ps "${options[@]}"
