#!/bin/bash
# Scan shift check on the lane's netlist, or with --lane and --lane-lef on the top's netlist
set -u
cd "$(dirname "$0")/../.."
netlist=
lane=
lane_lef=
variant=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --lane-lef) lane_lef=$2; shift 2 ;;
    --variant) variant=$2; shift 2 ;;
    *) echo "scan shift: unknown argument $1"; exit 1 ;;
  esac
done
check=scan_shift
variant=${variant:-$([ -n "$lane" ] && echo top || echo lane)}
source tests/common/simcheck.sh

[ -n "$netlist" ] || finish FAIL "no netlist given"
require "$netlist"
require_tool openroad

# trace NETLIST DESIGN CHAINS RESULT
# Each chain's length and inversion come from the netlist, for the testbench to expect. The top's
# trace takes the lane's chains for its chains 0 to 31, which the simulation runs through the
# lane's netlist.
trace() {
  TRACE_NETLIST=$1 TRACE_DESIGN=$2 TRACE_CHAINS=$3 TRACE_RESULT=$4 TRACE_LANE_LEF=$lane_lef \
    TRACE_LANE_CHAINS=$work/lane_chains.txt \
    timeout 600 openroad -exit -no_init -threads 1 tests/scan_shift/trace_chains.tcl > "${4%.txt}.log" 2>&1
  local status=$?
  local said
  if [ $status -ne 0 ] || [ ! -s "$4" ]; then
    said=$(grep -m 1 -E '^(trace: |\[ERROR|Error)' "${4%.txt}.log")
    finish FAIL "trace of $1 failed: ${said:-status $status, see ${4%.txt}.log}"
  fi
  said=$(grep '^trace: ' "${4%.txt}.log" | tail -n 1)
  note "$1: ${said#trace: }"
}

rm -f "$work"/*chains.txt
if [ -z "$lane" ]; then
  note "netlist: $netlist ($(stat -c '%y' "$netlist" | cut -d. -f1))"
  trace "$netlist" mdp_lane 4 "$work/chains.txt"
  sources=("$netlist")
  defines=()
else
  require "$lane" "$lane_lef"
  note "netlist: $netlist ($(stat -c '%y' "$netlist" | cut -d. -f1))"
  note "lane netlist: $lane ($(stat -c '%y' "$lane" | cut -d. -f1))"
  trace "$lane" mdp_lane 4 "$work/lane_chains.txt"
  trace "$netlist" lakeshore_mdp 36 "$work/chains.txt"
  sources=("$netlist" "$lane" rtl/macro_models/*.sv)
  defines=(-DTOP_LEVEL)
fi

bash tests/common/cell_models.sh "$work/cells.v" "${sources[@]}" > "$work/cells.log" 2>&1 ||
  finish FAIL "$(tail -n 1 "$work/cells.log")"

compile "$work/sim.vvp" scan_shift_tb -- "${defines[@]}" tests/scan_shift/scan_shift_tb.sv "${sources[@]}" \
  "$work/cells.v" "$work/cells_kit.v"
simulate "$work/sim.vvp" 2400 "SCAN SHIFT" '^chain ' "+chains=$work/chains.txt"
