#!/bin/sh
# Four-state start-up check of ssp_top in Icarus Verilog
#
# Usage: tests/xcheck/run.sh [REPLACEMENT.sv ...]
# Each replacement file stands in for the RTL file that defines the same module.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tb/xcheck"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"
cd "$root"

# Collect the RTL, with any replacement in place of its namesake
: > "$build/files.txt"
for file in rtl/ssp_pkg.sv rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv; do
  module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$file")
  for replacement in "$@"; do
    if [ -n "$module" ] && grep -q "^module $module\b" "$replacement"; then
      echo "replace $file with $replacement"
      file=$replacement
    fi
  done
  echo "$file" >> "$build/files.txt"
done

# Compile with the kit's SRAM and cell models. Icarus prints a line for each specify path and
# always_comb select that it does not support, so those go to the log.
echo "compile with the kit's SRAM and cell models"
iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s xcheck_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" \
  $(cat "$build/files.txt") tests/xcheck/xcheck_tb.sv > "$build/compile.log" 2>&1 || {
  grep -v "sorry:" "$build/compile.log"
  echo "XCHECK FAIL: the design does not compile"
  exit 1
}

echo "simulate"
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"
