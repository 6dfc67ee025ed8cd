#!/bin/bash
# Builds the top-level testbench with Verilator and runs every test, printing each verdict.
# BENCH_RTL replaces the RTL file list, BENCH_RUNS the list of tests and BENCH_BUILD the build folder.
set -u
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p $build

runs=(workload peak latency mixed framing starve template reset_n reset_core reset_cfg order short)
rtl=${BENCH_RTL:-$(ls rtl/*.sv rtl/macro_models/*.sv)}

# The RTL instantiates a few LVT kit cells. The kit ships Verilog for the RVT
# flavour only, so each LVT cell gets a wrapper around its RVT twin.
cells=$build/kit_cells.sv
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > $cells
models=()
for cell in $(grep -ohw '[A-Za-z0-9]*_ASAP7_75t_L' $rtl 2>/dev/null | sort -u); do
  grep -qw "^module $cell" $rtl && continue
  twin=${cell%_L}_R
  model=$(grep -l "^module $twin " $kit/asap7sc7p5t_*_RVT_*.v | head -n 1)
  [ -n "$model" ] || { echo "no model for $cell"; exit 1; }
  awk -v twin="$twin" -v cell="$cell" '
    $0 ~ "^module " twin " " { keep = 1; sub(twin, cell); print; next }
    keep && /^[ \t]*$/ { print "\t" twin " u_twin (.*);\nendmodule"; exit }
    keep { print }' $model >> $cells
  models+=("$model")
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -O1 \
  --top-module lakeshore_mdp_tb --Mdir $build/obj -o bench \
  model/mdp_model_pkg.sv $rtl $cells $(printf '%s\n' "${models[@]}" | sort -u) \
  tb/mdp_tb_pkg.sv tb/mdp_feed_source.sv tb/mdp_axi_master.sv tb/mdp_book_builder.sv \
  tb/lakeshore_mdp_tb.sv > $build/build.log 2>&1 || {
  grep -m 5 '%Error' $build/build.log
  exit 1
}

status=0
for test in ${BENCH_RUNS:-${runs[@]}}; do
  log=$build/run.$test.log
  $build/obj/bench +verilator+seed+1 +test=$test ${BENCH_ARGS:-} +period_ns=0.8 > $log 2>&1
  verdict=$(grep -v -e '^FIGURE' -e '^- ' $log | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $log)
  figures=$(grep '^FIGURE' $log | cut -d ' ' -f 2,3 | tr '\n' ' ')
  printf '%-11s %6ss  %-40s %s\n' $test "${seconds:-?}" "$verdict" "$figures"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
