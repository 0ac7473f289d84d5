#!/usr/bin/env bash
# Feeds scripts/check_views.py the top's hand-off views as made, which must pass, and copies of
# them with one fault each, which must fail with the named line. The slice's views as made
# must fail too while its Liberty views declare the supplies as signal pins. The GDS and SPEF
# files are not copied; the checksum case makes its own small SHA256SUMS.
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/../.."
views=${1:-build/views}
[[ $views == /* ]] || views=$caller/$views
work=${VIEWS_NEGATIVE_WORK:-build/checks/views_negative}
failures=0

for file in thaw_lin/thaw_lin.lef thaw_lin/thaw_lin.v thaw_lin/thaw_lin_SS.lib thaw_lin/thaw_lin_TT.lib \
  thaw_lin/thaw_lin_FF.lib lin_slice/lin_slice_SS.lib lin_slice/lin_slice.lef lin_slice/lin_slice.v; do
  if [ ! -r "$views/$file" ]; then
    echo "FAIL  views negative: missing input $views/$file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# A fresh copy of the top's views (without GDS and SPEF) in $work/$1/thaw_lin
copy_top() {
  mkdir -p "$work/$1/thaw_lin"
  cp "$views"/thaw_lin/thaw_lin.{lef,v} "$views"/thaw_lin/thaw_lin_{SS,TT,FF}.lib "$work/$1/thaw_lin/"
}

# One sed expression on one file of a case, which must change it
edit() {
  local file=$1 expression=$2
  cp "$file" "$file.orig"
  sed -i "$expression" "$file"
  if cmp -s "$file" "$file.orig"; then
    echo "FAIL  views negative: '$expression' does not change $file"
    failures=$((failures + 1))
  fi
  rm -f "$file.orig"
}

expect() {
  local name=$1 status=$2 line=$3
  shift 3
  python3 scripts/check_views.py "$@" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "FAIL  $name: exit $got, $status expected (log: $work/$name.log)"
    failures=$((failures + 1))
  elif [ -n "$line" ] && ! grep -q -- "$line" "$work/$name.log"; then
    echo "FAIL  $name: no line '$line' (log: $work/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS  $name"
  fi
}

copy_top good
expect good 0 "PASS  views: 0 items fail" "$work/good" --levels thaw_lin --no-sums

copy_top lef_pin
edit "$work/lef_pin/thaw_lin/thaw_lin.lef" '0,/^  PIN scan_out\[3\]$/s//  PIN scan_out_x/;s/^  END scan_out\[3\]$/  END scan_out_x/'
expect lef_pin 1 "FAIL  thaw_lin LEF and netlist" "$work/lef_pin" --levels thaw_lin --no-sums

copy_top lef_supply
edit "$work/lef_supply/thaw_lin/thaw_lin.lef" '/^  PIN VSS$/,/^  END VSS$/s/USE GROUND/USE SIGNAL/'
expect lef_supply 1 "FAIL  thaw_lin LEF supplies" "$work/lef_supply" --levels thaw_lin --no-sums

copy_top lib_bus
edit "$work/lib_bus/thaw_lin/thaw_lin_TT.lib" '0,/bit_from : \([0-9]*\);/s//bit_from : 1\1;/'
expect lib_bus 1 "FAIL  thaw_lin Liberty TT and netlist" "$work/lib_bus" --levels thaw_lin --no-sums

copy_top lib_direction
edit "$work/lib_direction/thaw_lin/thaw_lin_FF.lib" '0,/direction : output;/s//direction : input;/'
expect lib_direction 1 "FAIL  thaw_lin Liberty FF directions" "$work/lib_direction" --levels thaw_lin --no-sums

copy_top lib_supply
edit "$work/lib_supply/thaw_lin/thaw_lin_SS.lib" '0,/^    bus("adc_a_code") {/s//    pin("VDD") {\n      direction : input;\n    }\n&/'
expect lib_supply 1 "FAIL  thaw_lin Liberty SS supplies" "$work/lib_supply" --levels thaw_lin --no-sums

copy_top netlist_port
edit "$work/netlist_port/thaw_lin/thaw_lin.v" '0,/^ *input rst_n;$/s//  input rst_n_x;/'
expect netlist_port 1 "FAIL  thaw_lin netlist" "$work/netlist_port" --levels thaw_lin --no-sums

copy_top missing
rm "$work/missing/thaw_lin/thaw_lin_TT.lib"
expect missing 1 "FAIL  thaw_lin files" "$work/missing" --levels thaw_lin --no-sums

copy_top sums
(cd "$work/sums" && sha256sum thaw_lin/* > SHA256SUMS)
expect sums_good 0 "PASS  checksums" "$work/sums" --levels thaw_lin
echo "// changed" >> "$work/sums/thaw_lin/thaw_lin.v"
expect sums_bad 1 "FAIL  checksums" "$work/sums" --levels thaw_lin

mkdir -p "$work/slice/lin_slice"
cp "$views"/lin_slice/lin_slice.{lef,v} "$views"/lin_slice/lin_slice_SS.lib "$work/slice/lin_slice/"
# pg_pin("VDD") is a supply pin; only a pin("VDD") group declares it as a signal pin.
if grep -Eq '(^|[^_])pin\("VDD"\)' "$work/slice/lin_slice/lin_slice_SS.lib"; then
  expect slice_supplies 1 "FAIL  lin_slice Liberty SS supplies" "$work/slice" --levels lin_slice \
    --corners SS --no-sums
else
  expect slice_supplies 0 "PASS  lin_slice Liberty SS supplies" "$work/slice" --levels lin_slice \
    --corners SS --no-sums
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL  views negative: $failures cases"
  exit 1
fi
echo "PASS  views negative: every case as expected"
