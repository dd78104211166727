#!/usr/bin/env bash
# Undriven nets in the elaborated RTL

# A name used before its declaration can become an implicit net in Yosys's SystemVerilog front
# end, while Verilator and Icarus bind it to the later declaration. The simulations then pass and
# the netlist loses the logic, so the RTL is elaborated here as the flow reads it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/undriven
rtl=rtl
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    *) echo "usage: $0 [--patch FILE]"; exit 2 ;;
  esac
done
mkdir -p $build

# apply a patch to a copy of the RTL when one is given
if [ -n "$patch_file" ]; then
  echo "undriven: applying $patch_file to a copy of the RTL"
  rm -rf $build/patched
  mkdir -p $build/patched
  cp -r rtl $build/patched/
  if ! patch -s -d $build/patched -p1 < "$patch_file"; then
    echo "FAIL: the patch does not apply"
    exit 1
  fi
  rtl=$build/patched/rtl
fi

# elaborate with the cell and SRAM libraries as black boxes
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")
top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
libraries="-lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
  libraries="$libraries; read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
log=$build/yosys.log
echo "undriven: elaborating $top from $rtl"
if ! yosys -q -l $log -p "read_liberty $libraries; read_slang $files --top $top; proc; check" > /dev/null 2>&1; then
  echo "FAIL: elaboration stopped, see $log"
  exit 1
fi

# every used wire must have a driver
hits=$(grep -c "is used but has no driver" $log)
if [ "$hits" -gt 0 ]; then
  grep "is used but has no driver" $log | sed 's/^Warning: /FAIL: /'
  exit 1
fi
echo "undriven: no wire without a driver"
