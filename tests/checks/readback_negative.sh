#!/usr/bin/env bash
# Feeds scripts/readback_views.py the slice's hand-off views as made, which must pass, and
# copies of them with one fault each, which must fail with the named line: a LEF that OpenROAD
# cannot read, a LEF whose outline the GDS does not have, a Liberty view that OpenSTA cannot
# read, and a GDS in which one pin's label names another pin. The slice's views are used for
# their size; the top's views as made are read back by `make views-check`.
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/../.."
views=${1:-build/views}
[[ $views == /* ]] || views=$caller/$views
work=${READBACK_NEGATIVE_WORK:-build/checks/readback_negative}
failures=0

for file in lin_slice.lef lin_slice_SS.lib lin_slice.gds; do
  if [ ! -r "$views/lin_slice/$file" ]; then
    echo "FAIL  readback negative: missing input $views/lin_slice/$file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# A fresh copy of the slice's LEF, SS Liberty and GDS in $work/$1/lin_slice
copy_slice() {
  mkdir -p "$work/$1/lin_slice"
  cp "$views"/lin_slice/lin_slice.{lef,gds} "$views"/lin_slice/lin_slice_SS.lib "$work/$1/lin_slice/"
}

# One sed expression on one file of a case, which must change it
edit() {
  local file=$1 expression=$2
  cp "$file" "$file.orig"
  sed -i "$expression" "$file"
  if cmp -s "$file" "$file.orig"; then
    echo "FAIL  readback negative: '$expression' does not change $file"
    failures=$((failures + 1))
  fi
  rm -f "$file.orig"
}

expect() {
  local name=$1 status=$2 line=$3
  shift 3
  python3 scripts/readback_views.py "$@" --levels lin_slice --corners SS > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "FAIL  $name: exit $got, $status expected (log: $work/$name.log)"
    failures=$((failures + 1))
  elif ! grep -q -- "$line" "$work/$name.log"; then
    echo "FAIL  $name: no line '$line' (log: $work/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS  $name"
  fi
}

copy_slice good
expect good 0 "PASS  views read back: 0 items fail" "$work/good"

copy_slice lef_syntax
edit "$work/lef_syntax/lin_slice/lin_slice.lef" '0,/^    DIRECTION INPUT ;$/s//    DIRECTION SIDEWAYS ;/'
expect lef_syntax 1 "FAIL  lin_slice LEF in OpenROAD" "$work/lef_syntax"

copy_slice lef_size
edit "$work/lef_size/lin_slice/lin_slice.lef" 's/^  SIZE \([0-9.]*\) BY /  SIZE 80 BY /'
expect lef_size 1 "FAIL  lin_slice GDS against its LEF" "$work/lef_size"

copy_slice lib_syntax
edit "$work/lib_syntax/lin_slice/lin_slice_SS.lib" '0,/^ *cell *(/s/cell *(/cell ((/'
expect lib_syntax 1 "FAIL  lin_slice Liberty SS in OpenSTA" "$work/lib_syntax"

copy_slice gds_label
python3 - "$work/gds_label/lin_slice/lin_slice.gds" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
changed = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        if shape.text_string == "clk":
            shape.text_string = "clk_x"
            changed += 1
if changed != 1:
    sys.exit(f"{changed} labels 'clk', one expected")
layout.write(sys.argv[1])
EOF
[ $? -eq 0 ] || { echo "FAIL  gds_label: the GDS copy was not made"; failures=$((failures + 1)); }
expect gds_label 1 "FAIL  lin_slice GDS against its LEF: .*not: \['clk'\]" "$work/gds_label"

if [ "$failures" -ne 0 ]; then
  echo "FAIL  readback negative: $failures cases"
  exit 1
fi
echo "PASS  readback negative: every case as expected"
