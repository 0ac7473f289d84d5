#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/checks/scan_shift_negative.sh SLICE_NETLIST [TOP_NETLIST]"
  exit 1
fi
slice=$1
top=${2:-}
PYTHON=${PYTHON:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${SCAN_BUILD:-build/scan}/negative
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Runs the scan check on a bad input and expects it to fail for the given reason
expect_failure() {
  local name=$1 reason=$2
  shift 2
  SCAN_BUILD=$work/$name "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL  $name: the scan check passed (log: $work/$name.log)"
    failed=$((failed + 1))
  elif ! grep -qE "$reason" "$work/$name.log"; then
    echo "FAIL  $name: the scan check failed without '$reason' (log: $work/$name.log)"
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -m 1 -E "$reason" "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

# Writes a copy of a netlist with one scan fault
make_fault() {
  local fault=$1 output=$2 level=$3
  shift 3
  $PYTHON scripts/scan_faults.py --cells "$work/cells.json" --top "$level" --netlist "$@" \
    --fault "$fault" --output "$output"
}

# CELL CLASSES FOR THE FAULTS
platform=$FLOW_HOME/platforms/asap7
libraries=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT RVT; do
    libraries+=($(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* | head -n 1))
  done
done
$PYTHON scripts/scan_chains.py models --liberty "${libraries[@]}" \
  --lef "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef \
  --models "$work/gate_models.v" --cells "$work/cells.json" > "$work/models.log" 2>&1 \
  || { echo "FAIL  cell classes (log: $work/models.log)"; exit 1; }

# MISSING INPUTS
expect_failure missing_netlist "netlist .* not found" scripts/scan_shift.sh lin_slice "$work/missing.v"
expect_failure missing_argument "usage" scripts/scan_shift.sh thaw_lin "$slice"

# SLICE FAULTS
# A cut and a swap are found by the trace. A clock gate whose test enable is tied low leaves
# the trace intact, and only the shift simulation finds it.
for fault in cut swap gate; do
  if ! make_fault $fault "$work/slice_$fault.v" lin_slice "$slice" > "$work/slice_$fault.fault.log" 2>&1; then
    echo "FAIL  slice_$fault: no fault written (log: $work/slice_$fault.fault.log)"
    failed=$((failed + 1))
  fi
done
expect_failure slice_cut "breaks after" scripts/scan_shift.sh lin_slice "$work/slice_cut.v"
expect_failure slice_swap "scan flops are on no chain" scripts/scan_shift.sh lin_slice "$work/slice_swap.v"
expect_failure slice_gate "^FAIL chain .* bit errors [1-9]" scripts/scan_shift.sh lin_slice "$work/slice_gate.v"

# TOP FAULTS
if [ -n "$top" ]; then
  expect_failure missing_slice_netlist "netlist .* not found" \
    scripts/scan_shift.sh thaw_lin "$top" "$work/missing.v"
  for fault in mix end; do
    if ! make_fault $fault "$work/top_$fault.v" thaw_lin "$top" "$slice" > "$work/top_$fault.fault.log" 2>&1; then
      echo "FAIL  top_$fault: no fault written (log: $work/top_$fault.fault.log)"
      failed=$((failed + 1))
    fi
  done
  expect_failure top_mix "crosses clocks" scripts/scan_shift.sh thaw_lin "$work/top_mix.v" "$slice"
  expect_failure top_end "ends on a synchroniser's first stage" \
    scripts/scan_shift.sh thaw_lin "$work/top_end.v" "$slice"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
