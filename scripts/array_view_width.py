#!/usr/bin/env python3
"""Print the width of corr_array's count_value bus as its Liberty view declares it.

The top's synthesis defines CORR_ARRAY_VIEW_WIDTH from this, and its elaboration fails when the
hardened array's width differs from the top's COUNT_WIDTH. Exits 1, printing nothing on stdout,
when the view cannot be read, the bus is missing, or its bits are not 0 to width - 1.

usage: array_view_width.py LIBERTY
"""
import re
import sys

PORT = "count_value"


def view_width(text):
    """Width of PORT from a bus with its bus_type, or from its bit pins; None if neither."""
    bus = re.search(r"\bbus\s*\(\s*\"?" + PORT + r"\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", text)
    if bus:
        kind = re.search(r"\btype\s*\(\s*\"?" + re.escape(bus.group(1)) + r"\"?\s*\)\s*\{([^}]*)\}", text)
        if not kind:
            return None
        fields = dict(re.findall(r"(\w+)\s*:\s*\"?(\w+)\"?\s*;", kind.group(1)))
        try:
            width = int(fields["bit_width"])
            ends = sorted((int(fields["bit_from"]), int(fields["bit_to"])))
        except (KeyError, ValueError):
            return None
        return width if ends == [0, width - 1] else None
    bits = sorted(int(b) for b in re.findall(r"\bpin\s*\(\s*\"?" + PORT + r"\[(\d+)\]\"?\s*\)", text))
    if bits and bits == list(range(len(bits))):
        return len(bits)
    return None


def main(argv):
    if len(argv) != 2:
        sys.stderr.write(__doc__)
        return 1
    try:
        with open(argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        sys.stderr.write(f"array_view_width: {error}\n")
        return 1
    width = view_width(text)
    if width is None:
        sys.stderr.write(f"array_view_width: no readable {PORT} bus in {argv[1]}\n")
        return 1
    print(width)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
