#!/usr/bin/env bash
# Memory BIST exit check

set -u

usage() {
  echo "usage: scripts/mbist_gate.sh [--plant MACRO] [--expect MACRO] [NETLIST]" >&2
  exit 2
}

fail() {
  echo "mbist_gate: $*"
  echo "mbist_gate: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
plant=9
expect=""
while [ $# -gt 0 ]; do
  case "$1" in
    --plant) [ $# -ge 2 ] || usage; plant=$2; shift 2 ;;
    --expect) [ $# -ge 2 ] || usage; expect=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -le 1 ] || usage
expect=${expect:-$plant}
for macro in "$plant" "$expect"; do
  [[ "$macro" =~ ^([0-9]|1[01])$ ]] || { echo "mbist_gate: macro $macro is not one of 0 to 11" >&2; usage; }
done
netlist=${1:-build/flow/final.v}
work=${GATE_BUILD:-build/gate}/mbist_gate
mkdir -p "$work" || fail "cannot create $work"

# check the inputs and tools
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
for file in "$netlist" "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$io_models"; do
  [ -f "$file" ] || fail "missing file $file"
done
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
echo "mbist_gate: netlist $netlist"

# Give every flop and latch output a 100 ps delay, because with the kit's zero
# delays a flop behind more clock buffers samples data that has already moved.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$stdcell/sg13g2_stdcell.v" > "$work/cells.v"
delayed=$(grep -c 'buf #(0.1)' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"
echo "mbist_gate: $delayed cell outputs delayed by 100 ps"

# compile
echo "mbist_gate: compiling with $(iverilog -V 2>&1 | head -n 1)"
start=$(date +%s)
rm -f "$work/mbist_gate.vvp"
iverilog -g2012 -o "$work/mbist_gate.vvp" -s mbist_gate_tb \
  "$root/tb/gate/mbist_gate_tb.sv" "$netlist" "$work/cells.v" "$stdcell/sg13g2_udp.v" "$io_models" \
  "$root"/tb/gate/RM_IHPSG13_*.v > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
[ "$status" -eq 0 ] || fail "compile failed, see $work/compile.log"
echo "mbist_gate: compiled in $(( $(date +%s) - start )) s"

# Kill a simulation that outlasts the wall-clock limit, because a zero-delay loop
# stalls simulated time and the bench's own watchdog with it.
limit_seconds=${MBIST_GATE_TIMEOUT:-3600}

simulate() {
  local name=$1
  shift
  local log=$work/$name.log
  local begin
  local result
  echo "mbist_gate: $name run${*:+ $*}"
  begin=$(date +%s)
  timeout "$limit_seconds" vvp -n "$work/mbist_gate.vvp" "$@" 2>&1 | tee "$log"
  result=${PIPESTATUS[0]}
  echo "mbist_gate: $name run simulated in $(( $(date +%s) - begin )) s"
  [ "$result" -ne 124 ] || { echo "mbist_gate: $name run killed after $limit_seconds s"; return 1; }
  [ "$result" -eq 0 ] || { echo "mbist_gate: simulator exited with $result in the $name run"; return 1; }
  return 0
}

# read one run's log and compare its failing macros with the expected list
cycle_limit=11000

judge() {
  local name=$1
  local wanted=$2
  local log=$work/$name.log
  local macros
  local failing
  local cycles
  grep -q "^mbist_gate: bench PASS$" "$log" || { echo "mbist_gate: $name run: the bench did not pass"; return 1; }
  macros=$(sed -nE 's/^mbist_gate: macro ([0-9]+) \(.*\) (pass|FAIL).*/\1/p' "$log" | sort -n | uniq | tr '\n' ' ')
  [ "$macros" = "0 1 2 3 4 5 6 7 8 9 10 11 " ] || { echo "mbist_gate: $name run: results read for macros '$macros', expected 0 to 11"; return 1; }
  [ "$(grep -cE '^mbist_gate: macro [0-9]+ ' "$log")" -eq 12 ] || { echo "mbist_gate: $name run: more than one result for a macro"; return 1; }
  failing=$(sed -nE 's/^mbist_gate: macro ([0-9]+) \(.*\) FAIL.*/\1/p' "$log" | tr '\n' ' ' | sed 's/ $//')
  cycles=$(sed -nE 's/^mbist_gate: mbist_cycles ([0-9]+)$/\1/p' "$log")
  [[ "$cycles" =~ ^[0-9]+$ ]] || { echo "mbist_gate: $name run: no single mbist_cycles figure"; return 1; }
  echo "mbist_gate: $name run: failing macros '${failing}', expected '${wanted}', $cycles cycles against $cycle_limit"
  [ "$failing" = "$wanted" ] || return 1
  [ "$cycles" -le "$cycle_limit" ] || return 1
  return 0
}

problems=0

# run March C- on the clean models
simulate clean || problems=$((problems + 1))
judge clean "" || problems=$((problems + 1))

# plant one stuck bit and run again
word=37
bit=13
value=1
simulate planted "+stuck_macro=$plant" "+stuck_word=$word" "+stuck_bit=$bit" "+stuck_value=$value" || problems=$((problems + 1))
planted=$(grep -c "^sram model: bit $bit of word $word stuck at $value in macro $plant " "$work/planted.log")
if [ "$planted" -ne 1 ]; then
  echo "mbist_gate: planted run: the stuck bit landed in $planted models of macro $plant, expected 1"
  problems=$((problems + 1))
fi
judge planted "$expect" || problems=$((problems + 1))
address=$(sed -nE "s/^mbist_gate: macro $expect \(.*\) FAIL, first failing address ([0-9]+)$/\1/p" "$work/planted.log")
if [ "$address" != "$word" ]; then
  echo "mbist_gate: planted run: macro $expect first failing address '$address', expected $word"
  problems=$((problems + 1))
fi

[ "$problems" -eq 0 ] || fail "$problems problems"
echo "mbist_gate: PASS"
