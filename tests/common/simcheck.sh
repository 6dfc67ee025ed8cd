# Steps shared by the simulation checks, sourced by each run.sh after it sets check and variant.
# Every step that can't finish ends the check with FAIL and writes the report.

work=${work:-build/simchecks/${check}_${variant}}
report=${report:-build/checks/${check}_${variant}.txt}
mkdir -p "$work" build/checks
rm -f "$report" "$work/result.txt"
: > "$work/notes.txt"

note() {
  echo "$*" >> "$work/notes.txt"
}

finish() {
  local verdict=$1
  shift
  mkdir -p "$(dirname "$report")"
  {
    echo "$check ($variant), $(date -u '+%Y-%m-%d %H:%M UTC'), commit $(git rev-parse --short HEAD 2>/dev/null)"
    cat "$work/notes.txt"
    [ -f "$work/result.txt" ] && cat "$work/result.txt"
    echo "$check ($variant): $verdict${*:+ ($*)}"
  } > "$report"
  tail -n +2 "$report"
  [ "$verdict" = PASS ] && exit 0
  exit 1
}

require() {
  for file in "$@"; do
    [ -r "$file" ] || finish FAIL "$file is missing"
  done
}

require_tool() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || finish FAIL "$tool is not installed"
  done
}

# divider_registers NETLIST...
# The netlists take the project's model of DFFHQNx3_ASAP7_75t_L, which updates ahead of every
# other register at the same edge, as the divider register must. Any other flop of that cell
# would race in simulation, so the cell must hold the 17 divider registers and nothing else.
divider_registers() {
  local pattern='^[[:space:]]*DFFHQNx3_ASAP7_75t_L[[:space:]]+'
  local dividers='\\?u_(clock_gen\.u_clk_h|divider_[0-7]\.u_lane_[hq])_register\.u_cell[[:space:]]'
  local registers
  local found
  local others
  registers=$(cat "$@" | grep -cE "$pattern")
  found=$(cat "$@" | grep -cE "$pattern$dividers")
  others=$(cat "$@" | grep -E "$pattern" | grep -vE "$pattern$dividers" | awk '{ print $2 }' | head -n 3 | tr '\n' ' ')
  [ "$registers" -eq 17 ] && [ "$found" -eq 17 ] ||
    finish FAIL "DFFHQNx3_ASAP7_75t_L must hold the 17 divider registers alone, found $found of them and $((registers - found)) more: ${others}"
}

# compile OUTPUT ROOT... -- [-DNAME]... FILE...
# Any message from Icarus fails the check.
compile() {
  local output=$1
  shift
  local roots=()
  while [ "$1" != "--" ]; do
    roots+=(-s "$1")
    shift
  done
  shift
  require_tool iverilog
  for file in "$@"; do
    [ "${file#-}" != "$file" ] || require "$file"
  done
  if ! timeout 600 iverilog -g2012 -I "$work" "${roots[@]}" -o "$output" "$@" > "$work/compile.log" 2>&1; then
    finish FAIL "Icarus could not compile, see $work/compile.log: $(head -n 1 "$work/compile.log")"
  fi
  [ -s "$work/compile.log" ] && finish FAIL "unexpected compiler message: $(head -n 1 "$work/compile.log")"
}

# simulate IMAGE SECONDS VERDICT_PREFIX LINE_PATTERN [PLUSARG...]
# Every line of the log must match LINE_PATTERN or be the $finish notice, and the last
# one must be the testbench's verdict.
simulate() {
  local image=$1
  local seconds=$2
  local prefix=$3
  local pattern=$4
  shift 4
  require_tool vvp
  local status=0
  timeout "$seconds" vvp -n "$image" "$@" > "$work/sim.log" 2>&1 || status=$?
  grep -v -e '\$finish called at' "$work/sim.log" > "$work/result.txt"
  [ $status -eq 124 ] && finish FAIL "simulation timed out after $seconds s"
  [ $status -eq 0 ] || finish FAIL "vvp exited with status $status"
  local unknown
  unknown=$(grep -v -E -e "$pattern" -e "^$prefix (PASS|FAIL)" "$work/result.txt" | head -n 1)
  [ -z "$unknown" ] || finish FAIL "unexpected line in $work/sim.log: $unknown"
  local last
  last=$(tail -n 1 "$work/result.txt")
  case "$last" in
    "$prefix PASS") finish PASS ;;
    "$prefix FAIL"*) finish FAIL "${last#$prefix FAIL: }" ;;
    *) finish FAIL "no verdict in $work/sim.log" ;;
  esac
}
