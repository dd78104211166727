#!/bin/bash
# Released and working ring merge side by side

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

release=fd95532
build=build/merge_compare
rtl=${MERGE_RTL:-rtl}
patch_file=""
expect_fail=0
seeds="1 2 3 4 5 6 7 8 9 10 11 12"
cycles=100000
jobs=3

while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    --seeds) seeds=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--patch FILE [--expect-fail]] [--seeds \"1 2 3\"] [--cycles N] [--jobs N]"; exit 2 ;;
  esac
done

started=$(date +%s)

# Take the released merge out of git under new module names
if ! git cat-file -e "$release^{commit}" 2> /dev/null; then
  echo "compare: release commit $release is not in this checkout, so the released merge cannot be built"
  echo "compare: fetch the full history (git fetch --unshallow) and run again"
  echo "COMPARE FAIL"
  exit 1
fi

released=$build/released
rm -rf $released
mkdir -p $released
for file in sed_ring_merge sed_window_bank sed_seam_pool sed_ring_queue sed_ring_update sed_ring_register \
            sed_ring_counter sed_sram_1p_512x64 sed_clock_gate; do
  if ! git show "$release:rtl/$file.sv" > $released/released_$file.sv; then
    echo "compare: rtl/$file.sv is missing at $release"
    echo "COMPARE FAIL"
    exit 1
  fi
done
modules=$(sed -n 's/^module \(sed_[a-z0-9_]*\).*/\1/p' $released/*.sv | paste -sd '|')
sed -i -E "s/\b($modules)\b/released_\1/g" $released/*.sv
echo "compare: released merge from $release, modules renamed: ${modules//|/ }"

# Patch a copy of the working RTL when a bad case is given
objects=$build/obj
if [ -n "$patch_file" ]; then
  echo "compare: applying $patch_file to a copy of $rtl"
  rm -rf $build/patched
  mkdir -p $build/patched
  cp -r "$rtl" $build/patched/rtl
  if ! patch -s -d $build/patched -p1 < "$patch_file"; then
    echo "compare: the patch does not apply"
    echo "COMPARE FAIL"
    exit 1
  fi
  rtl=$build/patched/rtl
  objects=$build/obj_patched
fi
if [ ! -f "$rtl/sed_ring_merge.sv" ] || [ ! -f "$rtl/sed_pkg.sv" ]; then
  echo "compare: $rtl holds no ring merge"
  echo "COMPARE FAIL"
  exit 1
fi
echo "compare: working merge from $rtl"

# Give the SRAMs the kit's behavioural models, as the bench gets them, and the clock gate its cell
library=${PDK_ROOT:?compare: PDK_ROOT must name the PDK folder}/ihp-sg13g2/libs.ref
models="$library/sg13g2_stdcell/verilog/sg13g2_udp.v $library/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $library/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
models="$models $library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
working=$(ls "$rtl"/*.sv | grep -v '/sed_pkg\.sv$')

# Build both merges into one bench
rm -rf $objects
mkdir -p $objects
echo "compare: building with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
     -j "$jobs" --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module merge_compare_tb -Mdir $objects -o merge_compare_tb \
     "$rtl/sed_pkg.sv" $working $released/*.sv $models tests/merge_compare/merge_compare_tb.sv \
     > $objects/build.log 2>&1; then
  grep -m 10 "%Error" $objects/build.log
  echo "compare: build failed, see $objects/build.log"
  echo "COMPARE FAIL"
  exit 1
fi
echo "compare: built in $(( $(date +%s) - started )) s"

# Run the seeds side by side
run_seed() {
  local log=$objects/seed_$1.log
  timeout 600 $objects/merge_compare_tb +seed=$1 +cycles=$cycles > $log 2>&1
  grep -E "^(PASS|FAIL)" $log || echo "FAIL: seed $1 ended without a result, see $log"
}
export -f run_seed
export objects cycles
printf '%s\n' $seeds | xargs -P "$jobs" -I{} bash -c 'run_seed {}' | tee $objects/results.txt

total=$(printf '%s\n' $seeds | wc -l)
passed=$(grep -c "^PASS" $objects/results.txt)
differed=$(grep -c "^FAIL: seed [0-9]* cycle" $objects/results.txt)
echo "compare: $passed of $total seeds passed in $(( $(date +%s) - started )) s"

# Add up what the passing seeds exercised
if [ "$passed" -gt 0 ]; then
  grep "^PASS" $objects/results.txt | sed 's/^PASS: seed [0-9]*, //' | tr ',' '\n' | awk '
    { value = $NF; $NF = ""; name = $0; sub(/^ +/, "", name); sub(/ +$/, "", name)
      if (!(name in total)) order[++names] = name
      total[name] += value }
    END { line = "compare: in all:"
          for (i = 1; i <= names; i++) line = line (i > 1 ? "," : "") " " order[i] " " total[order[i]]
          print line }'
fi

# A bad case passes only when every seed stops on a difference
if [ $expect_fail -eq 1 ]; then
  if [ "$differed" -eq "$total" ]; then
    echo "COMPARE PASS: the bad case differs at every seed"
    exit 0
  fi
  echo "COMPARE FAIL: the bad case differs at $differed of $total seeds"
  exit 1
fi
if [ "$passed" -eq "$total" ]; then
  echo "COMPARE PASS"
  exit 0
fi
echo "COMPARE FAIL"
exit 1
