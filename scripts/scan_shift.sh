#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

fault=
if [ "${1:-}" = --break ]; then
  fault=${2:-}
  [ "$fault" = scd ] || [ "$fault" = sce ] || fail "--break takes scd or sce"
  shift 2
fi
top_netlist=${1:-build/frieze_corr/results/base/6_final.v}
array_netlist=${2:-build/corr_array/results/base/6_final.v}
out=build/scan_shift${fault:+/broken_$fault}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

for tool in sta yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for netlist in "$top_netlist" "$array_netlist"; do
  [ -s "$netlist" ] || fail "netlist $netlist missing or empty"
done

# working copies, since the flow rewrites its results
mkdir -p "$out"
cp "$top_netlist" "$out/frieze_corr.v"
cp "$array_netlist" "$out/corr_array.v"

# a broken chain on request: the first array register takes its scan data from its own D net (scd)
# or has its scan enable tied low (sce)
if [ "$fault" = scd ]; then
  perl -0pi -e 's/(sg13g2_sdfrbpq_\w+\s+(\S+)\s+\([^;]*?\.SCD\()[^)]*(\)[^;]*?\.D\(([^)]*)\))/$1$4$3/ and
    print STDERR "broken chain: SCD of $2 moved to $4\n"' "$out/corr_array.v"
elif [ "$fault" = sce ]; then
  perl -0pi -e 's/(sg13g2_sdfrbpq_\w+\s+(\S+)\s+\([^;]*?\.SCE\()[^)]*\)/${1}1'"'"'b0)/ and
    print STDERR "broken chain: SCE of $2 tied low\n"' "$out/corr_array.v"
fi
if [ -n "$fault" ] && cmp -s "$array_netlist" "$out/corr_array.v"; then
  fail "no $fault connection moved in $out/corr_array.v"
fi

# chain lengths from the netlists
rm -f "$out/lengths"
SCAN_SHIFT_TOP=$out/frieze_corr.v SCAN_SHIFT_ARRAY=$out/corr_array.v SCAN_SHIFT_LENGTHS=$out/lengths \
  timeout 600 sta -no_splash -exit "$root/scripts/scan_shift_trace.tcl" > "$out/trace.log" 2>&1 || {
  grep -v '^Warning' "$out/trace.log" | tail -5
  fail "chain trace did not complete"
}
grep -v '^Warning' "$out/trace.log"
[ -s "$out/lengths" ] || fail "no chain lengths in $out/lengths"

# cell models from the kit's liberty, macros as empty boxes
yosys -q -l "$out/models.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $out/cells.v
  design -reset
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $out/macros.v" || fail "cell models not written"

timeout 1800 verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir "$out/obj" \
  "$root/tests/scan_shift_tb.sv" "$out/cells.v" "$out/macros.v" "$out/corr_array.v" "$out/frieze_corr.v" \
  > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log" || tail -5 "$out/build.log"; fail "simulator build"; }

# shift
timeout 600 "$out/obj/Vscan_shift_tb" $(cat "$out/lengths") > "$out/sim.log" 2>&1 || true
grep -v '^- ' "$out/sim.log"
grep -q '^PASS' "$out/sim.log" || fail "shift simulation in $out/sim.log"
echo "scan shift: $SECONDS s"
