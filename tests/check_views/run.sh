#!/bin/bash
# View check on a level's views as they are, then on three broken copies, each of which must fail
#   run.sh LEF LIBERTY NETLIST WORK_DIR
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 4 ]; then
  echo "usage: tests/check_views/run.sh LEF LIBERTY NETLIST WORK_DIR"
  exit 2
fi
lef=$1
liberty=$2
netlist=$3
work=$4
check="python3 scripts/check_views.py"

for file in "$lef" "$liberty" "$netlist"; do
  if [ ! -s "$file" ]; then
    echo "check_views test: FAIL ($file missing)"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# The views as they are
if ! $check --lef "$lef" --liberty "$liberty" --netlist "$netlist" >"$work/intact.txt"; then
  cat "$work/intact.txt"
  echo "check_views test: FAIL (the intact views do not pass)"
  exit 1
fi
echo "intact views: $(tail -1 "$work/intact.txt")"

# Broken copies
# One output pin of the LEF turned into an input, one bus of the Liberty widened through its
# type's first bit, one bus of the netlist widened in its declaration
sed '0,/DIRECTION OUTPUT ;/s//DIRECTION INPUT ;/' "$lef" >"$work/direction.lef"
sed '0,/bit_from : \([0-9]*\);/s//bit_from : 1\1;/' "$liberty" >"$work/width.lib"
sed -E '0,/^(\s*input\s+)\[([0-9]+):0\]/s//\1[1\2:0]/' "$netlist" >"$work/width.v"

failed=0
run_broken() {
  local name=$1
  local copy=$2
  shift 2
  if cmp -s "$copy" "$1"; then
    echo "$name: FAIL (the copy was not changed)"
    failed=1
    return
  fi
  shift
  $check "$@" >"$work/$name.txt"
  local status=$?
  if [ $status -eq 1 ]; then
    echo "$name: fails as it must: $(grep -m1 '^mismatch' "$work/$name.txt")"
  else
    cat "$work/$name.txt"
    echo "$name: FAIL (exit status $status, expected 1)"
    failed=1
  fi
}
run_broken lef_direction "$work/direction.lef" "$lef" \
  --lef "$work/direction.lef" --liberty "$liberty" --netlist "$netlist"
run_broken liberty_bus_width "$work/width.lib" "$liberty" \
  --lef "$lef" --liberty "$work/width.lib" --netlist "$netlist"
run_broken netlist_bus_width "$work/width.v" "$netlist" \
  --lef "$lef" --liberty "$liberty" --netlist "$work/width.v"

if [ $failed -ne 0 ]; then
  echo "check_views test: FAIL"
  exit 1
fi
echo "check_views test: PASS (intact views pass, three broken copies fail)"
