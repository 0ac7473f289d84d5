#!/usr/bin/env bash
# Proves the coefficient window's two-cycle paths (tests/formal/window_paths.sby): the read
# select into the staging registers, the staged word and the command fields into the slices,
# and a slice's read data back into the staging registers. --mutant runs the proof on a copy
# of the RTL with one interlock removed, where it must fail:
#   busy     the register port no longer waits for a busy window
#   staging  the staging registers take the read word on every edge of a read command
#   valid    coef_valid rises on the start edge, with the command fields
#   done     the staging registers take the read data one edge after the slice loads it
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/window_proof
mutant=
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --mutant) mutant=$2; shift 2 ;;
    *) echo "FAIL window_proof: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL window_proof: $*"
  exit 1
}

for tool in sby yosys yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$out"
mkdir -p "$out/rtl" "$out/tests/formal"
cp rtl/clock_gate.sv rtl/sync_2ff.sv rtl/csr_access.sv rtl/csr_bank.sv rtl/coef_window.sv \
  rtl/slice_coef_round.sv rtl/slice_window.sv "$out/rtl/"
cp tests/formal/window_paths.sv tests/formal/window_paths.sby "$out/tests/formal/"
case $mutant in
  '') ;;
  busy) sed -i 's/ & ~window_busy & / \& /' "$out/rtl/csr_access.sv" ;;
  staging) sed -i 's/assign read_load = window_done & ~win_cmd\[12\];/assign read_load = window_busy \& ~win_cmd[12];/' \
    "$out/rtl/coef_window.sv" ;;
  valid) sed -i -e 's/coef_select\[slice\] <= window_start/coef_valid[slice] <= window_start/' \
    -e 's/coef_valid <= coef_select;//' "$out/rtl/coef_window.sv" ;;
  done) sed -i "s/STAGE_DONE = 3'd7;/STAGE_DONE = 3'd6;/" "$out/rtl/coef_window.sv" ;;
  *) fail "unknown mutant $mutant" ;;
esac
if [ -n "$mutant" ] && cmp -s "$out/rtl/csr_access.sv" rtl/csr_access.sv && cmp -s "$out/rtl/csr_bank.sv" rtl/csr_bank.sv \
  && cmp -s "$out/rtl/coef_window.sv" rtl/coef_window.sv; then
  fail "mutant $mutant changed nothing"
fi

(cd "$out" && timeout 600 sby -f --prefix run tests/formal/window_paths.sby) > "$out/sby.log" 2>&1
for task in prove cover; do
  status=$(awk '{print $1}' "$out/run_$task/status" 2>/dev/null)
  if [ "$status" != PASS ]; then
    grep -o "failed assertion .*" "$out/sby.log" | sort -u | sed 's/^/  /'
    fail "task $task ended ${status:-without a status} (log: $out/sby.log)"
  fi
done
grep -q "successful proof by k-induction" "$out/sby.log" || fail "no k-induction proof in $out/sby.log"
covers=$(grep -c "reached cover statement" "$out/sby.log")
[ "$covers" -eq 3 ] || fail "$covers of 3 cover statements reached in $out/sby.log"
echo "PASS window_proof: the read select and the slice's read data hold before every read load, the staged word and the command fields before every command, all reachable"
