#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rebudget.py
# Port budgets of the slice constraint set from flat timing
# ---------------------------------------------------------------------------
"""Propose the slice's functional port budgets from one flat timing run.

usage: rebudget.py SDC SLICE_DIR FLAT_DIR OUT_CSV

SDC is the slice's functional constraint set. SLICE_DIR holds CORNER.tsv,
the slack at each port of the slice timed alone (slice_ports.tcl). FLAT_DIR
is a flat timing run (run_flat_timing.sh), whose func/CORNER/pins.tsv holds
the slack of the paths through each pin of each slice copy.

A boundary path's flat slack is the sum of the slice's share, the slack of
the slice alone against its budget, and the top's share, the rest. For each
budget of the constraint set (one direction, -max or -min, one group of
ports), the worst slice share and the worst top share over its ports, the
four copies and both corners set the move that leaves both shares equal:
a -max budget grows by half of (slice share - top share), a -min budget by
half of (top share - slice share). The script prints the table and writes
it as CSV; it changes no constraint.
"""
import csv
import fnmatch
import math
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
BUDGET = re.compile(
    r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+([0-9.]+)\s+"
    r"\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")


def fail(text):
    print(f"rebudget: FAIL: {text}")
    sys.exit(1)


def number(text):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed slack {text!r}")


def read_budgets(sdc):
    budgets = []
    for number_, line in enumerate(open(sdc), 1):
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = BUDGET.match(line)
        if not match:
            fail(f"{sdc} line {number_}: unparsed budget: {line}")
        direction, side, value, ports = match.groups()
        patterns = ports.strip("{}").split()
        budgets.append({"line": number_, "direction": direction,
                        "side": side, "value": float(value), "patterns": patterns})
    if not budgets:
        fail(f"no port budget in {sdc}")
    return budgets


def read_table(path, kind, width):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"missing {path}")
    if not lines or lines[-1] != "end":
        fail(f"{path} ends early")
    rows = []
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == kind and len(fields) == width:
            rows.append(fields)
        elif fields[0] not in ("pin", "port", "latency"):
            fail(f"{path}: unparsed line: {line}")
    return rows


def main():
    if len(sys.argv) != 5:
        print(__doc__.split("\n\n")[1])
        sys.exit(2)
    sdc, slice_dir, flat_dir, out_csv = sys.argv[1:]
    budgets = read_budgets(sdc)

    alone = {}     # (corner, port) -> (direction, setup, hold)
    flat = {}      # (corner, slice, port) -> (direction, setup, hold)
    latency = {}   # (corner, owner) -> (late, early)
    for corner in CORNERS:
        for _, port, direction, setup, hold in read_table(os.path.join(slice_dir, f"{corner}.tsv"), "port", 5):
            alone[(corner, port)] = (direction, number(setup), number(hold))
        pins = os.path.join(flat_dir, "func", corner, "pins.tsv")
        for _, slice_, port, direction, loads, setup, hold in read_table(pins, "pin", 7):
            flat[(corner, slice_, port)] = (direction, number(setup), number(hold))
        for _, owner, count, late, early in read_table(pins, "latency", 5):
            latency[(corner, owner)] = (float(late), float(early))
    if not alone or not flat:
        fail("no slack read")

    rows = []
    for budget in budgets:
        check = 1 if budget["side"] == "max" else 2
        inside = math.inf
        outside = math.inf
        ports = set()
        for (corner, port), (direction, *slacks) in alone.items():
            if direction != budget["direction"]:
                continue
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in budget["patterns"]):
                continue
            ports.add(port)
            share = slacks[check - 1]
            if math.isinf(share):
                continue
            # A port with no timed path in the assembled generator (an unread
            # input, whose slack alone counts from a required time of zero)
            # does not bind the budget.
            timed = False
            for slice_ in SLICES:
                key = (corner, slice_, port)
                if key not in flat:
                    fail(f"{slice_}/{port} missing from the flat run at {corner}")
                whole = flat[key][check]
                if not math.isinf(whole):
                    outside = min(outside, whole - share)
                    timed = True
            if timed:
                inside = min(inside, share)
        if not ports:
            fail(f"budget at line {budget['line']} matches no port")
        if math.isinf(inside) or math.isinf(outside):
            move = 0.0
            note = "no timed path through these ports in func; unchanged"
        elif budget["side"] == "max":
            move = (inside - outside) / 2
            note = ""
        else:
            move = (outside - inside) / 2
            note = ""
        value = round(budget["value"] + move, 3)
        rows.append([budget["line"], budget["direction"], budget["side"], " ".join(budget["patterns"]),
                     len(ports), f"{budget['value']:.3f}", fmt(inside), fmt(outside), f"{move:+.3f}",
                     f"{value:.3f}", note])

    with open(out_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["sdc_line", "direction", "side", "ports", "port_count", "budget_ns", "slice_share_ns",
                         "top_share_ns", "move_ns", "proposed_ns", "note"])
        writer.writerows(rows)

    print(f"{'line':>4} {'dir':6} {'side':4} {'ports':32} {'budget':>7} {'slice':>8} {'top':>8} "
          f"{'move':>7} {'new':>7}  note")
    for row in rows:
        print(f"{row[0]:>4} {row[1]:6} {row[2]:4} {row[3][:32]:32} {row[5]:>7} {row[6]:>8} {row[7]:>8} "
              f"{row[8]:>7} {row[9]:>7}  {row[10]}")
    print()
    print("mean paint_clk arrival at the flip-flops (late / early, ns), and each slice against the top")
    for corner in CORNERS:
        top = latency.get((corner, "top"))
        if top is None:
            fail(f"no clock arrival of the top at {corner}")
        for owner in SLICES + ["top"]:
            late, early = latency.get((corner, owner), (math.nan, math.nan))
            print(f"  {corner:16} {owner:9} {late:7.3f} / {early:7.3f}   "
                  f"{late - top[0]:+7.3f} / {early - top[1]:+7.3f}")


def fmt(value):
    return "-" if math.isinf(value) else f"{value:.3f}"


if __name__ == "__main__":
    main()
