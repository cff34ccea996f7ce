#!/bin/bash
# the chip testbench on the RTL at another counter width: bench_width.sh WIDTH [TEST...]
# COUNT_WIDTH is a build setting that the bench may not override, so the settings package and the
# bench's reference package are changed in a copy of the sources
set -euo pipefail
width=$1
shift
tests=("${@:-workload}")
out=build/bench_width/w$width
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$out"
mkdir -p "$out/rtl" "$out/tb"
cp rtl/*.sv "$out/rtl/"
cp tb/* "$out/tb/"

# exactly one default in each file
for package in rtl/frieze_settings_pkg.sv tb/frieze_ref_pkg.sv; do
  sed -i "s/^  localparam int COUNT_WIDTH = 7;\$/  localparam int COUNT_WIDTH = $width;/" "$out/$package"
  grep -c "^  localparam int COUNT_WIDTH = $width;\$" "$out/$package" | grep -qx 1
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --top-module frieze_tb -o bench \
  -j 4 -I"$out/tb" -I"$out/rtl" \
  "$cells/sg13g2_stdcell.v" tests/pad_models.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/rtl/frieze_settings_pkg.sv" $(ls "$out"/rtl/*.sv | grep -v _pkg.sv) "$out/tb/frieze_ref_pkg.sv" \
  "$out/tb/frieze_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

# each run passes when its last line is BENCH PASS
status=0
for test in "${tests[@]}"; do
  log="$out/run.$test.log"
  "$out/obj/bench" +test="$test" +seed=1 +period_ns=8.68 > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL width $width test=$test: $(grep -m1 'CHECK FAIL\|BENCH FAIL\|Error\|error' "$log" || tail -1 "$log")"
    status=1
  else
    echo "PASS width $width test=$test"
  fi
done
exit $status
