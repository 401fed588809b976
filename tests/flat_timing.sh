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

# FLAT_TOP_DIR may name another build of the top than build/scx_top, and
# FLAT_PART_SPEF another extraction of the partition (the fault case gives
# one without nets).
top_dir=${FLAT_TOP_DIR:-build/scx_top}
part_spef=${FLAT_PART_SPEF:-build/scx_part/6_final.spef}
name=$mode${case_file:+_$(basename "${case_file%.*}")}${FLAT_PART_SPEF:+_$(basename "${FLAT_PART_SPEF%.*}")}
build=build/checks/flat
mkdir -p "$build"
for input in $top_dir/6_final.v $top_dir/6_final.spef build/scx_part/6_final.v $part_spef; do
  [ -f "$input" ] || { echo "flat timing: CANNOT RUN ($name) no $input"; exit 2; }
done

# Setup at the slow corner and hold at the fast one, each in a session of its
# own; the mode passes only if both do.
export FLAT_MODE=$mode FLAT_TOP_DIR=$top_dir FLAT_PART_SPEF=$part_spef
[ -n "$case_file" ] && export FLAT_EXTRA_SDC=$case_file
worst=0
for corner in slow fast; do
  export FLAT_CORNER=$corner FLAT_REPORT=$build/${name}_$corner.txt
  rm -f "$FLAT_REPORT"
  timeout 1800 sta -no_splash -exit tests/flat_timing.tcl > "$build/${name}_$corner.log" 2>&1
  status=$?
  verdict=$(grep -E "^flat timing: (PASS|FAIL)" "$build/${name}_$corner.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == "flat timing: PASS"* ]]; then
    echo "$verdict"
  elif [ $status -eq 1 ] && [[ $verdict == "flat timing: FAIL"* ]]; then
    echo "$verdict"; [ $worst -lt 1 ] && worst=1
  else
    echo "flat timing: CANNOT RUN ($name $corner) status $status, see $build/${name}_$corner.log"
    tail -n 5 "$build/${name}_$corner.log"
    worst=2
  fi
done
exit $worst
