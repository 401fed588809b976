#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# A check that cannot run exits with 2, a check that fails with 1.
package=${1:-build/handoff}
only=${2:-}
logs=$package/compare
tolerance=0.05

cases="scx_part:func:slow scx_part:func:typical scx_part:func:fast scx_part:shift:slow scx_part:shift:typical scx_part:shift:fast
scx_top:func:slow scx_top:func:fast scx_top:shift:slow scx_top:shift:fast"
[ -n "$only" ] && cases=$only

# INPUTS
missing=0
for case in $cases; do
  IFS=: read -r level mode corner <<< "$case"
  files="$package/$level/$level.v $package/$level/${level}_$corner.spef $package/$level/${level}_${mode}_$corner.sdc constraints/${level}_$mode.sdc"
  [ "$level" = scx_top ] && files="$files $package/scx_part/scx_part_$corner.lib"
  for file in $files; do
    [ -f "$file" ] || { echo "handoff_sdc_compare: CANNOT RUN (no $file)"; missing=1; }
  done
done
[ $missing -eq 0 ] || exit 2
mkdir -p "$logs"

# SESSIONS
# Each case reads the package's files twice in plain sta, once with the
# sign-off SDC and once with the generated one, and the two run at once.
session() {
  local name=$1 sdc=$2 signoff=$3
  env COMPARE_LEVEL=$level COMPARE_CORNER=$corner COMPARE_NETLIST=$package/$level/$level.v \
    COMPARE_SPEF=$package/$level/${level}_$corner.spef COMPARE_VIEWS="$views" COMPARE_SDC=$sdc \
    ${signoff:+COMPARE_SIGNOFF=1} timeout 1800 sta -no_splash -exit tests/handoff_sdc_compare.tcl > "$logs/$name.log" 2>&1
}

worst=0
printf "%-32s %-22s %-22s %-22s %-22s %-22s\n" "handoff_sdc_compare (ps)" "setup signoff/standalone" "hold" "port setup" "port hold" "untimed"
for case in $cases; do
  IFS=: read -r level mode corner <<< "$case"
  views=""
  [ "$level" = scx_top ] && views=$package/scx_part/scx_part_$corner.lib
  name=${level}_${mode}_$corner
  session "${name}_signoff" "constraints/${level}_$mode.sdc" 1 & signoff_pid=$!
  session "${name}_standalone" "$package/$level/$name.sdc" "" & standalone_pid=$!
  wait $signoff_pid; signoff_status=$?
  wait $standalone_pid; standalone_status=$?

  reference=$(grep "^handoff_sdc_compare:" "$logs/${name}_signoff.log" | cut -d' ' -f2-)
  result=$(grep "^handoff_sdc_compare:" "$logs/${name}_standalone.log" | cut -d' ' -f2-)
  if [ $signoff_status -ne 0 ] || [ $standalone_status -ne 0 ] || [ -z "$reference" ] || [ -z "$result" ]; then
    echo "$level $mode $corner: CANNOT RUN (status $signoff_status and $standalone_status, see $logs/${name}_*.log)"
    worst=2
    continue
  fi

  # Any warning or error in either session fails the case, as does a slack
  # that differs by more than the tolerance or is missing on one side, or a
  # register without a clock or an unconstrained endpoint on either side.
  warnings=$(grep -ciE "^(warning|error)|\[(warning|error)" "$logs/${name}_signoff.log" "$logs/${name}_standalone.log" | awk -F: '{ n += $NF } END { print n }')
  verdict=$(awk -v a="$reference" -v b="$result" -v tolerance=$tolerance -v warnings="$warnings" 'BEGIN {
    split(a, x, " "); split(b, y, " "); fail = warnings > 0
    for (i = 2; i <= 8; i += 2) {
      line = line sprintf(" %10s %10s ", x[i], y[i])
      if (x[i] == "none" || y[i] == "none" || x[i] - y[i] > tolerance || y[i] - x[i] > tolerance) fail = 1
    }
    if (x[9] != "unclocked" || x[11] != "unconstrained" || y[9] != "unclocked" || y[11] != "unconstrained") {
      printf "%s CANNOT RUN (no untimed counts)", line; exit
    }
    untimed = x[10] + x[12] + y[10] + y[12]
    if (untimed) fail = 1
    line = line sprintf(" %10s %10s ", x[10] + x[12], y[10] + y[12])
    printf "%s %s", line, fail ? "FAIL" : "PASS"
    if (warnings > 0) printf " (%d warnings)", warnings
    if (untimed) printf " (untimed: unclocked %d/%d, unconstrained %d/%d)", x[10], y[10], x[12], y[12]
  }')
  printf "%-32s%s\n" "$level $mode $corner" "$verdict"
  if [[ $verdict == *"CANNOT RUN"* ]]; then
    worst=2
  elif [[ $verdict == *FAIL* ]] && [ $worst -lt 1 ]; then
    worst=1
  fi
done
exit $worst
