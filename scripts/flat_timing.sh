#!/usr/bin/env bash
set -uo pipefail

usage() {
  cat <<'TEXT'
Usage: scripts/flat_timing.sh [-o DIR] [-m MODES] [-c CORNERS] SLICE TOP

Times lin_slice and thaw_lin flat, one mode and corner a session, and reports the flat
clock tree in the func sessions. SLICE and TOP each name one level's netlist and parasitics:
  a sign-off output folder   layout/final.v and parasitics/SS.spef, FF.spef
  an ORFS results folder     6_final.v and 6_final.spef, which serves both corners
  NETLIST,SPEF               where %CORNER% in SPEF stands for SS or FF

  -o DIR      reports (default build/flat)
  -m MODES    default "func shift"
  -c CORNERS  default "SS FF": setup and hold at SS, hold at FF

FLAT_RUN (a run label) and FLAT_COMMIT (a commit hash), when set, name the inputs' run and
commit at the head of the summary and of every clock report, which otherwise say "not given".

Exit status: 0 every target met, 1 a target missed, 2 a session that could not finish.
TEXT
}

caller=$PWD
cd "$(dirname "$0")/.."
out=build/flat
modes="func shift"
corners="SS FF"
while getopts "o:m:c:h" option; do
  case $option in
    o) out=$OPTARG ;;
    m) modes=$OPTARG ;;
    c) corners=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  usage
  exit 2
fi

fatal() {
  echo "ERROR flat timing: $*" >&2
  exit 2
}

# Paths on the command line count from where the script was called.
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}
out=$(absolute "$out")

# INPUTS
# Sets netlist and spef (a pattern with %CORNER%) for one level's argument.
level_inputs() {
  local level=$1 given=$2
  if [[ $given == *,* ]]; then
    given="$(absolute "${given%%,*}"),$(absolute "${given#*,}")"
  else
    given=$(absolute "$given")
  fi
  if [ -d "$given" ] && [ -e "$given/layout/final.v" ]; then
    netlist=$given/layout/final.v
    spef=$given/parasitics/%CORNER%.spef
  elif [ -d "$given" ] && [ -e "$given/6_final.v" ]; then
    netlist=$given/6_final.v
    spef=$given/6_final.spef
  elif [ -d "$given" ]; then
    fatal "$level: $given holds neither layout/final.v nor 6_final.v"
  elif [[ $given == *,* ]]; then
    netlist=${given%%,*}
    spef=${given#*,}
  else
    fatal "$level: $given is neither a folder nor NETLIST,SPEF"
  fi
  [ -r "$netlist" ] || fatal "$level: missing netlist $netlist"
  local corner
  for corner in $corners; do
    [ -r "${spef//%CORNER%/$corner}" ] || fatal "$level: missing parasitics ${spef//%CORNER%/$corner}"
  done
}

level_inputs lin_slice "$1"
slice_netlist=$netlist
slice_spef=$spef
level_inputs thaw_lin "$2"
top_netlist=$netlist
top_spef=$spef

for mode in $modes; do
  [ -r "constraints/thaw_lin.$mode.sdc" ] || fatal "no constraints for mode $mode"
done
for corner in $corners; do
  case $corner in
    SS|FF) ;;
    *) fatal "unknown corner $corner" ;;
  esac
done
command -v sta > /dev/null || fatal "OpenSTA (sta) is not installed"
[ -x /usr/bin/time ] || fatal "/usr/bin/time is not installed"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[ -d "$platform/lib/NLDM" ] || fatal "no ASAP7 platform at $platform"

# NETLISTS
# Each level must be one flat module, since submodules of the same name in both netlists
# would replace each other when they are read into one session. Physical-only cells (taps,
# fill, decaps) have no Liberty view and no connection, so their instances are left out of
# run-time copies.
for level in lin_slice thaw_lin; do
  file=$slice_netlist
  [ $level = thaw_lin ] && file=$top_netlist
  modules=$(grep -oE '^\s*module\s+[A-Za-z_][A-Za-z0-9_$]*' "$file" | awk '{print $2}' | tr '\n' ' ')
  [ "$modules" = "$level " ] || fatal "$file must hold the one module $level, not: $modules"
done
mkdir -p "$out/netlist"
rm -f "$out"/summary.txt "$out"/*/summary.txt

# RUN AND COMMIT
run_label=${FLAT_RUN:-}
commit=${FLAT_COMMIT:-}
echo "INFO run: ${run_label:-not given}" > "$out/summary.txt"
echo "INFO commit: ${commit:-not given}" >> "$out/summary.txt"

sed -E '/^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$/d' "$slice_netlist" > "$out/netlist/lin_slice.v" || fatal "cannot copy $slice_netlist"
sed -E '/^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$/d' "$top_netlist" > "$out/netlist/thaw_lin.v" || fatal "cannot copy $top_netlist"

# SESSIONS
status=0
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    mkdir -p "$session"
    echo "flat timing: $mode at $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session FLAT_PLATFORM=$platform \
    FLAT_RUN=$run_label FLAT_COMMIT=$commit \
    FLAT_SLICE_NETLIST=$out/netlist/lin_slice.v FLAT_SLICE_SPEF=${slice_spef//%CORNER%/$corner} \
    FLAT_TOP_NETLIST=$out/netlist/thaw_lin.v FLAT_TOP_SPEF=${top_spef//%CORNER%/$corner} \
      /usr/bin/time -o "$session/resources.txt" -f "%e s elapsed, %M kB peak memory" \
      sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$session/session.log" 2>&1
    result=$?
    if [ $result -eq 3 ] && [ -s "$session/summary.txt" ]; then
      [ $status -eq 0 ] && status=1
    elif [ $result -ne 0 ] || [ ! -s "$session/summary.txt" ]; then
      echo "ERROR $mode $corner: the session stopped with status $result (log: $session/session.log)" \
        >> "$session/summary.txt"
      grep -E '^Error' "$session/session.log" | tail -n 3 | sed 's/^/      /' >> "$session/summary.txt"
      status=2
    fi
    echo "INFO $mode $corner session: $(cat "$session/resources.txt" 2>/dev/null | tail -n 1)" >> "$session/summary.txt"
    grep -E '^(PASS|FAIL|ERROR|      )' "$session/summary.txt"
    cat "$session/summary.txt" >> "$out/summary.txt"
  done
done

verdict=$(case $status in 0) echo PASS ;; 1) echo FAIL ;; *) echo ERROR ;; esac)
echo "FLAT TIMING $verdict" | tee -a "$out/summary.txt"
exit $status
