#!/usr/bin/env python3
import re
import sys

# nominal voltage and temperature of each view
CORNERS = (("slow", 1.08, 125.0), ("typ", 1.20, 25.0), ("fast", 1.32, -40.0))
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}


def read_view(path):
    """Return (nominal voltage, temperature, {arc key: [values]}) of one Liberty file."""
    nom = {}
    tables = {}
    pin = related = timing_type = sense = table = None
    values = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            m = re.match(r'nom_(voltage|temperature)\s*:\s*(-?[0-9.]+)\s*;', text)
            if m:
                nom[m.group(1)] = float(m.group(2))
                continue
            m = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if m:
                pin = m.group(2)
                related = timing_type = sense = None
                continue
            if re.match(r'timing\s*\(\s*\)\s*\{', text):
                related = timing_type = sense = None
                continue
            m = re.match(r'timing_sense\s*:\s*"?([a-z_]+)"?\s*;', text)
            if m:
                sense = m.group(1)
                continue
            m = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
            if m:
                related = m.group(1)
                continue
            m = re.match(r'timing_type\s*:\s*"?([a-z_]+)"?\s*;', text)
            if m:
                timing_type = m.group(1)
                continue
            m = re.match(r'([a-z_]+)\s*\(\s*[A-Za-z0-9_]*\s*\)\s*\{', text)
            if m and m.group(1) in DELAY_TABLES:
                table = m.group(1)
                continue
            if table and text.startswith("values"):
                values = text
                if not text.endswith(";"):
                    continue
            elif values is not None:
                values += text
                if not text.endswith(";"):
                    continue
            else:
                continue
            # a complete values(...) statement of a delay table
            body = re.fullmatch(r'values\s*\((.*)\)\s*;', values.replace("\\", ""))
            if not body or pin is None:
                sys.exit(f"{path}:{number}: unreadable delay table (pin {pin}, related {related})")
            rows = re.fullmatch(r'\s*"([^"]*)"(?:\s*,\s*"([^"]*)")*\s*', body.group(1))
            if not rows:
                sys.exit(f"{path}:{number}: unreadable values: {values}")
            try:
                numbers = [float(v) for row in re.findall(r'"([^"]*)"', body.group(1))
                           for v in row.split(",")]
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable value in {values}")
            # clock tree path arcs of a clock pin have no related pin
            key = (pin, related or "-", timing_type or "combinational", sense or "-", table)
            if key in tables:
                sys.exit(f"{path}:{number}: table {key} appears twice")
            tables[key] = numbers
            table = values = None
    if set(nom) != {"voltage", "temperature"}:
        sys.exit(f"{path}: no nominal voltage or temperature")
    if not tables:
        sys.exit(f"{path}: no delay tables")
    return nom["voltage"], nom["temperature"], tables


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_view_corners.py SLOW.lib TYP.lib FAST.lib")
    views = {}
    failures = []
    for (corner, voltage, temperature), path in zip(CORNERS, sys.argv[1:]):
        v, t, tables = read_view(path)
        if abs(v - voltage) > 1e-6 or abs(t - temperature) > 1e-6:
            failures.append(f"{path}: nominal {v} V {t} C, not the {corner} corner's {voltage} V {temperature} C")
        views[corner] = tables
    keys = set(views["slow"])
    for corner in ("typ", "fast"):
        if set(views[corner]) != keys:
            missing = sorted(keys ^ set(views[corner]))[:3]
            failures.append(f"{corner} and slow views have different arcs, e.g. {missing}")
    # every delay and transition value strictly ordered fast < typ < slow
    worst = {}
    checked = 0
    for key in sorted(keys & set(views["typ"]) & set(views["fast"])):
        slow, typ, fast = views["slow"][key], views["typ"][key], views["fast"][key]
        if not len(slow) == len(typ) == len(fast):
            failures.append(f"{key}: tables of different sizes")
            continue
        for s, t, f in zip(slow, typ, fast):
            checked += 1
            if key[2].endswith("clock_tree_path") and s == t == f == 0.0:
                continue  # a block written before its clock tree is built has no insertion delay
            if not f < t < s:
                failures.append(f"{key}: fast {f} typ {t} slow {s} not strictly ordered")
            ratio = f / s if s > 0 else 0.0
            worst[key[4]] = max(worst.get(key[4], 0.0), ratio)
    for table, ratio in sorted(worst.items()):
        print(f"{table}: largest fast/slow ratio {ratio:.3f}")
    print(f"{len(keys)} tables, {checked} values compared")
    if failures:
        for line in failures[:20]:
            print("FAIL", line)
        print(f"FAIL: {len(failures)} findings")
        sys.exit(1)
    print("PASS: each view holds its own corner's delays")


if __name__ == "__main__":
    main()
