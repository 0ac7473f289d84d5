#!/usr/bin/env bash
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/../.."
root=$PWD

# Inputs named on the command line count from where the script was called.
input() {
  local given=$1 default=$2
  if [ -z "$given" ]; then
    echo "$root/$default"
  elif [[ $given == /* ]]; then
    echo "$given"
  else
    echo "$caller/$given"
  fi
}
results=build/flow/results/asap7
slice_netlist=$(input "${1:-}" $results/lin_slice/base/6_final.v)
slice_spef=$(input "${2:-}" $results/lin_slice/base/6_final.spef)
top_netlist=$(input "${3:-}" $results/thaw_lin/base/6_final.v)
top_spef=$(input "${4:-}" $results/thaw_lin/base/6_final.spef)
work=${FLAT_NEGATIVE_WORK:-build/flat/negative}
failures=0

for file in "$slice_netlist" "$slice_spef" "$top_netlist" "$top_spef"; do
  if [ ! -r "$file" ]; then
    echo "FAIL flat negative: missing input $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/inputs"

# Runs one case and holds its exit status and its reports to what is expected. A status of
# "ran" accepts 0 or 1, a session that finished whether or not its targets were met.
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local result=$?
  local found=0
  grep -rqE -- "$pattern" "$work/$name.log" "$work/$name" 2> /dev/null && found=1
  local matched=0
  case $status in
    ran) [ $result -eq 0 ] || [ $result -eq 1 ] && matched=1 ;;
    *) [ $result -eq "$status" ] && matched=1 ;;
  esac
  if [ $matched -eq 1 ] && [ $found -eq 1 ]; then
    echo "PASS $name: status $result, '$pattern' reported"
  else
    echo "FAIL $name: status $result (expected $status), '$pattern' $([ $found -eq 1 ] || echo "not ")reported (log: $work/$name.log)"
    failures=$((failures + 1))
  fi
}

flat() {
  local name=$1
  shift
  scripts/flat_timing.sh -o "$work/$name" -m func -c FF "$@"
}

flat_limits() {
  local insertion=$1 skew=$2 name=$3
  shift 3
  FLAT_INSERTION_LIMIT_PS=$insertion FLAT_SKEW_LIMIT_PS=$skew \
    scripts/flat_timing.sh -o "$work/$name" -m func -c FF "$@"
}

# BAD INPUTS
# A loaded net inside the slice without parasitics
awk '
  /^\*D_NET / && !done { block = $0; name = $2; inside = 1; port = 0; drivers = 0; loads = 0; next }
  inside {
    block = block "\n" $0
    if ($1 == "*P") port = 1
    if ($1 == "*I" && $3 == "O") drivers++
    if ($1 == "*I" && $3 == "I") loads++
    if ($1 == "*END") {
      inside = 0
      if (!port && drivers && loads) { done = 1; print name > "/dev/stderr"; next }
      print block
    }
    next
  }
  { print }' "$slice_spef" > "$work/inputs/slice_net_removed.spef" 2> "$work/inputs/slice_net_removed.txt"

# A slice port net without parasitics
awk '
  /^\*D_NET / && !done { block = $0; name = $2; inside = 1; port = 0; pins = 0; next }
  inside {
    block = block "\n" $0
    if ($1 == "*P") port = 1
    if ($1 == "*I") pins++
    if ($1 == "*END") {
      inside = 0
      if (port && pins) { done = 1; print name > "/dev/stderr"; next }
      print block
    }
    next
  }
  { print }' "$slice_spef" > "$work/inputs/slice_port_removed.spef" 2> "$work/inputs/slice_port_removed.txt"

# One slice copy with its clock pin cut
awk '
  /^ *lin_slice +u_slice_3 *\(/ { inside = 1 }
  inside && /\.clk\([^()]*\)/ && !cut { sub(/\.clk\([^()]*\)/, ".clk()"); cut = 1 }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (!cut) exit 1 }' "$top_netlist" > "$work/inputs/clock_cut.v" || {
  echo "FAIL flat negative: no clk connection of u_slice_3 in $top_netlist"
  exit 1
}

# The same cut as extraction of that layout would give it: the slice pin leaves the top's net
awk '
  /^\*NAME_MAP/ { map = 1 }
  map && $2 == "u_slice_3" { alias = $1 }
  /^\*PORTS|^\*D_NET/ { map = 0 }
  { lines[NR] = $0 }
  END {
    for (line = 1; line <= NR; line++) {
      if (index(lines[line], "u_slice_3:clk ") || (alias != "" && index(lines[line], alias ":clk "))) {
        removed++
        continue
      }
      print lines[line]
    }
    if (!removed) exit 1
  }' "$top_spef" > "$work/inputs/clock_cut.spef" || {
  echo "FAIL flat negative: no u_slice_3:clk node in $top_spef"
  exit 1
}

# One connected slice cell that no library holds
awk '
  !renamed && /^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) .*\(\./ { sub(/_ASAP7_75t_/, "_UNKNOWN_"); renamed = 1 }
  { print }' "$slice_netlist" > "$work/inputs/black_box.v"

# The top with every hold delay cell swapped for a BUFx2 of the same threshold voltage, whose
# pins have the same names, so the parasitics still annotate: the hold repair is undone.
sed -E 's/\bHB1xp67_ASAP7_75t_(L|SL|R)\b/BUFx2_ASAP7_75t_\1/g' "$top_netlist" > "$work/inputs/hold_cells_fast.v"
if cmp -s "$top_netlist" "$work/inputs/hold_cells_fast.v"; then
  echo "FAIL flat negative: no hold delay cell in $top_netlist"
  exit 1
fi

for list in slice_net_removed slice_port_removed; do
  if [ ! -s "$work/inputs/$list.txt" ]; then
    echo "FAIL flat negative: found no net to remove for $list"
    exit 1
  fi
done

# CASES
good_slice=$slice_netlist,$slice_spef
good_top=$top_netlist,$top_spef

expect missing_spef 2 "missing parasitics" \
  flat missing_spef "$slice_netlist,$work/inputs/absent.spef" "$good_top"
expect missing_netlist 2 "missing netlist" \
  flat missing_netlist "$good_slice" "$work/inputs/absent.v,$top_spef"
expect tcl_missing_input 1 "missing input" \
  env FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT="$work/tcl_missing_input" \
  FLAT_PLATFORM="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" \
  FLAT_SLICE_NETLIST="$slice_netlist" FLAT_SLICE_SPEF="$slice_spef" \
  FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$work/inputs/absent.spef" \
  sta -no_splash -exit scripts/flat_timing.tcl
expect black_box 2 "does not link" \
  flat black_box "$work/inputs/black_box.v,$slice_spef" "$good_top"
expect slice_net_removed 2 "loaded drivers lack parasitics" \
  flat slice_net_removed "$slice_netlist,$work/inputs/slice_net_removed.spef" "$good_top"
expect slice_port_removed 2 "loaded drivers lack parasitics" \
  flat slice_port_removed "$slice_netlist,$work/inputs/slice_port_removed.spef" "$good_top"
expect clock_cut 2 "u_slice_3 not connected" \
  flat clock_cut "$good_slice" "$work/inputs/clock_cut.v,$top_spef"
expect clock_cut_extracted 1 "FAIL func FF clocks: [1-9]" \
  flat clock_cut_extracted "$good_slice" "$work/inputs/clock_cut.v,$work/inputs/clock_cut.spef"

expect hold_undone_FF 1 "FAIL func FF hold: worst slack -" \
  flat hold_undone_FF "$good_slice" "$work/inputs/hold_cells_fast.v,$top_spef"

# LIMITS
# The good data, judged once against limits that it meets and once against a skew limit
# that it misses.
expect loose_limits ran "PASS func FF clk skew" \
  flat_limits 1e9 1e9 loose_limits "$good_slice" "$good_top"
expect tight_skew 1 "FAIL func FF clk skew" \
  flat_limits 1e9 0.001 tight_skew "$good_slice" "$good_top"
# Hold at SS, which the undone hold repair above still meets (run-15: +9.2 ps against +11.1 ps),
# judged against a target that it misses.
expect tight_hold_SS 1 "FAIL func SS hold: worst slack [0-9.]+ ps, .*target 1000000.0 ps" \
  env FLAT_HOLD_TARGET_PS=1e6 scripts/flat_timing.sh -o "$work/tight_hold_SS" -m func -c SS \
  "$good_slice" "$good_top"

if [ $failures -ne 0 ]; then
  echo "FAIL flat negative: $failures cases did not fail as expected"
  exit 1
fi
echo "PASS flat negative: every bad input and missed limit was caught"
