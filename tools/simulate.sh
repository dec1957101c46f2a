#!/bin/bash
set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 rtl|netlist TOP LOG SOURCE... (a source may be +incdir+DIR)" >&2
  exit 2
fi
mode=$1
top=$2
log=$3
shift 3

# Every run is four-state from unknown values, and fails on $error, a failed
# assertion or a build error.
options=(--timescale 1ns/1ps --top "$top" --seed "${SEED:-1}")
case $mode in
  rtl)
    ;;
  netlist)
    # The kit's cell models run without their specify blocks, so the netlist
    # simulates with zero delays.
    options+=(-nospecify)
    ;;
  *)
    echo "$0: mode must be rtl or netlist, not $mode" >&2
    exit 2
    ;;
esac

"${SIM:-poppy}" sim "${options[@]}" "$@" > "$log" 2>&1
