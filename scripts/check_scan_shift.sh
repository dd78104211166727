#!/usr/bin/env bash
# Scan shift check

set -uo pipefail

usage() {
  cat <<'EOF'
usage: scripts/check_scan_shift.sh [--case FILE] [--stitch-log FILE] [DATABASE]

Shifts a walking one and a pseudo-random sequence through every scan chain of
the netlist written from DATABASE (default build/flow/final/ilion_sed.odb), in
shift mode, and fails on a chain that is broken, crossed, of the wrong length or
in another order than the traced one.

  --case FILE        source FILE (Tcl) on the database in memory before the
                     netlist is simulated, and pass only when the check then
                     fails with the finding that the case names on its
                     "# expect:" line
  --stitch-log FILE  flow log with the stitch stage's chain report
                     (default build/flow/logs/global_place.log)
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=build/flow/final/ilion_sed.odb
stitch_log=build/flow/logs/global_place.log
case_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --case) case_file=$(realpath "$2"); shift 2 ;;
    --stitch-log) stitch_log=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) database=$1; shift ;;
  esac
done

work=build/scan_shift/$(basename "$database" .odb)
if [ -n "$case_file" ]; then
  work=build/scan_shift/$(basename "$case_file" .tcl)
fi
start=$(date +%s)

finish() {
  echo "scan shift: $(( $(date +%s) - start )) s in all"
  if [ -n "$case_file" ]; then
    if [ "$1" = FAIL ] && grep -qF -- "$expect" "$work/findings.txt" 2>/dev/null; then
      echo "PASS: the broken copy failed the check with '$expect'"
      exit 0
    fi
    echo "FAIL: the broken copy was not rejected with '$expect'"
    exit 1
  fi
  echo "$1: scan shift through every chain"
  [ "$1" = PASS ]
  exit
}

if [ ! -f "$database" ]; then
  echo "scan shift: no database at $database"
  finish FAIL
fi
expect=""
if [ -n "$case_file" ]; then
  expect=$(sed -n 's/^# expect: //p' "$case_file")
fi
rm -rf "$work"
mkdir -p "$work"
: > "$work/findings.txt"

# write the netlists, broken copy included
echo "scan shift: writing the netlist of $database"
if ! SCAN_DATABASE=$database SCAN_NETLIST=$work/reference.v SCAN_CASE=$case_file SCAN_CASE_NETLIST=$work/case.v \
     openroad -no_init -threads 1 -exit scripts/check_scan_shift.tcl > "$work/netlist.log" 2>&1; then
  grep -E "Error|ERROR" "$work/netlist.log" | head -10
  echo "scan shift: the netlist was not written, see $work/netlist.log"
  finish FAIL
fi
grep "^scan " "$work/netlist.log"
simulated=$work/reference.v
if [ -n "$case_file" ]; then
  simulated=$work/case.v
fi

# trace the chains of the reference netlist
stitch_argument=()
if [ -n "$stitch_log" ]; then
  stitch_argument=(--stitch-log "$stitch_log")
fi
if ! "${PYTHON_EXE:-python3}" scripts/check_scan_shift.py "$work/reference.v" "${stitch_argument[@]}" --out "$work" \
     | tee "$work/trace.log"; then
  grep "^FAIL:" "$work/trace.log" >> "$work/findings.txt"
  echo "scan shift: the chains do not trace, nothing simulated"
  finish FAIL
fi

# The kit's models pass their pins to the logic through the delayed nets of their
# timing checks. Verilator drops specify blocks, so join the delayed nets to the pins.
# Drive each flop's outputs by a nonblocking assignment as well. Verilator settles the
# kit's flop tables at once, so a flop whose output also feeds a clock gate otherwise
# reaches the next flop on the same edge.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed -e 's/delayed_//g' \
  -e 's/buf (\(Q\|Q_N\), \(int_fwire_IQN\?\));/reg \1_r; always @(\2) \1_r <= \2; assign \1 = \1_r;/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $work/sg13g2_stdcell.v"
for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# build the bench around the netlist
echo "scan shift: building $(basename "$simulated") with Verilator, log in $work/build.log"
build_start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
     --x-initial unique -j 3 -CFLAGS -O1 --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" -o scan_shift_tb \
     tests/scan_shift_tb.sv "$simulated" $models > "$work/build.log" 2>&1; then
  grep -m 10 "%Error" "$work/build.log"
  echo "scan shift: the bench does not build"
  finish FAIL
fi
echo "scan shift: built in $(( $(date +%s) - build_start )) s"

# shift every chain
simulation_start=$(date +%s)
(cd "$work" && timeout 900 obj/scan_shift_tb +verilator+rand+reset+2 +verilator+seed+7) > "$work/simulation.log" 2>&1
status=$?
sed -n 's/^scan shift: flop \([0-9]*\),/\1/p' "$work/simulation.log" | while read -r index rest; do
  name=$(sed -n "$((index + 1))p" "$work/chains.txt" | cut -d' ' -f4-)
  echo "scan shift: flop $name, $rest" >> "$work/named.txt"
done
grep "^scan shift:" "$work/simulation.log" | grep -v "^scan shift: flop [0-9]"
[ -f "$work/named.txt" ] && cat "$work/named.txt"
echo "scan shift: simulated in $(( $(date +%s) - simulation_start )) s"
grep "FAILED\|repeats\|no one\|do not match" "$work/simulation.log" >> "$work/findings.txt"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/simulation.log"; then
  grep "^SCAN SHIFT\|%Error" "$work/simulation.log"
  finish FAIL
fi
finish PASS
