#!/bin/bash
# cells of a level at a counter width, flat, mapped to the slow library with no buffering
set -euo pipefail
top=$1
width=$2
out=${3:-build/width}
mkdir -p "$out/rtl_$width"

# the width is set in a copy of the settings package
cp rtl/*.sv "$out/rtl_$width/"
sed -i "s/^  localparam int COUNT_WIDTH = 7;\$/  localparam int COUNT_WIDTH = $width;/" "$out/rtl_$width/frieze_settings_pkg.sv"
grep -qx "  localparam int COUNT_WIDTH = $width;" "$out/rtl_$width/frieze_settings_pkg.sv"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cat > "$out/${top}_$width.ys" <<SCRIPT
read_liberty -lib $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang --top $top $(ls "$out/rtl_$width"/*.sv | tr '\n' ' ')
synth -top $top -flatten
dfflibmap -liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
abc -liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib -D 8680
opt_clean
stat -liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCRIPT
TMPDIR=/tmp yosys -q -l "$out/${top}_$width.log" "$out/${top}_$width.ys" >/dev/null
grep -E "^ +[0-9]+ +[0-9.E+]+ cells$" "$out/${top}_$width.log" | tail -1 | awk -v t="$top" -v w="$width" '{print t, "w=" w, $1, "cells"}'
