#!/usr/bin/env python3
"""Antenna markers of a KLayout report database (check_antenna.sh).

Passes only when the report parses, names the deck's antenna rules, and
holds no marker. Prints the count of markers by rule and the first markers.
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"check_antenna: FAIL  report {path} unreadable: {error}")
        return 1
    rules = [c.findtext("name") for c in root.iter("category")]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        print(f"check_antenna: FAIL  report {path} names no antenna rule")
        return 1
    items = root.find("items")
    markers = Counter()
    first = []
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        markers[rule] += 1
        if len(first) < 20:
            values = [v.text or "" for v in item.iter("value")]
            first.append(f"{rule}: {values[0][:160] if values else ''}")
    print(f"check_antenna: {len(rules)} rules, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count}")
    for line in first:
        print(f"    {line}")
    if markers:
        print("check_antenna: FAIL")
        return 1
    print("check_antenna: pass")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_antenna.py REPORT.lyrdb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
