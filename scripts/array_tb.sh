#!/bin/bash
# The array testbench (tests/corr_array_tb.sv) with the runs that sign-off's [[extra_bench]] of
# corr_array names, outside sign-off, which runs it only inside coverage and mutants and never on
# a netlist. Every run must end with BENCH PASS and exit 0.
#   scripts/array_tb.sh [RTL_DIR [OUT]]
#   scripts/array_tb.sh --netlist NETLIST [OUT]
# RTL_DIR (default rtl) holds the array's RTL files, by the names of designs/corr_array.json. The
# kit's clock gate cell, which the RTL instantiates, is modelled in tests/cases/clock_gate_cell.sv.
# With --netlist the bench runs on a netlist of corr_array at zero delay, with the other cells
# modelled from the kit's typical Liberty, as scripts/scan_shift.sh models them.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=
if [ "${1:-}" = --netlist ]; then
  netlist=${2:?--netlist takes a netlist}
  shift 2
  out=${1:-build/array_tb_netlist}
  rtl=$root/rtl
else
  rtl=${1:-$root/rtl}
  out=${2:-build/array_tb}
fi
jobs=${ARRAY_TB_JOBS:-3}

fail() {
  echo "FAIL array testbench: $*"
  exit 1
}

for tool in verilator python3 timeout ${netlist:+yosys}; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# the array's RTL files and the runs, read from the design and sign-off configuration
files=$(python3 - "$root" "$rtl" <<'EOF'
import json, os, sys
root, rtl = sys.argv[1:]
design = json.load(open(os.path.join(root, "designs/corr_array.json")))
print(" ".join(os.path.join(rtl, os.path.basename(f)) for f in design["files"]))
EOF
) || fail "no file list from designs/corr_array.json"
python3 - "$root" > /dev/null <<'EOF' || fail "no [[extra_bench]] of corr_array_tb in signoff/corr_array.toml"
import sys, tomllib
benches = tomllib.load(open(sys.argv[1] + "/signoff/corr_array.toml", "rb")).get("extra_bench", [])
assert [b for b in benches if b["top"] == "corr_array_tb" and b["plusargs"]]
EOF
mapfile -t runs < <(python3 - "$root" <<'EOF'
import sys, tomllib
for bench in tomllib.load(open(sys.argv[1] + "/signoff/corr_array.toml", "rb"))["extra_bench"]:
    if bench["top"] == "corr_array_tb":
        print("\n".join(bench["plusargs"]))
EOF
)
for f in $files; do
  [ -s "$f" ] || fail "RTL file $f missing or empty"
done

rm -rf "$out"
mkdir -p "$out"
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "netlist $netlist missing or empty"
  kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
  # the clock gate's Liberty function is a statetable, which read_liberty leaves out; the model of
  # tests/cases takes its place
  yosys -q -l "$out/models.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $out/cells.v" || fail "cell models not written"
  grep -q 'module sg13g2_dfrbpq_1' "$out/cells.v" || fail "no flip-flop model in $out/cells.v"
  ! grep -q 'module sg13g2_slgcp_1' "$out/cells.v" || fail "clock gate model not removed from $out/cells.v"
  files="$out/cells.v $netlist"
fi
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" --build-jobs "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  --top-module corr_array_tb -Mdir "$out/obj" "$root/tests/cases/clock_gate_cell.sv" $files \
  "$root/tests/corr_array_tb.sv" \
  > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log" || tail -5 "$out/build.log"; fail "simulator build"; }

status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | grep -o 'test=[a-z]*' | cut -d= -f2)
  log="$out/$name.log"
  start=$(date +%s%N)
  rc=0
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/Vcorr_array_tb" $args > "$log" 2>&1 || rc=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$((tenths / 10)).$((tenths % 10))
  if [ "$rc" = 0 ] && grep -q '^BENCH PASS' "$log"; then
    printf 'pass %-9s %5s s  %s\n' "$name" "$seconds" "$(grep -m 1 '^summary' "$log" | cut -c1-160)"
  else
    printf 'FAIL %-9s %5s s  exit %s: %s\n' "$name" "$seconds" "$rc" \
      "$(grep -m 1 -E 'BENCH FAIL|%Error|error' "$log" || tail -1 "$log")"
    status=1
  fi
done
[ ${#runs[@]} -gt 0 ] || fail "no runs"
[ $status = 0 ] || fail "a run failed (logs in $out)"
echo "array testbench: ${#runs[@]} runs pass, $SECONDS s"
