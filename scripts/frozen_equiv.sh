#!/usr/bin/env bash
# Frozen module equivalence check

set -u

usage() {
  echo "usage: scripts/frozen_equiv.sh MODULE [--reference REV] [REVISED]" >&2
  exit 2
}

[ $# -ge 1 ] || usage
module=$1
shift
tag=${module}_equiv

fail() {
  echo "$tag: $*"
  echo "$tag: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
# The reference is the module of the RTL freeze, before it was restructured for timing, kept
# as a test input so that the check needs no history. --reference takes it from a commit
# instead.
reference=""
reference_file=$root/tests/cases/$tag/${module}_frozen.sv
while [ $# -gt 0 ]; do
  case "$1" in
    --reference) [ $# -ge 2 ] || usage; reference=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -le 1 ] || usage
revised=${1:-$root/rtl/$module.sv}
config=$root/tests/cases/$tag/$module.eqy
work=${EQUIV_BUILD:-build/equiv}/$module
threads=${NUM_THREADS:-2}

# check the inputs and tools
for tool in eqy yosys git; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "$revised" "$config"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# collect both versions
if [ -n "$reference" ]; then
  git -C "$root" show "$reference:rtl/$module.sv" > "$work/reference.sv" 2> "$work/git.log" \
    || fail "cannot read rtl/$module.sv at $reference"
  echo "$tag: reference rtl/$module.sv at $reference"
else
  [ -f "$reference_file" ] || fail "missing file $reference_file"
  cp "$reference_file" "$work/reference.sv" || fail "cannot copy $reference_file"
  echo "$tag: reference $reference_file"
fi
cp "$revised" "$work/revised.sv" || fail "cannot copy $revised"
echo "$tag: revised $revised"

# Pair the registers by name and prove every partition between them. With the reset
# turned into logic by async2sync, equal cones mean equal ports from reset on.
echo "$tag: running eqy with $threads jobs in $work"
start=$(date +%s)
(cd "$work" && eqy -f -j "$threads" -d run "$config" > eqy.log 2>&1)
status=$?
echo "$tag: eqy took $(( $(date +%s) - start )) s"

# read the result
proved=$(grep -c "Proved equivalence of partition" "$work/eqy.log")
failed=$(grep "Failed to prove equivalence of partition" "$work/eqy.log" | sed 's/.*partition //')
echo "$tag: $proved partitions proved"
if [ -n "$failed" ]; then
  echo "$tag: partitions not proved:"
  echo "$failed" | sed 's/^/  /'
fi
[ "$status" -eq 0 ] || fail "eqy returned $status, see $work/eqy.log"
grep -q "DONE (PASS" "$work/eqy.log" || fail "eqy did not report a pass, see $work/eqy.log"
[ "$proved" -gt 0 ] || fail "no partition was proved"
echo "$tag: PASS"
