#!/usr/bin/env bash
# Four-state check after reset

set -euo pipefail

usage() {
  cat <<'EOF'
usage: scripts/check_four_state.sh [--patch FILE] [--stand-ins DIR]

Simulates the whole design with Icarus after both resets and fails when a
control output is unknown in one of the 50 cycles that follow.

  --patch FILE     apply FILE (a unified diff against rtl/) to the copy of the
                   sources first; the patched design must fail the check
  --stand-ins DIR  take a source from DIR where DIR holds a file of the same name
EOF
}

patch_file=""
stand_ins=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      patch_file=$(realpath "$2")
      shift 2
      ;;
    --stand-ins)
      stand_ins=$(realpath "$2")
      shift 2
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      usage
      exit 2
      ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/four_state
rm -rf "$work"
mkdir -p "$work/rtl"

# copy the design sources
echo "four-state: copying the sources listed in design.json"
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  name=$(basename "$file")
  if [ -n "$stand_ins" ] && [ -f "$stand_ins/$name" ]; then
    echo "four-state: stand-in for $file"
    cp "$stand_ins/$name" "$work/rtl/$name"
  elif [ -f "$file" ]; then
    cp "$file" "$work/rtl/$name"
  else
    echo "FAIL: $file is missing"
    exit 1
  fi
done
sources=$(python3 -c "import json, os; print(' '.join('$work/rtl/' + os.path.basename(f) for f in json.load(open('design.json'))['files']))")

# apply the bad case
if [ -n "$patch_file" ]; then
  echo "four-state: applying $patch_file"
  if ! patch -p1 -d "$work" --forward --batch < "$patch_file"; then
    echo "FAIL: the patch does not apply"
    exit 1
  fi
fi

# add the kit's cell and SRAM models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# compile
echo "four-state: compiling, log in $work/compile.log"
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    tests/four_state_tb.sv $sources $models > "$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | head -40
  echo "FAIL: the design does not compile"
  exit 1
fi

# simulate
echo "four-state: simulating"
set +e
timeout 600 vvp -n "$work/four_state.vvp" | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
set -e

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/simulation.log" || true)
if [ -z "$summary" ]; then
  echo "FAIL: the simulation ended without a result (exit $status)"
  exit 1
fi
failed=$(echo "$summary" | awk '{print $3}')

# judge
if [ -n "$patch_file" ]; then
  if [ "$status" -ne 0 ] && [ "$failed" -gt 0 ]; then
    echo "PASS: the patched design failed the check, as it must"
    exit 0
  fi
  echo "FAIL: the check passed a design with a broken reset"
  exit 1
fi
if [ "$status" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "PASS: no control output unknown after reset"
  exit 0
fi
echo "FAIL: control outputs unknown after reset"
exit 1
