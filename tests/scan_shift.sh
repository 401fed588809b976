#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/scan_shift.sh [scx_part|scx_top] [--case FILE.tcl|FILE.awk]" >&2
  exit 2
}

# A check that cannot run exits with 2, a check that fails with 1.
cannot_run() {
  echo "scan_shift: CANNOT RUN ($level${case_name:+, $case_name}) $*"
  exit 2
}
trap 'cannot_run "line $LINENO of tests/scan_shift.sh failed"' ERR

level=scx_part
case_file=""
case_name=""
while [ $# -gt 0 ]; do
  case "$1" in
    scx_part|scx_top) level=$1 ;;
    --case) case_file=${2:-}; [ -n "$case_file" ] || usage; shift ;;
    *) usage ;;
  esac
  shift
done
if [ -n "$case_file" ]; then
  case_name=$(basename "$case_file")
  case_name=${case_name%.*}
fi

build=build/checks/scan/$level${case_name:+/$case_name}
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# INPUTS
# The chains are stitched at global placement and again by the tree stage, so
# the placed database is read, the tree stage's once it has written the chain
# report, or with SCAN_STAGE=6_final the final one.
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
stage=${SCAN_STAGE:-5_place}
if [ -z "${SCAN_STAGE:-}" ] && [ -f "build/$level/5_2_cts.odb" ] \
    && [ "build/$level/reports/scan_chains.txt" -nt "build/$level/5_place.odb" ]; then
  stage=5_2_cts
fi
database=build/$level/$stage.odb
report=build/$level/reports/scan_chains.txt
part_database=build/scx_part/$stage.odb
part_report=build/scx_part/reports/scan_chains.txt
for file in "$database" "$report" "$part_database" "$part_report"; do
  [ -f "$file" ] || cannot_run "no $file"
done
# A stage writes the chain report before its database, so a newer report means that the
# stage is running or has failed and the two do not belong together.
for pair in "$report $database" "$part_report $part_database"; do
  set -- $pair
  [ ! "$1" -nt "$2" ] || cannot_run "$1 is newer than $2"
done
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" > /dev/null || cannot_run "no $tool on PATH"
done

# CHAIN REPORTS
# A length case edits a copy of the report.
cp "$report" "$build/scan_chains.txt"
cp "$part_report" "$build/part_chains.txt"
if [ "${case_file##*.}" = awk ]; then
  awk -f "$case_file" "$report" > "$build/scan_chains.txt"
fi

# NETLISTS
# A database case is sourced before the netlist is written, and changes nothing on disk.
tcl_case=""
if [ "${case_file##*.}" = tcl ]; then
  tcl_case="source $case_file"
elif [ -n "$case_file" ] && [ "${case_file##*.}" != awk ]; then
  usage
fi
# The final databases hold fill, taps and decap, which carry no logic.
remove_physical="set physical {}; foreach lib [[ord::get_db] getLibs] { foreach master [\$lib getMasters] { if {![\$master isBlock] && [\$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend physical [\$master getName] } } }"
cat > "$build/write_netlist.tcl" <<EOF
read_db $database
$tcl_case
$remove_physical
write_verilog -remove_cells \$physical $build/$level.v
EOF
openroad -no_init -no_splash -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
  || cannot_run "write_verilog failed (log $build/write_netlist.log)"
netlists="$build/$level.v"
if [ "$level" = scx_top ]; then
  cat > "$build/write_part.tcl" <<EOF
read_db $part_database
$remove_physical
write_verilog -remove_cells \$physical $build/scx_part.v
EOF
  openroad -no_init -no_splash -exit "$build/write_part.tcl" > "$build/write_part.log" 2>&1 \
    || cannot_run "write_verilog of the partition failed (log $build/write_part.log)"
  netlists="$netlists $build/scx_part.v"
fi

# CELL MODELS
# Behavioural models of the kit cells come from its Liberty. read_liberty leaves out the clock
# gates, whose function is a state table, so a latch model is written for each one used.
libraries=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$platform/lib/NLDM/asap7sc7p5t_$group" ] || cannot_run "no Liberty asap7sc7p5t_$group"
    libraries="$libraries read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group;"
  done
done
yosys -q -l "$build/cells.log" -p "$libraries write_verilog -noattr $build/cells.v" > /dev/null 2>&1 \
  || cannot_run "read_liberty failed (log $build/cells.log)"

cell_types=$(cat $netlists | sed -n 's/^ \+\([A-Za-z][A-Za-z0-9_]*\) \+\\\?[^ ]\+ *(.*/\1/p' | sort -u)
: > "$build/extra_cells.v"
for cell in $cell_types; do
  if grep -q "^module $cell(" "$build/cells.v"; then
    continue
  fi
  case "$cell" in
    ICG*)
      cat >> "$build/extra_cells.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
      ;;
    TAPCELL*|FILLER*|DECAP*)
      echo "module $cell; endmodule" >> "$build/extra_cells.v"
      ;;
    scx_part|scx_top|fakeram_256x64|fakeregfile_64x64|fakeregfile_128x64)
      ;;
    *)
      cannot_run "no model for cell $cell"
      ;;
  esac
done
sed -i '1i // Generated by tests/scan_shift.sh: clock-gate and physical-cell models.' "$build/extra_cells.v"

# CHAINS
# Report lines give each chain's length and its first and last flop. The top's chains 4 to 19
# run through the partitions, four to each.
parse_report() {
  awk -v prefix="$2" -v offset="$3" '
    /^chain [0-9]+ clock [a-z]+ flops [0-9]+ first [^ ]+ +last [^ ]+$/ {
      first = $8; last = $10
      gsub(/\\/, "", first); gsub(/\\/, "", last)
      print $2 + offset, $6, prefix first, prefix last
      next
    }
    { print "UNPARSED " $0; exit 1 }' "$1"
}
{
  parse_report "$build/scan_chains.txt" "" 0
  if [ "$level" = scx_top ]; then
    for part in 0 1 2 3; do
      parse_report "$build/part_chains.txt" "u_part$part." $((4 * part + 4))
    done
  fi
} > "$build/chains.unsorted" || cannot_run "$(grep UNPARSED "$build/chains.unsorted" | head -1)"

# The tree stage lists each chain where its segment of the tree falls, not
# in chain order.
sort -n -k1,1 "$build/chains.unsorted" > "$build/chains.txt"

chains=$(wc -l < "$build/chains.txt")
expected_chains=4
[ "$level" = scx_top ] && expected_chains=20
[ "$chains" -eq "$expected_chains" ] || cannot_run "$chains chains in the reports, $expected_chains expected"

# A flop name such as u_part0.u_fill.data[3]_reg is the escaped instance u_fill.data[3]_reg
# inside u_part0, so the partition prefix stays outside the escape.
plusargs=""
index=0
: > "$build/scan_ends.svh"
while read -r chain length first last; do
  [ "$chain" -eq "$index" ] || cannot_run "chain $chain is listed in place of chain $index"
  index=$((index + 1))
  plusargs="$plusargs +length$chain=$length"
  for end in first last; do
    name=${!end}
    scope=dut
    if [[ "$name" =~ ^(u_part[0-3])\.(.*)$ ]]; then
      scope=dut.${BASH_REMATCH[1]}
      name=${BASH_REMATCH[2]}
    fi
    echo "  assign ${end}_qn[$chain] = $scope.\\$name .QN;" >> "$build/scan_ends.svh"
  done
done < "$build/chains.txt"

# SIMULATION
defines="-DCHAINS=$chains"
[ "$level" = scx_top ] && defines="$defines -DTOP_LEVEL"
if ! iverilog -g2012 $defines -I "$build" -o "$build/scan_shift.vvp" -s scan_shift_tb tests/scan_shift_tb.sv \
    $netlists "$build/cells.v" "$build/extra_cells.v" macros/*.sv > "$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  cannot_run "the netlist does not compile (log $build/compile.log)"
fi
if grep -q . "$build/compile.log"; then
  head -20 "$build/compile.log"
  cannot_run "unexpected compiler messages (log $build/compile.log)"
fi
timeout 1800 vvp -n "$build/scan_shift.vvp" $plusargs > "$build/scan_shift.log" 2>&1 \
  || cannot_run "the simulation stopped (log $build/scan_shift.log)"

# RESULT
grep "^SCAN_FAIL" "$build/scan_shift.log" || true
result=$(grep "^RESULT " "$build/scan_shift.log" || true)
[ -n "$result" ] || cannot_run "no RESULT line in $build/scan_shift.log"
[ "$(grep -c "^CHAIN " "$build/scan_shift.log")" -eq "$chains" ] || cannot_run "not every chain was reported"
lengths=$(awk '/^CHAIN / { printf "%s%s", sep, $4; sep = " " }' "$build/scan_shift.log")
failures=$(echo "$result" | awk '{ print $NF }')
shifts=$(echo "$result" | awk '{ print $5 }')
seconds=$(( $(date +%s) - start ))
if [ "$failures" != 0 ]; then
  echo "scan_shift: FAIL ($level${case_name:+, $case_name}) $chains chains of $lengths flops, $shifts shifts, $failures failures, ${seconds} s"
  exit 1
fi
echo "scan_shift: PASS ($level) $chains chains of $lengths flops, $shifts shifts, no mismatch or X, ${seconds} s"
