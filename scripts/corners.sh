#!/bin/bash
set -u
cd "$(dirname "$0")/.."

name=$1
script=$2
report=$3
logs=$4
routed_def=$5
placed_def=$6
spef_pattern=$7
shift 7
corners=("$@")

rm -f "$report"
mkdir -p "$logs" "$(dirname "$report")"

# LAYOUT
# The routed layout is timed with its own extraction at every corner. Only
# when there is none yet is the placed one timed, with estimated wires.
if [ -f "$routed_def" ]; then
  def=$routed_def
  routed=1
elif [ -f "$placed_def" ]; then
  def=$placed_def
  routed=0
else
  { echo "miss: no layout at $routed_def or $placed_def"; echo "$name: MISS"; } | tee "$report"
  exit 1
fi

# CORNERS
# One session a corner, because a forwarded clock's latency mixes corners
# when several are loaded.
missed=()
for corner in "${corners[@]}"; do
  part=$report.$corner
  log=$logs/${name}_$corner.log
  rm -f "$part"
  spef=""
  if [ $routed -eq 1 ]; then
    spef=${spef_pattern//CORNER/$corner}
    if [ ! -f "$spef" ]; then
      echo "corner $corner: no extraction at $spef" >> "$report"
      missed+=("$corner")
      continue
    fi
  fi
  CORNERS=$corner DEF_FILE=$def SPEF_FILE=$spef REPORT_FILE=$part \
    timeout 3600 "${OPENROAD:-openroad}" -no_splash -exit "$script" > "$log" 2>&1
  code=$?
  if [ -s "$part" ] && tail -n 1 "$part" | grep -q "^corner $corner: "; then
    cat "$part" >> "$report"
  else
    echo "corner $corner: did not finish (code $code), see $log" >> "$report"
  fi
  if [ $code -ne 0 ] || ! tail -n 1 "$part" 2>/dev/null | grep -q "^corner $corner: pass$"; then
    missed+=("$corner")
  fi
  rm -f "$part"
  echo >> "$report"
done

if [ ${#missed[@]} -gt 0 ]; then
  echo "$name: MISS at ${missed[*]}" >> "$report"
  cat "$report"
  exit 1
fi
echo "$name: pass" >> "$report"
cat "$report"
