#!/usr/bin/env bash
# Asynchronous reset copies into synchronous logic

# A flip-flop on the asynchronous copy of a reset changes as soon as the reset input falls. Its value must
# reach only the ports and flip-flops on that same copy, since a flip-flop, clock gate or SRAM input of the
# synchronous copy can sample the change inside its setup window and keep a wrong value.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/reset_copies
rtl=rtl
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: $0 [--patch FILE] [--rtl DIR]"; exit 2 ;;
  esac
done
mkdir -p $build

# apply a patch to a copy of the RTL when one is given
if [ -n "$patch_file" ]; then
  echo "reset_copies: applying $patch_file to a copy of $rtl"
  rm -rf $build/patched
  mkdir -p $build/patched
  cp -r "$rtl" $build/patched/rtl
  if ! patch -s -d $build/patched -p1 < "$patch_file"; then
    echo "FAIL: the patch does not apply"
    exit 1
  fi
  rtl=$build/patched/rtl
fi

# read the wrappers apart, so that their instances stay cells that can be marked before flattening
files=""
wrappers=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  file=$rtl/${file#rtl/}
  case "$(basename "$file")" in
    sed_reset_sync.sv|sed_clock_gate.sv|sed_sram_*.sv) wrappers="$wrappers $file" ;;
    *) files="$files $file" ;;
  esac
done
top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
libraries="-lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
  libraries="$libraries; read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
wrapper_reads=""
for file in $wrappers; do
  wrapper_reads="$wrapper_reads read_slang $file --top $(basename "$file" .sv);"
done

# mark the asynchronous copies, the clock gates and the SRAM macros, then map to single-bit gates
log=$build/yosys.log
netlist=$build/netlist.json
echo "reset_copies: elaborating $top from $rtl"
rm -f $netlist
if ! yosys -q -l $log -p "read_liberty $libraries; $wrapper_reads read_slang $files --top $top; \
    hierarchy -top $top; \
    setattr -set reset_copy 1 sed_reset_sync/w:reset_async_n; \
    setattr -set clock_gate 1 sed_clock_gate/c:*; \
    setattr -set sram_macro 1 sed_sram_*/t:RM_IHPSG13_*; \
    proc; flatten; memory_map; techmap; write_json $netlist" > /dev/null 2>&1; then
  echo "FAIL: elaboration stopped, see $log"
  exit 1
fi

# walk the netlist from every flip-flop on an asynchronous copy
echo "reset_copies: walking $netlist"
python3 scripts/check_reset_copies.py $netlist
