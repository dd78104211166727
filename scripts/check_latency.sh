#!/bin/bash
# Column to candidate latency check

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/latency
rtl=rtl
patch_file=""
seeds="1 2 3"

while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "usage: $0 [--patch FILE] [--seeds \"1 2 3\"]"; exit 2 ;;
  esac
done

# Apply a patch to a copy of the RTL when one is given
objects=$build/obj
if [ -n "$patch_file" ]; then
  echo "latency: applying $patch_file to a copy of the RTL"
  rm -rf $build/patched
  mkdir -p $build/patched
  cp -r rtl $build/patched/
  if ! patch -s -d $build/patched -p1 < "$patch_file"; then
    echo "latency: the patch does not apply"
    echo "0 passed, 1 failed"
    exit 1
  fi
  rtl=$build/patched/rtl
  objects=$build/obj_patched
fi

# Take the RTL file list from the design description
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")
library=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$library/sg13g2_stdcell/verilog/sg13g2_udp.v $library/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
  models="$models $library/sg13g2_sram/verilog/$macro.v"
done
models="$models $library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $library/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Build the latency bench
echo "latency: building with Verilator"
rm -rf $objects
mkdir -p $objects
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 4 --top-module latency_tb \
     -Mdir $objects -o latency_tb $files $models tb/sed_model.sv tests/latency_tb.sv > $objects/build.log 2>&1; then
  grep -m 10 "%Error" $objects/build.log
  echo "latency: build failed, see $objects/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one seed per gap pattern
passed=0
failed=0
for seed in $seeds; do
  gaps=$(( (seed * 17) % 60 ))
  log=$objects/run_$seed.log
  echo "latency: seed $seed with $gaps% blank columns"
  timeout 300 $objects/latency_tb +seed=$seed +gaps=$gaps > $log 2>&1
  grep "^latency:" $log | grep -v "column [0-9]*$" | sed 's/^/  /'
  if grep -q "^LATENCY PASS" $log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
