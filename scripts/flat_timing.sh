#!/bin/bash
set -euo pipefail
top_results=${1:-build/frieze_corr/results/base}
array_results=${2:-build/corr_array/results/base}
out=${3:-build/flat_timing}
platform=$FLOW_HOME/platforms/ihp-sg13g2
rules=$platform/rcx_patterns.rules
failed=()

# Both levels are copied first, since the flow overwrites its results. Given the copies themselves,
# the script reuses them with the description written when they were taken.
snapshot() {
  local results=$1 level=$2
  if [ "$(realpath -m "$results")" != "$(realpath -m "$out/$level")" ]; then
    for file in "$results"/6_final.{odb,v}; do
      [ -r "$file" ] || { echo "Error: missing input $file" >&2; exit 1; }
    done
    if [ "$results/6_final.odb" -nt "$results/6_final.v" ]; then
      echo "Error: $results/6_final.odb is newer than its netlist: the flow is still writing it" >&2
      exit 1
    fi
    mkdir -p "$out/$level"
    cp -p "$results"/6_final.{odb,v} "$out/$level/"
    echo "$results/6_final.odb and .v of $(date -u -r "$results/6_final.odb" '+%Y-%m-%d %H:%M') UTC" \
      "(odb md5 $(md5sum < "$out/$level/6_final.odb" | cut -c1-8)), copied to $out/$level" > "$out/$level/source.txt"
  fi
  [ -r "$out/$level/source.txt" ] || { echo "Error: no description $out/$level/source.txt of the copy" >&2; exit 1; }
}
snapshot "$top_results" top
snapshot "$array_results" block
[ -r "$rules" ] || { echo "Error: missing extraction rules $rules" >&2; exit 1; }
export FLAT_TOP_SOURCE=$(cat "$out/top/source.txt")
export FLAT_ARRAY_SOURCE=$(cat "$out/block/source.txt")
export FLAT_PARASITICS="OpenRCX on each level's 6_final.odb with the platform's $(basename "$rules") (one model for all corners), antenna diode pins as nodes with the corner's pin capacitance"
export FLAT_DIR=$out

# extraction, once a level
for level in top block; do
  PARASITICS_ODB=$out/$level/6_final.odb PARASITICS_RULES=$rules PARASITICS_SPEF=$out/$level/rcx.spef \
    timeout 1800 openroad -no_init -no_splash -threads 4 -exit scripts/flat_parasitics.tcl \
    > "$out/$level/rcx.log" 2>&1 || { tail -5 "$out/$level/rcx.log"; echo "Error: extraction of $level failed" >&2; exit 1; }
done

# The netlists leave out the antenna diodes, and OpenSTA would split each RC tree at a diode pin.
# Each diode pin becomes an internal node of its net that carries the diode's pin capacitance.
for corner in slow fast; do
  case $corner in
    slow) cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ;;
    fast) cells=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ;;
  esac
  diode_cap=$(awk '/cell *\(sg13g2_antennanp\)/ { found = 1 } found && /^ *capacitance :/ { print $3 + 0; exit }' "$cells")
  [ -n "$diode_cap" ] || { echo "Error: no sg13g2_antennanp pin capacitance in $cells" >&2; exit 1; }
  for level in top block; do
    awk -v cell=sg13g2_antennanp -v pin_cap="$diode_cap" '
      FNR == 1 { pass++ }
      pass == 1 && /^\*D_NET/ { net = $2 }
      pass == 1 && /^\*I / && $NF == cell { diode[$2] = net; diodes++ }
      pass == 1 { next }
      /^\*D_NET/ { section = "" }
      /^\*CONN/ { section = "conn" }
      /^\*CAP/ { section = "cap" }
      /^\*RES/ { section = "res" }
      section == "conn" && /^\*I / && $NF == cell { next }
      section == "cap" || section == "res" {
        for (field = 2; field < NF; field++) {
          node = $field
          if (!(node in diode)) continue
          $field = diode[node] ":" (10000000 + substr(node, 2, index(node, ":") - 2))
          if (section == "cap" && NF == 3) { $3 += pin_cap; capped++ }
        }
      }
      { print }
      END { if (capped != diodes) { print "Error: " diodes " diode pins, " capped " with a ground cap" > "/dev/stderr"; exit 1 } }
    ' "$out/$level/rcx.spef" "$out/$level/rcx.spef" > "$out/${level}_$corner.spef"
  done
done

# one corner a session
rm -f "$out"/clock_arrivals_{slow,fast}.rpt "$out"/bus_timing.rpt "$out"/bus_pins.tsv
run() {
  local name=$1 log=$2
  shift 2
  if timeout 1800 "$@" > "$log" 2>&1; then
    return 0
  fi
  grep -E '^(Error|FAIL)' "$log" >&2 || tail -5 "$log" >&2
  failed+=("$name")
}
for corner in slow fast; do
  FLAT_CORNER=$corner run "flat timing $corner" "$out/flat_timing_$corner.log" \
    sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
  FLAT_CORNER=$corner run "clock arrivals $corner" "$out/clock_arrivals_$corner.log" \
    sta -no_init -no_splash -threads 4 -exit scripts/clock_arrivals.tcl
done
if [ -f "$out/clock_arrivals_slow.rpt" ] && [ -f "$out/clock_arrivals_fast.rpt" ]; then
  cat "$out/clock_arrivals_slow.rpt" "$out/clock_arrivals_fast.rpt" > runs/clock_arrivals.rpt
fi

FLAT_CORNER=slow run "bus latency" "$out/bus_latency.log" sta -no_init -no_splash -threads 4 -exit scripts/bus_latency.tcl
if [ -f "$out/bus_timing.rpt" ]; then
  run "bus layers" "$out/bus_layers.log" openroad -no_init -no_splash -threads 4 -exit scripts/bus_layers.tcl
fi

if [ ${#failed[@]} -gt 0 ]; then
  printf 'FAIL: %s\n' "${failed[@]}" >&2
  exit 1
fi
echo "flat timing, clock arrivals and bus latencies: all within limits"
