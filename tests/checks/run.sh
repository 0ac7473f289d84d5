#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

RESULTS=build/flow/results/asap7
SLICE_ODB=${SLICE_ODB:-$RESULTS/lin_slice/base/6_final.odb}
TOP_ODB=${TOP_ODB:-$RESULTS/thaw_lin/base/6_final.odb}
SLICE_LEF=${SLICE_LEF:-build/flow/abstract/lin_slice/lin_slice.lef}
WORK=${CHECKS_DIR:-build/checks}/selftest
OPENROAD=${OPENROAD:-openroad}

passed=0
failed=0

record() {
  local name=$1 verdict=$2 reason=$3
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $reason (log: $WORK/$name.log)"
    grep -E '^(FAIL|PASS)' "$WORK/$name.log" 2>/dev/null | head -n 8 | sed 's/^/      /'
  fi
}

# A good input must pass every item, with a zero exit
expect_pass() {
  local name=$1
  shift
  "$@" > "$WORK/$name.log" 2>&1
  if [ $? -eq 0 ]; then
    record "$name" pass ""
  else
    record "$name" fail "a good input did not pass"
  fi
}

# A bad input must end non-zero, and with the named FAIL line where one is given
expect_fail() {
  local name=$1 line=$2
  shift 2
  "$@" > "$WORK/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    record "$name" fail "a bad input passed"
  elif [ -n "$line" ] && ! grep -q -- "$line" "$WORK/$name.log"; then
    record "$name" fail "exit $status, but no line '$line'"
  else
    record "$name" pass ""
  fi
}

layout() {
  "$OPENROAD" -exit -no_init -threads 2 -python scripts/check_layout.py "$@"
}

# Copies a file and applies one sed expression to the copy, which must change it
mutate() {
  local file=$1 expression=$2
  local copy=$WORK/rtl_mutated/$file
  sed "$expression" "rtl/$file" > "$copy"
  if cmp -s "rtl/$file" "$copy"; then
    echo "FAIL  selftest: '$expression' no longer changes rtl/$file"
    exit 1
  fi
}

fresh_rtl() {
  rm -rf "$WORK/rtl_mutated"
  cp -r rtl "$WORK/rtl_mutated"
}

# GOOD INPUTS
# The flow's results are copied first, since a running flow may replace them.
rm -rf "$WORK"
mkdir -p "$WORK/good"
for input in "$SLICE_ODB" "$TOP_ODB" "$SLICE_LEF"; do
  [ -f "$input" ] || { echo "FAIL  selftest: no good input at $input"; exit 1; }
done
cp "$SLICE_ODB" "$WORK/good/lin_slice.odb"
cp "$TOP_ODB" "$WORK/good/thaw_lin.odb"
cp "$SLICE_LEF" "$WORK/good/lin_slice.lef"
slice=$WORK/good/lin_slice.odb
top=$WORK/good/thaw_lin.odb
lef=$WORK/good/lin_slice.lef

# BAD LAYOUT INPUTS
"$OPENROAD" -exit -no_init -threads 2 -python tests/checks/make_bad_inputs.py --slice-odb "$slice" \
  --slice-lef "$lef" --top-odb "$top" --out "$WORK/bad" > "$WORK/make_bad_inputs.log" 2>&1 \
  || { echo "FAIL  selftest: bad inputs not made (log: $WORK/make_bad_inputs.log)"; exit 1; }
bad=$WORK/bad

# LAYOUT CHECKS
expect_pass layout_slice layout --level lin_slice --odb "$slice" --lef "$lef"
expect_pass layout_top layout --level thaw_lin --odb "$top"
expect_fail layout_slice_slvt "FAIL slvt_share lin_slice" \
  layout --level lin_slice --odb "$bad/slice_slvt.odb" --lef "$lef"
expect_fail layout_top_slvt "FAIL slvt_share thaw_lin" layout --level thaw_lin --odb "$bad/top_slvt.odb"
expect_fail layout_hold "FAIL hold_buffer_area" \
  layout --level lin_slice --odb "$bad/slice_hold.odb" --lef "$lef"
expect_fail layout_utilisation "FAIL utilisation" \
  layout --level lin_slice --odb "$bad/slice_utilisation.odb" --lef "$lef"
expect_fail layout_bundles_blocked "FAIL m6_reservation" \
  layout --level lin_slice --odb "$slice" --lef "$bad/slice_blocked.lef"
expect_fail layout_wire_in_bundle "FAIL m6_bundles_clear" \
  layout --level lin_slice --odb "$bad/slice_m6_wire.odb" --lef "$lef"
expect_fail layout_truncated_odb "" layout --level lin_slice --odb "$bad/slice_truncated.odb" --lef "$lef"
expect_fail layout_missing_odb "FAIL input" layout --level thaw_lin --odb "$WORK/missing.odb"
expect_fail layout_missing_lef "FAIL input" layout --level lin_slice --odb "$slice" --lef "$WORK/missing.lef"
expect_fail layout_no_lef "FAIL input" layout --level lin_slice --odb "$slice"
expect_fail layout_wrong_level "FAIL input" layout --level lin_slice --odb "$top" --lef "$lef"

# RESET SIMULATION
xcheck() {
  bash scripts/reset_xcheck.sh --rtl "$WORK/rtl_mutated" --out "$WORK/$1"
}

expect_pass xcheck_rtl bash scripts/reset_xcheck.sh --out "$WORK/xcheck_rtl"

fresh_rtl
mutate csr_bank.sv 's/(threshold_write | ~rst_n)/(threshold_write)/'
expect_fail xcheck_top_gate "u_threshold_gate: gate enable is 0 in reset" xcheck xcheck_top_gate

fresh_rtl
mutate slice_update_engine.sv 's/(busy | !rst_n)/(busy)/'
expect_fail xcheck_slice_gate "u_engine.u_gate: gate enable is x in reset" xcheck xcheck_slice_gate

fresh_rtl
mutate thaw_lin.sv "s/assign scan_out = {1'b0, scan_chain\[8\]};/assign scan_out = {1'bz, scan_chain[8]};/"
expect_fail xcheck_output_z "scan_out is z" xcheck xcheck_output_z

# A clock gate that only synthesis sees leaves one bank unsimulated
fresh_rtl
spare='  clock_gate u_spare_gate (.clk (reg_clk), .en (scan_en), .test_en (scan_en), .gclk (spare_clk));'
mutate csr_port.sv "s/^endmodule\$/\`ifdef SYNTHESIS\n  logic spare_clk;\n$spare\n\`endif\nendmodule/"
expect_fail xcheck_bank_count "banks checked, but the RTL has" xcheck xcheck_bank_count

fresh_rtl
rm "$WORK/rtl_mutated/macro/fakeregfile_128x64.sv"
expect_fail xcheck_missing_model "no SRAM model" xcheck xcheck_missing_model

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
