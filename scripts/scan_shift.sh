#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

level=${1:-}
case $level in
  lin_slice)
    [ $# -eq 2 ] || fail "usage: scripts/scan_shift.sh lin_slice NETLIST"
    netlists=("$2")
    clocks=clk,clk,clk,clk
    defines=()
    ;;
  thaw_lin)
    [ $# -eq 3 ] || fail "usage: scripts/scan_shift.sh thaw_lin TOP_NETLIST SLICE_NETLIST"
    netlists=("$2" "$3")
    clocks=clk,clk,clk,clk,reg_clk
    defines=(+define+SCAN_TOP)
    ;;
  *)
    fail "usage: scripts/scan_shift.sh lin_slice NETLIST | thaw_lin TOP_NETLIST SLICE_NETLIST"
    ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist not found or empty"
done

PYTHON=${PYTHON:-python3}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${SCAN_THREADS:-3}
build=${SCAN_BUILD:-build/scan}/$level
rm -rf "$build"
mkdir -p "$build/include"

# CELL MODELS
# Functions are the same at every corner, so the typical Liberty files serve.
platform=$FLOW_HOME/platforms/asap7
libraries=()
reads=""
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT RVT; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$library" ] || fail "no typical Liberty file for $family $vt"
    libraries+=("$library")
    reads+="read_liberty -ignore_miss_func $library; "
  done
done
lefs=("$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef)

start=$SECONDS
TMPDIR=/tmp yosys -q -l "$build/models.log" -p "$reads write_verilog -noattr $build/liberty_models.v" \
  || fail "Yosys could not model the Liberty cells (log: $build/models.log)"
$PYTHON scripts/scan_chains.py models --liberty "${libraries[@]}" --lef "${lefs[@]}" \
  --models "$build/gate_models.v" --cells "$build/cells.json" || fail "cell classes"
models_time=$((SECONDS - start))

# CHAINS
start=$SECONDS
$PYTHON scripts/scan_chains.py trace --cells "$build/cells.json" --top "$level" \
  --netlist "${netlists[@]}" --clocks "$clocks" --macro fakeregfile_128x64 \
  --header "$build/include/scan_chains.svh" --report "$build/chains.json" | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace of $level"
trace_time=$((SECONDS - start))

# SIMULATION
start=$SECONDS
timeout 3600 verilator --binary --timing -j "$THREADS" --top-module scan_shift_tb \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" -I"$build/include" \
  --Mdir "$build/obj" -o scan_shift \
  "$build/liberty_models.v" "$build/gate_models.v" rtl/macro/fakeregfile_128x64.sv \
  "${netlists[@]}" tests/scan_shift_tb.sv > "$build/verilate.log" 2>&1 \
  || fail "Verilator build (log: $build/verilate.log)"
build_time=$((SECONDS - start))

start=$SECONDS
timeout 1800 "$build/obj/scan_shift" +seed=${SCAN_SEED:-1} | tee "$build/shift.log"
status=${PIPESTATUS[0]}
shift_time=$((SECONDS - start))
echo "Run time: models ${models_time} s, trace ${trace_time} s, Verilator ${build_time} s, shift ${shift_time} s"
[ "$status" -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$build/shift.log" || fail "shift simulation of $level"
echo "SCAN SHIFT PASS: $level"
