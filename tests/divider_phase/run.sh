#!/bin/bash
# Divider phase check on the RTL, or with --netlist on the top's netlist with lane stubs
set -u
cd "$(dirname "$0")/../.."
netlist=
case_file=
variant=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --variant) variant=$2; shift 2 ;;
    *) echo "divider phase: unknown argument $1"; exit 1 ;;
  esac
done
check=divider_phase
variant=${variant:-$([ -n "$netlist" ] && echo gate || echo rtl)}
source tests/common/simcheck.sh

# A case is a module of its own that disturbs the design through hierarchical names
roots=(divider_phase_tb)
extra=()
if [ -n "$case_file" ]; then
  require "$case_file"
  roots+=("$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -n 1)")
  extra+=("$case_file")
  note "case: $case_file"
fi

# Sources and probes
models=(rtl/macro_models/*.sv)
if [ -z "$netlist" ]; then
  bash tests/common/rtl_verilog.sh build/simchecks/rtl/lakeshore_mdp.v > "$work/rtl.log" 2>&1 ||
    finish FAIL "$(tail -n 1 "$work/rtl.log")"
  sources=(build/simchecks/rtl/lakeshore_mdp.v "${models[@]}")
  cat > "$work/probes.svh" <<'EOF'
`define CLK_H dut.u_clock_gen.u_clk_h_mux.u_cell.Y
`define LANE_H(lane) dut.u_lane_``lane``.lane_h
`define LANE_Q(lane) dut.u_lane_``lane``.lane_q
EOF
else
  require "$netlist" rtl/mdp_lane.sv
  note "netlist: $netlist ($(stat -c '%y' "$netlist" | cut -d. -f1))"

  divider_registers "$netlist"

  # clk_h at its mux cell
  mux=$(grep -oE '^[[:space:]]*AO22x2_ASAP7_75t_L[[:space:]]+\\?u_clock_gen\.u_clk_h_mux\.u_cell\b' "$netlist" | awk '{ print $2 }')
  [ -n "$mux" ] || finish FAIL "no clk_h mux cell u_clock_gen.u_clk_h_mux.u_cell in $netlist"
  printf '`define CLK_H dut.%s .Y\n' "$mux" > "$work/probes.svh"
  cat >> "$work/probes.svh" <<'EOF'
`define LANE_H(lane) dut.u_lane_``lane``.lane_h
`define LANE_Q(lane) dut.u_lane_``lane``.lane_q
EOF

  # Lane stub with the RTL's ports
  awk '/^module mdp_lane/ { keep = 1 } keep { print } keep && /^\);/ { print "endmodule"; exit }' \
    rtl/mdp_lane.sv > "$work/mdp_lane_stub.sv"
  grep -q '^endmodule' "$work/mdp_lane_stub.sv" || finish FAIL "could not cut the port list of mdp_lane"
  sources=("$netlist" "$work/mdp_lane_stub.sv" "${models[@]}")
fi

bash tests/common/cell_models.sh "$work/cells.v" "${sources[@]}" > "$work/cells.log" 2>&1 ||
  finish FAIL "$(tail -n 1 "$work/cells.log")"

compile "$work/sim.vvp" "${roots[@]}" -- tests/divider_phase/divider_phase_tb.sv "${sources[@]}" \
  "${extra[@]}" "$work/cells.v" "$work/cells_kit.v"
simulate "$work/sim.vvp" 300 "DIVIDER PHASE" '^(window|divider) '
