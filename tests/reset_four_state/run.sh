#!/bin/bash
# Four-state reset check on the RTL, or with --netlist and --lane on the netlists of both levels
set -u
cd "$(dirname "$0")/../.."
netlist=
lane=
case_file=
variant=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --variant) variant=$2; shift 2 ;;
    *) echo "reset four state: unknown argument $1"; exit 1 ;;
  esac
done
check=reset_four_state
variant=${variant:-$([ -n "$netlist" ] && echo gate || echo rtl)}
source tests/common/simcheck.sh

# A case is a module of its own that disturbs the design through hierarchical names
roots=(reset_four_state_tb)
extra=()
if [ -n "$case_file" ]; then
  require "$case_file"
  roots+=("$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -n 1)")
  extra+=("$case_file")
  note "case: $case_file"
fi

models=(rtl/macro_models/*.sv)
if [ -z "$netlist" ]; then
  bash tests/common/rtl_verilog.sh build/simchecks/rtl/lakeshore_mdp.v > "$work/rtl.log" 2>&1 ||
    finish FAIL "$(tail -n 1 "$work/rtl.log")"
  sources=(build/simchecks/rtl/lakeshore_mdp.v "${models[@]}")
else
  [ -n "$lane" ] || finish FAIL "a top netlist needs --lane"
  require "$netlist" "$lane"
  note "netlist: $netlist ($(stat -c '%y' "$netlist" | cut -d. -f1))"
  note "lane netlist: $lane ($(stat -c '%y' "$lane" | cut -d. -f1))"
  grep -qE '^module mdp_lane\b' "$lane" || finish FAIL "$lane has no module mdp_lane"
  divider_registers "$netlist" "$lane"
  sources=("$netlist" "$lane" "${models[@]}")
fi

bash tests/common/cell_models.sh "$work/cells.v" "${sources[@]}" > "$work/cells.log" 2>&1 ||
  finish FAIL "$(tail -n 1 "$work/cells.log")"

compile "$work/sim.vvp" "${roots[@]}" -- tests/reset_four_state/reset_four_state_tb.sv "${sources[@]}" \
  "${extra[@]}" "$work/cells.v" "$work/cells_kit.v"
simulate "$work/sim.vvp" 900 "RESET FOUR STATE" '^(phase|output) '
