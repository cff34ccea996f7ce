#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ET

KIT_LIMIT = 200.0
METAL_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VALUE = re.compile(r"\[#(\w+)\] float: (\S+)$")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: antenna_ratios.py REPORT.lyrdb [ALLOWED]")
    report = sys.argv[1]
    allowed = float(sys.argv[2]) if len(sys.argv) == 3 else 220.0
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"FAIL: cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"FAIL: {report} has no categories or items section")
    rules = {name.text.strip().strip("'") for name in categories.iter("name") if name.text}
    if not any(rule.startswith("Ant.") for rule in rules):
        sys.exit(f"FAIL: {report} names no antenna rule")

    # The deck marks a gate on every layer from the one where its cumulative metal ratio first
    # reaches the kit's 200, so each gate is judged by its worst ratio. Any other antenna rule
    # (via ratio, plain ratio, diode) fails outright.
    gates = {}
    failed = []
    for item in items.findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            sys.exit(f"FAIL: {report} has an item without a category")
        rule = category.text.strip().strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        kind, _, layer = rule.partition("_")
        if kind not in ("Ant.b", "Ant.e") or layer not in METAL_RATIO:
            failed.append(f"{rule} at {polygon}")
            continue
        if METAL_RATIO[layer] not in values or polygon is None:
            sys.exit(f"FAIL: {rule} marker without its polygon or {METAL_RATIO[layer]} value")
        ratio = values[METAL_RATIO[layer]]
        worst = gates.get(polygon)
        if worst is None or ratio > worst[0]:
            gates[polygon] = (ratio, rule)

    print(f"{report}: {len(rules)} rules, {len(gates)} gates at or over the kit's ratio of {KIT_LIMIT:g}")
    for polygon, (ratio, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        verdict = "allowed" if ratio <= allowed else "FAIL"
        print(f"  {verdict} {ratio:7.1f} {rule} gate {polygon}")
        if ratio > allowed:
            failed.append(f"{rule} ratio {ratio:.1f} at {polygon}")
    for marker in failed:
        print(f"  FAIL {marker}")
    if failed:
        print(f"FAIL: {len(failed)} markers beyond a metal ratio of {allowed:g}")
        sys.exit(1)
    print(f"PASS: no gate over a metal ratio of {allowed:g}")


if __name__ == "__main__":
    main()
