#!/bin/bash
# Divider phase check on the RTL, or with --netlist on the top's netlist with lane stubs, or with
# --timed CORNER on that netlist with the routed top's SDF delays at SS or FF
set -u
cd "$(dirname "$0")/../.."
netlist=
case_file=
variant=
corner=
final=build/top/final
rule=doc/specification.rst
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --variant) variant=$2; shift 2 ;;
    --timed) corner=$2; shift 2 ;;
    --final) final=$2; shift 2 ;;
    --rule) rule=$2; shift 2 ;;
    *) echo "divider phase: unknown argument $1"; exit 1 ;;
  esac
done
check=divider_phase
variant=${variant:-$([ -n "$netlist" ] && echo gate || echo rtl)}
if [ -n "$corner" ]; then
  check=divider_timed
  [ "$variant" = rtl ] && variant=$corner
  work=build/simchecks/divider_timed/$variant
  report=$work/report.txt
  netlist=$final/lakeshore_mdp.v
fi
source tests/common/simcheck.sh
cell_options=()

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
defines=()
if [ -n "$corner" ]; then
  case $corner in
    SS) selection=max ;;
    FF) selection=min ;;
    *) finish FAIL "unknown corner $corner" ;;
  esac
  lane_library=build/lane/final/mdp_lane_SS.lib
  require "$netlist" "$final/lakeshore_mdp.odb" "$final/lakeshore_mdp_$corner.spef" \
    "${lane_library%_SS.lib}_$corner.lib" "$rule" rtl/mdp_lane.sv
  require_tool openroad
  note "netlist: $netlist ($(stat -c '%y' "$netlist" | cut -d. -f1)), corner $corner, $selection delays"

  # The wait as the specification states it
  rule_times=$(tr -s ' \n' '  ' < "$rule" |
    grep -oE 'held low from [0-9.]+ ns before each change of ``scan_mode`` until [0-9.]+ ns after it')
  [ "$(echo "$rule_times" | grep -c .)" -eq 1 ] || finish FAIL "$rule must state the scan_mode wait exactly once"
  before=$(echo "$rule_times" | awk '{ print $4 }')
  after=$(echo "$rule_times" | awk '{ print $(NF - 3) }')
  note "rule: clk_core and scan_clk low from $before ns before to $after ns after each scan_mode change ($rule)"

  # SDF and the divided clocks' cone from the routed top
  SDF_CORNER=$corner SDF_DB=$final/lakeshore_mdp.odb SDF_SPEF=$final/lakeshore_mdp_$corner.spef \
    SDF_OUTPUT=$work/top.sdf TOP_LANE_LIB=$lane_library \
    timeout 1200 openroad -exit -no_init -no_splash -threads 2 tests/divider_phase/write_sdf.tcl > "$work/sdf.log" 2>&1 ||
    finish FAIL "openroad could not write the SDF, see $work/sdf.log: $(grep -m 1 -E 'ERROR|Error' "$work/sdf.log")"
  require "$work/top.sdf" "$work/top.sdf.cone"
  note "$(tail -n 1 "$work/sdf.log")"
  bash tests/divider_phase/prepare_sdf.sh "$work/top.sdf" "$work/top.sdf.cone" "$work/annotated.sdf" \
    > "$work/prepare.log" 2>&1 || finish FAIL "$(tail -n 1 "$work/prepare.log")"
  while read -r line; do
    note "sdf: $line"
  done < "$work/annotated.sdf.summary"
  counts=$(sed -n 's/^cone cells with delays \([0-9]*\) of \([0-9]*\),.*/\1 \2/p' "$work/annotated.sdf.summary")
  with_delays=${counts% *}
  wanted=${counts#* }
  [ -n "$counts" ] && [ "$wanted" -gt 0 ] && [ "$with_delays" -eq "$wanted" ] ||
    finish FAIL "the SDF gives delays to ${with_delays:-none} of ${wanted:-no} cells of the cone"

  # Netlist copy in picoseconds, with the escaped names spelled as the SDF now spells them
  divider_registers "$netlist"
  {
    echo '`timescale 1ps/1fs'
    awk '{
      line = $0
      out = ""
      while (match(line, /\\[^ \t]+([ \t]|$)/)) {
        name = substr(line, RSTART + 1, RLENGTH - 1)
        sub(/[ \t]+$/, "", name)
        gsub(/[^A-Za-z0-9_]/, "_", name)
        out = out substr(line, 1, RSTART - 1) name " "
        line = substr(line, RSTART + RLENGTH)
      }
      print out line
    }' "$netlist"
  } > "$work/lakeshore_mdp.v"
  escaped=$(grep -oE '\\[^ ]+ ' "$netlist" | sort -u | wc -l)
  renamed=$(grep -oE '\\[^ ]+ ' "$netlist" | sort -u | sed 's/^\\//; s/ $//; s/[^A-Za-z0-9_]/_/g' | sort -u | wc -l)
  [ "$escaped" -eq "$renamed" ] || finish FAIL "$((escaped - renamed)) escaped names of $netlist collide once renamed"

  # Probes, lane stub and SRAM models; the divider register cell is the kit's, with its delays
  printf '`define CLK_H dut.u_clock_gen_u_clk_h_mux_u_cell.Y\n' > "$work/probes.svh"
  printf '`define LANE_H(lane) dut.u_lane_``lane``.lane_h\n' >> "$work/probes.svh"
  printf '`define LANE_Q(lane) dut.u_lane_``lane``.lane_q\n' >> "$work/probes.svh"
  awk '/^module mdp_lane/ { keep = 1 } keep { print } keep && /^\);/ { print "endmodule"; exit }' \
    rtl/mdp_lane.sv > "$work/mdp_lane_stub.sv"
  grep -q '^endmodule' "$work/mdp_lane_stub.sv" || finish FAIL "could not cut the port list of mdp_lane"
  sources=("$work/lakeshore_mdp.v" "$work/mdp_lane_stub.sv" rtl/macro_models/fakeram_256x64.sv
    rtl/macro_models/fakeregfile_128x64.sv)
  cell_options=(--timed)
  defines=(-gspecify "-T$selection" -DTIMED "-DSCAN_MODE_BEFORE=$before" "-DSCAN_MODE_AFTER=$after"
    "-DSDF_FILE=\"$work/annotated.sdf\"")
elif [ -z "$netlist" ]; then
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

bash tests/common/cell_models.sh "${cell_options[@]}" "$work/cells.v" "${sources[@]}" > "$work/cells.log" 2>&1 ||
  finish FAIL "$(tail -n 1 "$work/cells.log")"

compile "$work/sim.vvp" "${roots[@]}" -- "${defines[@]}" tests/divider_phase/divider_phase_tb.sv "${sources[@]}" \
  "${extra[@]}" "$work/cells.v" "$work/cells_kit.v"
simulate "$work/sim.vvp" 300 "DIVIDER PHASE" '^(window|divider|latency) '
