#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# A check that cannot run exits with 2, a check that fails with 1.
mode=${1:-}
case_file=${2:-}
case "$mode" in
  func|shift) ;;
  *) echo "usage: tests/flat_timing.sh func|shift [EXTRA.sdc]" >&2; exit 2 ;;
esac

# FLAT_TOP_DIR may name another build of the top than build/scx_top.
top_dir=${FLAT_TOP_DIR:-build/scx_top}
name=$mode${case_file:+_$(basename "${case_file%.*}")}
build=build/checks/flat
mkdir -p "$build"
for input in $top_dir/6_final.v $top_dir/6_final.spef build/scx_part/6_final.v build/scx_part/6_final.spef; do
  [ -f "$input" ] || { echo "flat timing: CANNOT RUN ($name) no $input"; exit 2; }
done

export FLAT_MODE=$mode FLAT_REPORT=$build/$name.txt FLAT_TOP_DIR=$top_dir
[ -n "$case_file" ] && export FLAT_EXTRA_SDC=$case_file
rm -f "$FLAT_REPORT"
timeout 1800 sta -no_splash -exit tests/flat_timing.tcl > "$build/$name.log" 2>&1
status=$?
verdict=$(grep -E "^flat timing: (PASS|FAIL)" "$build/$name.log" | tail -n 1)
if [ $status -eq 0 ] && [[ $verdict == "flat timing: PASS"* ]]; then
  echo "$verdict"; exit 0
fi
if [ $status -eq 1 ] && [[ $verdict == "flat timing: FAIL"* ]]; then
  echo "$verdict"; exit 1
fi
echo "flat timing: CANNOT RUN ($name) status $status, see $build/$name.log"
tail -n 5 "$build/$name.log"
exit 2
