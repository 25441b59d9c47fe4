#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_gds.py
# Reads the report of scripts/run_antenna_gds.sh: every item of every rule
# is a fault
# ---------------------------------------------------------------------------
# usage: antenna_gds.py REPORT.lyrdb KLAYOUT.log
# Prints each item's rule, box and values, and the count by rule. Exits 1 on
# any item, and on a report that is missing, can't be parsed or lists no
# rule, or a log that does not show the deck's last rule (Ant.i) was run.
import sys
import xml.etree.ElementTree as ET

LISTED = 200


def fail(message):
    print(f"FAIL antenna_gds: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("usage: antenna_gds.py REPORT.lyrdb KLAYOUT.log", file=sys.stderr)
        sys.exit(2)
    report, log = sys.argv[1], sys.argv[2]
    try:
        with open(log, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no log: {error}")
    if "Executing rule Ant.i" not in text:
        fail(f"the log {log} does not show the deck's last rule (Ant.i)")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {report} can't be read: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    if not categories:
        fail(f"report {report} lists no rule")
    counts = {}
    items = root.find("items")
    faults = 0
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "?").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        faults += 1
        if faults > LISTED:
            continue
        shape, figures = "?", {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:") or text.startswith("box:"):
                shape = text.split(":", 1)[1].strip()
            elif text.startswith("[#"):
                name, _, number = text[2:].partition("]")
                figures[name] = number.replace("float:", "").strip()
        layer = rule.split("_", 1)[-1]
        sums = [float(v) for k, v in figures.items() if k.startswith("sum_")]
        total = [f"ratio {max(sums):.1f}"] if sums else []
        layers = [f"{k[:-6]} {float(v):.1f}" for k, v in figures.items()
                  if k.endswith("_ratio") and float(v) > 0]
        print(f"  {rule} ({layer}): gate {shape}; " + ", ".join(total + layers))
    print(f"antenna_gds: {len(categories)} rules in the report")
    for rule in sorted(counts):
        print(f"  {rule}: {counts[rule]} items")
    if faults > LISTED:
        print(f"  ({faults - LISTED} more items not listed)")
    if faults:
        fail(f"{faults} items")
    print("PASS antenna_gds: no item in any rule")


if __name__ == "__main__":
    main()
