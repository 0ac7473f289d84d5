#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

RESULTS=build/flow/results/asap7/lin_slice/base
PLACED_ODB=${PLACED_ODB:-$RESULTS/3_place.odb}
SYNTH_ODB=${SYNTH_ODB:-$RESULTS/1_synth.odb}
SLICE_ODB=${SLICE_ODB:-$RESULTS/6_final.odb}
SLICE_LEF=${SLICE_LEF:-build/flow/abstract/lin_slice/lin_slice.lef}
WORK=${CHECKS_DIR:-build/checks}/m6_negative
OPENROAD=${OPENROAD:-openroad}
failures=0

# A run must end with the given status and print both lines, the item's and the summary's
expect() {
  local name=$1 status=$2 item=$3 summary=$4
  shift 4
  "$OPENROAD" -exit -no_init -threads 2 -python "$@" > "$WORK/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "FAIL  $name: exit $got, $status expected (log: $WORK/$name.log)"
    failures=$((failures + 1))
  elif ! grep -q -- "$item" "$WORK/$name.log" || ! grep -q -- "$summary" "$WORK/$name.log"; then
    echo "FAIL  $name: no line '$item' or '$summary' (log: $WORK/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS  $name"
  fi
  grep -E "^(PASS|FAIL) (M6 reservation|m6_reservation)" "$WORK/$name.log" | sed 's/^/      /'
}

# INPUTS
# The flow's results are copied first, since a running flow may replace them.
rm -rf "$WORK"
mkdir -p "$WORK/good"
for input in "$PLACED_ODB" "$SYNTH_ODB" "$SLICE_ODB" "$SLICE_LEF"; do
  [ -f "$input" ] || { echo "FAIL  m6 negative: no good input at $input"; exit 1; }
done
cp "$PLACED_ODB" "$WORK/good/3_place.odb"
cp "$SYNTH_ODB" "$WORK/good/1_synth.odb"
cp "$SLICE_ODB" "$WORK/good/6_final.odb"
cp "$SLICE_LEF" "$WORK/good/lin_slice.lef"
good=$WORK/good
"$OPENROAD" -exit -no_init -threads 2 -python tests/checks/make_narrow_bundles.py \
  --placed-odb "$good/3_place.odb" --slice-lef "$good/lin_slice.lef" --out "$WORK/bad" \
  > "$WORK/make_narrow_bundles.log" 2>&1 \
  || { echo "FAIL  m6 negative: bad inputs not made (log: $WORK/make_narrow_bundles.log)"; exit 1; }
bad=$WORK/bad

# FLOORPLAN CHECK
settings=(--synth "$good/1_synth.odb" --config flow/lin_slice/config.mk)
expect floorplan_good 0 "^PASS M6 reservation" "^PASS: 0 of" \
  scripts/check_floorplan.py --odb "$good/3_place.odb" "${settings[@]}"
expect floorplan_28_tracks 1 "^FAIL M6 reservation" "^FAIL: 1 of" \
  scripts/check_floorplan.py --odb "$bad/slice_narrow_bundles.odb" "${settings[@]}"

# LAYOUT CHECK
expect layout_good 0 "^PASS m6_reservation lin_slice" "^PASS: 0 of" \
  scripts/check_layout.py --level lin_slice --odb "$good/6_final.odb" --lef "$good/lin_slice.lef"
expect layout_28_tracks 1 "^FAIL m6_reservation lin_slice" "^FAIL: 1 of" \
  scripts/check_layout.py --level lin_slice --odb "$good/6_final.odb" --lef "$bad/slice_narrow_bundles.lef"

echo "m6 negative: $failures failed"
[ "$failures" -eq 0 ]
