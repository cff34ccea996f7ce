#!/usr/bin/env python3
"""Count the markers of a KLayout DRC report by rule.

usage: drc_markers.py REPORT.lyrdb [PATTERN=REASON ...]

Prints each rule that has markers with its count, and fails when any rule has markers, except
those whose name matches a shell pattern given on the command line with the reason that they are
not counted (printed on every run).
A report that is missing, cannot be parsed or lists no categories at all fails too.
"""
import collections
import fnmatch
import sys
import xml.etree.ElementTree as ET


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    report = sys.argv[1]
    excused = {}
    for arg in sys.argv[2:]:
        rule, sep, reason = arg.partition("=")
        if not sep or not rule or not reason:
            sys.exit(f"not PATTERN=REASON: {arg}")
        excused[rule] = reason
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"FAIL: cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"FAIL: {report} has no categories or items section")
    names = set()
    for category in categories.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            names.add(name.text.strip().strip("'"))
    if not names:
        sys.exit(f"FAIL: {report} lists no rules")
    counts = collections.Counter()
    for item in items.findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            sys.exit(f"FAIL: {report} has an item without a category")
        counts[category.text.strip().strip("'")] += 1
    print(f"{report}: {len(names)} rules, {sum(counts.values())} markers")
    failed = 0
    matched = set()
    for rule, count in sorted(counts.items()):
        pattern = next((p for p in excused if fnmatch.fnmatchcase(rule, p)), None)
        if pattern:
            matched.add(pattern)
            print(f"  not counted: {rule} {count} ({excused[pattern]})")
        else:
            print(f"  FAIL {rule} {count}")
            failed += count
    for pattern in sorted(set(excused) - matched):
        print(f"  no markers: {pattern} (named as not counted)")
    if failed:
        print(f"FAIL: {failed} markers")
        sys.exit(1)
    print("PASS: no counted marker")


if __name__ == "__main__":
    main()
