#!/bin/bash
set -u
cd "$(dirname "$0")/.."

netlist=$1
report=$2
work=$3
logs=$4
cell_models=$5

rm -rf "$work" "$report"
mkdir -p "$work" "$logs" "$(dirname "$report")"
echo "netlist $netlist" > "$report"

miss() {
  { echo "miss: $1"; echo "scan shift: MISS"; } >> "$report"
  cat "$report"
  exit 1
}

[ -f "$netlist" ] || miss "no netlist at $netlist"
[ -f "$cell_models" ] || miss "no cell model list at $cell_models"

# CHAINS
# Lengths and inversions are traced from the netlist itself.
if ! NETLIST=$netlist CHAIN_TABLE=$work/chains.txt CHAIN_INCLUDE=$work/scan_chains.svh \
    timeout 1800 "${OPENROAD:-openroad}" -no_splash -exit scripts/scan_chains.tcl \
    > "$logs/scan_chains.log" 2>&1; then
  grep "^fault" "$work/chains.txt" >> "$report" 2>/dev/null
  miss "the chains could not be traced, see $logs/scan_chains.log"
fi

# SIMULATION
mapfile -t models < "$cell_models"
timeout 1800 tools/simulate.sh netlist scan_shift_tb "$logs/scan_shift.log" "+incdir+$work" \
  "${models[@]}" rtl/macros/*.v "$netlist" tb/checks/scan_shift_tb.sv
code=$?

# REPORT
chains=$(grep -c "^chain [0-9]* length" "$logs/scan_shift.log" 2>/dev/null)
passed=$(grep -c "^chain [0-9]* length .* pass$" "$logs/scan_shift.log" 2>/dev/null)
chains=${chains:-0}
passed=${passed:-0}
grep "^chain [0-9]* length" "$logs/scan_shift.log" >> "$report"
grep "^scan shift:" "$logs/scan_shift.log" >> "$report"
if [ "$code" -ne 0 ]; then
  grep -m 10 -i "error" "$logs/scan_shift.log" >> "$report"
  miss "the simulation ended with code $code, see $logs/scan_shift.log"
fi
if ! (( chains == 32 && passed == 32 )); then
  miss "$passed of 32 chains shifted their pattern ($chains reported)"
fi
echo "scan shift: pass" >> "$report"
cat "$report"
