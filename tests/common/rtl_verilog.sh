#!/bin/bash
# Writes the RTL as plain Verilog for Icarus: rtl_verilog.sh OUTPUT
# Icarus can't read the RTL's variable selects of packed arrays, so Yosys elaborates it with
# slang and writes it back after proc, keeping the hierarchy and every instance name, with no
# optimisation but the removal of unused wires. The divider register and SRAM models stay out, as black boxes, because their
# own files are simulated as written: the divider register's blocking update is its function.
set -u
cd "$(dirname "$0")/../.."
output=$1
sources=(rtl/*.sv rtl/macro_models/*.sv)
library=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
[ -r "$library" ] || { echo "rtl verilog: $library is missing"; exit 1; }
command -v yosys > /dev/null || { echo "rtl verilog: yosys is not installed"; exit 1; }

# Reused while no source is newer, and written by one check at a time
mkdir -p "$(dirname "$output")"
exec 9> "$output.lock"
flock 9
if [ -s "$output" ] && [ -z "$(find "${sources[@]}" "$0" -newer "$output")" ]; then
  exit 0
fi

timeout 600 yosys -q -l "${output%.v}.log" -p "
  read_liberty -lib $library
  read_slang --keep-hierarchy --top lakeshore_mdp \
    --blackboxed-module DFFHQNx3_ASAP7_75t_L \
    --blackboxed-module fakeram_256x64 \
    --blackboxed-module fakeregfile_128x64 \
    ${sources[*]}
  proc
  memory -nomap
  bwmuxmap
  opt_clean
  write_verilog -noattr ${output}.partial" > /dev/null 2>&1 || {
  echo "rtl verilog: yosys failed, see ${output%.v}.log"
  rm -f "${output}.partial"
  exit 1
}
if grep -q '^Warning' "${output%.v}.log"; then
  echo "rtl verilog: $(grep -m 1 '^Warning' "${output%.v}.log")"
  rm -f "${output}.partial"
  exit 1
fi
mv "${output}.partial" "$output"
