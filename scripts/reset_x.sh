#!/usr/bin/env bash
# Reset from unknown state check

set -u

usage() {
  echo "usage: scripts/reset_x.sh [--tie-reset PORT] [NETLIST]" >&2
  exit 2
}

fail() {
  echo "reset_x: $*"
  echo "reset_x: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
tie=""
while [ $# -gt 0 ]; do
  case "$1" in
    --tie-reset) [ $# -ge 2 ] || usage; tie=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -le 1 ] || usage
netlist=${1:-build/flow/final.v}
work=${GATE_BUILD:-build/gate}/reset_x
mkdir -p "$work" || fail "cannot create $work"

# check the inputs and tools
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
for file in "$netlist" "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$io_models"; do
  [ -f "$file" ] || fail "missing file $file"
done
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
echo "reset_x: netlist $netlist"

# make the bad netlist on request
if [ -n "$tie" ]; then
  python3 "$root/tb/gate/gate_netlist.py" tie "$netlist" "$work/tied.v" --port "$tie" || fail "cannot tie the reset behind $tie"
  netlist=$work/tied.v
fi

# Give every flop and latch output a 100 ps delay, because with the kit's zero
# delays a flop behind more clock buffers samples data that has already moved.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$stdcell/sg13g2_stdcell.v" > "$work/cells.v"
delayed=$(grep -c 'buf #(0.1)' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"
echo "reset_x: $delayed cell outputs delayed by 100 ps"

# compile
echo "reset_x: compiling with $(iverilog -V 2>&1 | head -n 1)"
start=$(date +%s)
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
  "$root/tb/gate/reset_x_tb.sv" "$netlist" "$work/cells.v" "$stdcell/sg13g2_udp.v" "$io_models" \
  "$root"/tb/gate/RM_IHPSG13_*.v > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
[ "$status" -eq 0 ] || fail "compile failed, see $work/compile.log"
echo "reset_x: compiled in $(( $(date +%s) - start )) s"

# simulate
start=$(date +%s)
vvp -n "$work/reset_x.vvp" 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
echo "reset_x: simulated in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "simulator exited with $status"
grep -q "^reset_x: PASS$" "$work/simulation.log" || fail "reset simulation did not pass"
echo "reset_x: PASS"
