#!/usr/bin/env bash
# Simulator run of a testbench on a netlist
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 FILELIST TOP SEED [NAME=VALUE]... [+PLUSARG]..." >&2
  exit 2
fi

# Turn the kit models' paths and timing checks off, so that the netlist runs at
# zero delay. The models' delayed inputs then follow their pins.
exec "$(dirname "$0")/xbar_sim.sh" "$@" +nospecify
