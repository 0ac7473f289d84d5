#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=build/checks/reset_xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL reset_xcheck: $*"
  exit 1
}

# INPUTS
for tool in iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
model=$rtl/macro/fakeregfile_128x64.sv
[ -f "$model" ] || fail "no SRAM model at $model"
files=("$rtl"/*.sv "$model")
[ -f "$rtl/thaw_lin.sv" ] || fail "no top level at $rtl/thaw_lin.sv"
mkdir -p "$out"
rm -f "$out"/*.vvp "$out"/gated_banks.svh "$out"/*.log

# CLOCK GATES IN THE RTL
# Yosys elaborates the design on its own, with clock_gate kept as a cell, and counts them. The
# simulation must check exactly as many banks.
TMPDIR=/tmp yosys -q -l "$out/count.log" -p "read_slang ${files[*]} --top thaw_lin \
  --blackboxed-module clock_gate; select -count t:clock_gate" > /dev/null 2>&1 \
  || fail "Yosys cannot elaborate the RTL (see $out/count.log)"
gates=$(sed -n 's/^[[:space:]]*\([0-9]\+\) objects\.$/\1/p' "$out/count.log" | tail -n 1)
[ -n "$gates" ] && [ "$gates" -gt 0 ] || fail "no clock_gate count in $out/count.log"

# GATED BANKS
# The banks are found in Icarus's own elaboration of the design, and the checks of their
# registers are written from the RTL of each gate's module.
iverilog -g2012 -s thaw_lin -o "$out/design.vvp" "${files[@]}" > "$out/design.log" 2>&1 \
  || fail "Icarus cannot compile the RTL (see $out/design.log)"
python3 scripts/gated_banks.py --vvp "$out/design.vvp" --top thaw_lin --dut reset_xcheck.dut \
  --out "$out/gated_banks.svh" "${files[@]}" || fail "the gated banks cannot be listed"

# SIMULATION
iverilog -g2012 -s reset_xcheck -I "$out" -o "$out/bench.vvp" tests/reset_xcheck.sv "${files[@]}" \
  > "$out/bench.log" 2>&1 || fail "Icarus cannot compile the testbench (see $out/bench.log)"
timeout 600 vvp -n "$out/bench.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(FAIL|FIGURE|RESET_XCHECK|dout_valid)' "$out/sim.log" | head -n 60
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status (see $out/sim.log)"
grep -q '^RESET_XCHECK PASS' "$out/sim.log" || fail "the simulation did not pass (see $out/sim.log)"

# BANK COUNT
checked=$(sed -n 's/^FIGURE banks_checked \([0-9]\+\)$/\1/p' "$out/sim.log")
[ "$checked" = "$gates" ] || fail "$checked banks checked, but the RTL has $gates clock_gate instances"
echo "PASS reset_xcheck: $checked of $gates clock_gate banks and every control output known after reset"
