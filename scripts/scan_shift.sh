#!/usr/bin/env bash
# Scan shift check

set -u

usage() {
  echo "usage: scripts/scan_shift.sh [--swap-links] [--spi-cs-n-low] [NETLIST [CHAINS]]" >&2
  exit 2
}

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
swap=0
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --swap-links) swap=1; shift ;;
    --spi-cs-n-low) plusargs+=(+spi_cs_n_low); shift ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -le 2 ] || usage
netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/scan_chains.txt}
work=${GATE_BUILD:-build/gate}/scan_shift
mkdir -p "$work" || fail "cannot create $work"

# check the inputs and tools
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
for file in "$netlist" "$chains" "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$io_models"; do
  [ -f "$file" ] || fail "missing file $file"
done
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
echo "scan_shift: netlist $netlist"
echo "scan_shift: chains $chains"

# make the bad netlist on request
if [ "$swap" = 1 ]; then
  python3 "$root/tb/gate/gate_netlist.py" swap "$netlist" "$chains" "$work/swapped.v" || fail "cannot swap links"
  netlist=$work/swapped.v
fi

# Give every flop and latch output a 100 ps delay, because with the kit's zero
# delays a flop behind more clock buffers samples data that has already moved.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$stdcell/sg13g2_stdcell.v" > "$work/cells.v"
delayed=$(grep -c 'buf #(0.1)' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"
echo "scan_shift: $delayed cell outputs delayed by 100 ps"

# trace the chains in the netlist
structure=0
rm -f "$work/scan_probes.vh"
python3 "$root/tb/gate/gate_netlist.py" check "$netlist" "$chains" "$work/scan_probes.vh" | tee "$work/structure.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || structure=1
[ -f "$work/scan_probes.vh" ] || fail "no probes written, cannot simulate"

# compile
echo "scan_shift: compiling with $(iverilog -V 2>&1 | head -n 1)"
start=$(date +%s)
iverilog -g2012 -I "$work" -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tb/gate/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$stdcell/sg13g2_udp.v" "$io_models" \
  "$root"/tb/gate/RM_IHPSG13_*.v > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
[ "$status" -eq 0 ] || fail "compile failed, see $work/compile.log"
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# simulate
start=$(date +%s)
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "scan_shift: simulated in $seconds s"
[ "$status" -eq 0 ] || fail "simulator exited with $status"
grep -q "^scan_shift: PASS$" "$work/simulation.log" || fail "shift simulation did not pass"
[ "$structure" -eq 0 ] || fail "netlist links do not match the chain file"
echo "scan_shift: PASS"
