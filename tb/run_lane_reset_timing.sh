#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/probe
mkdir -p "$build"

# SOURCES AND PERIOD FROM THE DESIGN DESCRIPTION
mapfile -t sources < <(python3 -c '
import glob, json
design = json.load(open("design.json"))
names = design["files"] + design["bench"]["files"]
for name in names:
    for path in sorted(glob.glob(name)) or [name]:
        print(path)
')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$build/obj" --top-module lane_reset_timing_tb -o probe "${sources[@]}" \
    tb/checks/lane_reset_timing_tb.sv > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "the lane reset timing probe does not build, see $build/build.log"
  exit 1
fi

# RUN
log="$build/lane_reset_phase.log"
"$build/obj/probe" +verilator+seed+1 +test=lane_reset_phase "+period_ns=$period" > "$log" 2>&1
code=$?
grep "^PROBE " "$log" | tail -n 3
grep -m 5 "^ERROR" "$log"
if [ $code -ne 0 ] || grep -q -E "^ERROR|BENCH FAIL|%Error|%Fatal" "$log" || ! grep -q "^BENCH PASS" "$log"; then
  echo "FAIL lane reset timing, see $log"
  exit 1
fi
echo "pass lane reset timing"
