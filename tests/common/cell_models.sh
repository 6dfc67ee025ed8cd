#!/bin/bash
# Writes Icarus models for the kit cells that the given sources instantiate:
# cell_models.sh [--timed] OUTPUT SOURCE...
# The kit ships Verilog for RVT cells only, so every cell of any Vt gets a module of its own name
# around its RVT twin, which is renamed with the suffix _kit to leave the _R names free. Sources
# that define a cell themselves (the divider register model) keep their own module.
# With --timed each cell is a copy of its twin with the specify block kept, in picoseconds, so
# that SDF delays in ps land on its module paths under the cell's own instance name.
set -u
timed=0
if [ "$1" = --timed ]; then
  timed=1
  shift
fi
output=$1
shift
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
files=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
for file in "${files[@]}"; do
  [ -r "$kit/$file" ] || { echo "cell models: $kit/$file is missing"; exit 1; }
done
for source in "$@"; do
  [ -r "$source" ] || { echo "cell models: $source is missing"; exit 1; }
done

# Renamed kit, without timing
# Each model's timing section only feeds timing checks that a zero-delay run never makes, and
# it doubles the gates of a flop, so it is dropped. The inputs then stand in for the delayed
# copies that the checks would have driven.
renamed=${output%.v}_kit.v
for file in "${files[@]}"; do
  modules=$(grep -c '^module' "$kit/$file")
  sections=$(grep -cP '^\t// Timing' "$kit/$file")
  closed=$(grep -c 'endspecify' "$kit/$file")
  if [ "$file" != empty.v ] && { [ "$sections" -ne "$modules" ] || [ "$closed" -ne "$modules" ]; }; then
    echo "cell models: $file has $modules modules, $sections timing sections and $closed specify ends" >&2
    exit 1
  fi
  # Icarus runs no timing checks, so they go, and each delayed copy that they drove is assigned from
  # its input. Icarus has no ifnone on an edge-sensitive path either, so that path becomes
  # unconditional. Every path of one input and output takes the same SDF delay, so its
  # conditions change nothing.
  if [ $timed -eq 1 ]; then
    sed -E 's/^module ([A-Za-z0-9]+)_ASAP7_75t_R\b/module \1_kit/; s/^`timescale .*/`timescale 1ps\/1fs/' "$kit/$file" |
      sed -E '/^[[:space:]]*\$(setuphold|setup|hold|recrem|recovery|removal|width|period|skew)[[:space:]]*\(/d' |
      sed -E 's/^([[:space:]]*)ifnone[[:space:]]+\((posedge|negedge)/\1(\2/' |
      awk '{ print } /^module/ { body = 0 } /\/\/ Function/ { body = 1 } !body && /^[[:space:]]*wire[[:space:]]+delayed_/ {
        names = $0
        sub(/^[[:space:]]*wire[[:space:]]+/, "", names)
        gsub(/[;[:space:]]/, "", names)
        count = split(names, copies, ",")
        for (index_ = 1; index_ <= count; index_++) {
          printf "\tassign %s = %s;\n", copies[index_], substr(copies[index_], 9)
        }
      }'
    continue
  fi
  sed -E 's/^module ([A-Za-z0-9]+)_ASAP7_75t_R\b/module \1_kit/' "$kit/$file" |
    awk '/^\t\/\/ Timing/ { skip = 1 } skip && /endspecify/ { skip = 0; next } !skip { print }' |
    sed 's/\bdelayed_//g'
done > "$renamed"

# One wrapper per used cell
# A sequential cell drives its output 10 ps after the edge, so that in a run without net delays
# a flop behind a deeper clock tree can never take data launched at the same edge.
{
  [ $timed -eq 1 ] && echo '`timescale 1ps/1fs' || echo '`timescale 1ns/1ps'
  for cell in $(cat "$@" | grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\b' | sort -u); do
    grep -qE "^[[:space:]]*module[[:space:]]+$cell\b" "$@" && continue
    base=${cell%_ASAP7_75t_*}
    if [ $timed -eq 1 ]; then
      awk -v base="$base" -v cell="$cell" '
        $0 ~ "^module " base "_kit[ (;]" { keep = 1; sub("^module " base "_kit", "module " cell) }
        keep { print }
        keep && /^endmodule/ { found = 1; exit }
        END { if (!found) exit 1 }' "$renamed" || { echo "cell models: no kit model for $cell" >&2; exit 1; }
      continue
    fi
    awk -v base="$base" -v cell="$cell" '
      $0 ~ "^module " base "_kit[ (;]" {
        keep = 1
        ports = ""
        if (index($0, "(")) { ports = $0; sub(/^module [^(]*\(/, "", ports); sub(/\).*/, "", ports) }
        next
      }
      keep && /^endmodule/ { exit }
      keep && /altos_dff|altos_latch/ { sequential = 1 }
      keep && /^[ \t]*(input|output)[ \t]/ { line = $0; sub(/;.*/, "", line); sub(/^[ \t]*/, "", line); declarations[++count] = line }
      END {
        if (!keep) { exit 1 }
        gsub(/[ \t]/, "", ports)
        printf "module %s (%s);\n", cell, ports
        for (index_ = 1; index_ <= count; index_++) printf "  %s;\n", declarations[index_]
        port_count = split(ports, names, ",")
        connections = ""
        for (index_ = 1; index_ <= port_count; index_++) {
          signal = names[index_]
          if (sequential && declarations_output(signal)) {
            printf "  wire %s_model;\n  assign #0.01 %s = %s_model;\n", signal, signal, signal
            signal = signal "_model"
          }
          connections = connections (index_ > 1 ? ", " : "") "." names[index_] "(" signal ")"
        }
        printf "  %s_kit u_model (%s);\nendmodule\n", base, connections
      }
      function declarations_output(name,   index_) {
        for (index_ = 1; index_ <= count; index_++) {
          if (declarations[index_] ~ "^output[ \t]" && declarations[index_] ~ "(^|[ ,\t])" name "([ ,]|$)") return 1
        }
        return 0
      }' "$renamed" || { echo "cell models: no kit model for $cell" >&2; exit 1; }
  done
} > "$output" || exit 1
