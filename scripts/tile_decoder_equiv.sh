#!/usr/bin/env bash
# Tile decoder equivalence check

set -u

tag=tile_decoder_equiv

fail() {
  echo "$tag: $*"
  echo "$tag: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -gt 1 ] || [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: scripts/tile_decoder_equiv.sh [REVISED]" >&2
  exit 2
fi
revised=${1:-$root/rtl/tile_decoder.sv}
cases=$root/tests/cases/$tag
reference=$cases/tile_decoder_frozen.sv
script=$cases/tile_decoder.ys
work=${EQUIV_BUILD:-build/equiv}/tile_decoder

# check the inputs and tools
command -v yosys > /dev/null || fail "missing tool yosys"
for file in "$revised" "$reference" "$script" "$root/rtl/granulite_pkg.sv" "$root/rtl/line_decoder.sv"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# collect both versions with the package and the line decoder
cp "$reference" "$work/reference.sv" || fail "cannot copy $reference"
cp "$revised" "$work/revised.sv" || fail "cannot copy $revised"
cp "$root/rtl/granulite_pkg.sv" "$root/rtl/line_decoder.sv" "$work/" || fail "cannot copy the shared RTL"
echo "$tag: reference $reference"
echo "$tag: revised $revised"

# prove the paired signals
echo "$tag: running yosys in $work"
start=$(date +%s)
(cd "$work" && yosys -ql equiv.log "$script")
status=$?
echo "$tag: yosys took $(( $(date +%s) - start )) s"

# read the result
counts=$(grep "Of those cells" "$work/equiv.log" | tail -1 | sed 's/^ *Of those cells //')
[ -n "$counts" ] && echo "$tag: of the paired signals, $counts"
[ "$status" -eq 0 ] || fail "yosys returned $status, see $work/equiv.log"
grep -q "Equivalence successfully proven" "$work/equiv.log" || fail "no proof reported, see $work/equiv.log"
echo "$tag: PASS"
