#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL scan chains: $*"
  exit 1
}

fault=
if [ "${1:-}" = --break ]; then
  fault=${2:-}
  [ "$fault" = balance ] || fail "--break takes balance"
  shift 2
fi
top_database=${1:-build/frieze_corr/placed.odb}
array_database=${2:-build/corr_array/placed.odb}
out=build/scan_chains${fault:+/broken_$fault}

for tool in openroad sta python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for database in "$top_database" "$array_database"; do
  [ -s "$database" ] || fail "database $database missing or empty"
done

# netlists of the placed levels
mkdir -p "$out"
rm -f "$out/frieze_corr.v" "$out/corr_array.v" "$out/lengths"
for level in frieze_corr corr_array; do
  database=$top_database
  [ $level = corr_array ] && database=$array_database
  timeout 300 openroad -no_splash -exit <(echo "read_db $database
write_verilog $out/$level.v") > "$out/$level.log" 2>&1 || { tail -5 "$out/$level.log"; fail "netlist of $database"; }
  [ -s "$out/$level.v" ] || fail "no netlist written from $database"
done

# an unbalanced pair on request: the register behind chain 0's first lockup latch moves to chain 1
if [ "$fault" = balance ]; then
  python3 - "$out/frieze_corr.v" <<'EOF' || fail "no register moved in $out/frieze_corr.v"
import re
import sys

path = sys.argv[1]
text = open(path).read()
instances = re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S)
pins = {name: dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body)) for cell, name, body in instances}


def scan_loads(net):
    return [name for name, connections in pins.items() if connections.get("SCD") == net]


def first_lockup(chain):
    return next(name for name in pins if re.fullmatch(rf"scan_chain{chain}_\w*lockup_\d+", name))


source = pins[first_lockup(0)]["Q"]
target = pins[first_lockup(1)]["Q"]
(moved,) = scan_loads(source)
(after_moved,) = scan_loads(pins[moved]["Q"])
(after_target,) = scan_loads(target)
changes = {after_moved: source, moved: target, after_target: pins[moved]["Q"]}


def rewire(match):
    name = match.group(2)
    if name not in changes:
        return match.group(0)
    scd = re.escape(pins[name]["SCD"])
    return re.sub(rf"\.SCD\({scd}\)", lambda _: f".SCD({changes[name]})", match.group(0), count=1)


text = re.sub(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", rewire, text, flags=re.S)
open(path, "w").write(text)
print(f"broken balance: {moved.strip()} moved from chain 0 to chain 1", file=sys.stderr)
EOF
fi

# chains, membership and balance
SCAN_SHIFT_TOP=$out/frieze_corr.v SCAN_SHIFT_ARRAY=$out/corr_array.v SCAN_SHIFT_LENGTHS=$out/lengths \
  timeout 600 sta -no_splash -exit "$root/scripts/scan_shift_trace.tcl" > "$out/trace.log" 2>&1 || {
  grep -v '^Warning' "$out/trace.log" | tail -5
  fail "chain trace"
}
grep -v '^Warning' "$out/trace.log"
[ -s "$out/lengths" ] || fail "no chain lengths in $out/lengths"
echo "PASS scan chains: $(cat "$out/lengths")"
