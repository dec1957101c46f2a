#!/bin/bash
set -u
cd "$(dirname "$0")/.."

report=$1
logs=$2

rm -f "$report"
mkdir -p "$logs" "$(dirname "$report")"
log=$logs/four_state.log

miss() {
  { echo "miss: $1"; echo "four-state: MISS"; } >> "$report"
  cat "$report"
  exit 1
}

# SIMULATION
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || miss "design.json lists no RTL"
echo "rtl ${#sources[@]} files from design.json" > "$report"
timeout 1800 tools/simulate.sh rtl four_state_tb "$log" \
  "${sources[@]}" rtl/macros/*.v tb/models/*.v tb/checks/four_state_tb.sv
code=$?

# REPORT
grep -E "^(four-state:|not seen:)" "$log" >> "$report"
grep -E "^[0-9]+: .* is " "$log" >> "$report"
if [ "$code" -ne 0 ]; then
  grep -m 10 -i "error" "$log" >> "$report"
  miss "the simulation ended with code $code, see $log"
fi
if ! grep -qE "^four-state: [1-9][0-9]* samples, 0 unknown control values$" "$log"; then
  miss "no clean summary in $log"
fi
echo "four-state: pass" >> "$report"
cat "$report"
