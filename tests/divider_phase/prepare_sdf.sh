#!/bin/bash
# SDF of the divided clocks' cone for Icarus: prepare_sdf.sh SDF CONE OUTPUT
# Icarus looks up each SDF instance by a linear search of the top's 45,000 cells, so the whole
# file would take hours. Only the cells in CONE (from write_sdf.tcl) are kept.
set -u
input=$1
cone=$2
output=$3
for file in "$input" "$cone"; do
  [ -r "$file" ] || { echo "prepare sdf: $file is missing"; exit 1; }
done

awk -v summary="$output.summary" '
  # Icarus splits instance names at every dot, escaped or not, so each escaped character becomes
  # an underscore, as in the netlist copy that run.sh makes.
  function rename(text) {
    gsub(/\\./, "_", text)
    return text
  }

  # "min max" of a delay value such as (1.2::1.5), empty for ()
  function range(value,    part) {
    gsub(/[()]/, "", value)
    if (value == "") return ""
    split(value, part, ":")
    return part[1] " " part[3]
  }

  # Icarus ignores COND, so a path with conditional delays alone gets the fastest and slowest rise
  # and fall over its conditions.
  function widen(path, rise, fall,    old, new_rise, new_fall) {
    new_rise = range(rise)
    new_fall = range(fall)
    if (new_rise == "" || new_fall == "") {
      unmerged++
      return
    }
    split(new_rise " " new_fall, value, " ")
    if (path in conditional) {
      split(conditional[path], old, " ")
      value[1] = (old[1] + 0 < value[1] + 0) ? old[1] : value[1]
      value[2] = (old[2] + 0 > value[2] + 0) ? old[2] : value[2]
      value[3] = (old[3] + 0 < value[3] + 0) ? old[3] : value[3]
      value[4] = (old[4] + 0 > value[4] + 0) ? old[4] : value[4]
    }
    conditional[path] = value[1] " " value[2] " " value[3] " " value[4]
  }

  # A delay value with the wire into the path input added
  function delayed(value, wire,    part, low, high) {
    if (value ~ /^\(\)/ || wire == "") return value
    split(range(value), part, " ")
    split(wire, low_high, " ")
    return sprintf("(%.4f::%.4f)", part[1] + low_high[1], part[2] + low_high[2])
  }

  function iopath(source, target, rise, fall, wire) {
    if (wire != "") folded++
    if (fall == "") return sprintf("    (IOPATH %s %s %s)", source, target, delayed(rise, wire))
    return sprintf("    (IOPATH %s %s %s %s)", source, target, delayed(rise, wire), delayed(fall, wire))
  }

  function wire_into(pin) {
    return (pin in wire) ? wire[pin] : ""
  }

  # The cone, renamed as the netlist copy is
  FNR == NR {
    name = $1
    gsub(/[^A-Za-z0-9_]/, "_", name)
    in_cone[name] = $2
    if ($2 !~ /^TIE/) wanted++
    next
  }

  # Wires into the cone
  # An INTERCONNECT delay in Icarus stays unknown on a net that never changes after annotation, so
  # the wire into each cell input is added to the IOPATHs from that input instead, with the
  # fastest and slowest of its rise and fall. Wires into pins without an IOPATH (register data
  # pins, lane pins, clk_phase) are left out and the largest is reported.
  /^    \(INTERCONNECT / {
    line = rename($0)
    split(line, words, " ")
    load = words[3]
    sub(/\/[^\/]*$/, "", load)
    if (!(load in in_cone) && words[3] !~ /^u_lane_[0-7]\/(lane_h|lane_q|clk_core)$/ && words[3] != "clk_phase") {
      next
    }
    split(range(words[4]) " " range(words[5]), part, " ")
    low = (part[1] + 0 < part[3] + 0) ? part[1] : part[3]
    high = (part[2] + 0 > part[4] + 0) ? part[2] : part[4]
    wire[words[3]] = low " " high
    wire_driver[words[3]] = words[2]
    next
  }

  # One cell at a time
  $0 == " (CELL" {
    in_cell = 1
    lines = 0
    checks = 0
    closing = 0
    pending = 0
    instance = ""
    split("", plain)
    split("", conditional)
  }
  in_cell {
    if ($0 ~ /^  \(INSTANCE /) {
      instance = rename($0)
      sub(/^  \(INSTANCE /, "", instance)
      sub(/\)$/, "", instance)
    }
    # Icarus annotates no timing checks
    if ($0 == "  (TIMINGCHECK") {
      checks = 1
      next
    }
    if (checks) {
      if ($0 == "  )") checks = 0
      next
    }
    if ($0 ~ /^    \(COND /) {
      pending = 1
      next
    }
    if (pending) {
      pending = 0
      if (instance in in_cone) widen($2 " " $3, $4, $5)
      next
    }
    if ($0 ~ /^    \(IOPATH /) {
      plain[$2 " " $3] = 1
      if ($0 !~ /[1-9]/) zero_paths[instance " " $2 " " $3] = 1
      path_inputs[instance "/" $2] = 1
      rise = $4
      fall = (NF > 4) ? $5 : ""
      if (fall != "") fall = substr(fall, 1, length(fall) - 1)
      else rise = substr(rise, 1, length(rise) - 1)
      cell[++lines] = iopath($2, $3, rise, fall, wire_into(instance "/" $2))
      next
    }
    if ($0 == "   )" && !closing) closing = lines + 1
    cell[++lines] = $0
    if ($0 != " )") next

    # The top cell held only wires
    in_cell = 0
    if (instance == "") next
    if (!(instance in in_cone)) {
      cells_left++
      next
    }
    cells++
    for (line = 1; line <= lines; line++) {
      if (line == closing) {
        for (path in conditional) {
          if (path in plain) continue
          split(path, ends, " ")
          split(conditional[path], value, " ")
          print iopath(ends[1], ends[2], "(" value[1] "::" value[2] ")", "(" value[3] "::" value[4] ")", \
            wire_into(instance "/" ends[1]))
          path_inputs[instance "/" ends[1]] = 1
          widened++
        }
      }
      print rename(cell[line])
    }
    next
  }
  { print }

  END {
    printf "cone cells with delays %d of %d, cells outside the cone left out %d\n", cells, wanted, cells_left > summary
    for (pin in wire) {
      if (pin in path_inputs) {
        wires++
        continue
      }
      split(wire[pin], part, " ")
      if (part[2] + 0 > unfolded_max + 0) {
        unfolded_max = part[2]
        unfolded_pin = wire_driver[pin] " -> " pin
      }
      unfolded++
    }
    printf "wires into the cone %d, added to %d paths; %d into pins without a path, largest %.1f ps (%s)\n", \
      wires, folded, unfolded, unfolded_max, unfolded_pin > summary
    printf "paths given their conditions'"'"' range %d, conditions without a value %d\n", widened, unmerged > summary
    zero = 0
    for (path in zero_paths) {
      split(path, part, " ")
      if (part[1] in in_cone) {
        zero++
        if (zero <= 4) zero_list = zero_list " " part[1] "/" part[2] "->" part[3]
      }
    }
    printf "cone paths of zero delay %d%s\n", zero, zero_list > summary
  }' "$cone" "$input" > "$output" || { echo "prepare sdf: awk failed on $input"; exit 1; }
