#!/usr/bin/env python3
"""Hold cells of a routed level by the path they repair and by what made them needed."""

import argparse
import csv
import sys
from collections import Counter, defaultdict

DOMAINS = {"clk_core": "core", "scan_clk": "core", "clk_half": "half", "scan_half": "half",
           "clk_qtr": "qtr", "scan_qtr": "qtr"}
CLASSES = ["scan hop, one leaf net", "scan hop, two leaf nets", "register to register",
           "port or partition pin", "SRAM input", "crossing", "no path"]
CAUSES = ["hold time", "skew", "uncertainty", "flow margin"]
FIELDS = ["cell", "corner", "slack", "arrival", "hold_delay", "launch", "clock_skew", "capture",
          "required", "library_hold", "start", "end", "start_clock", "end_clock", "start_net", "end_net"]


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            sys.exit(f"{path}: unexpected header {reader.fieldnames}")
        rows = {}
        for row in reader:
            if row["slack"] != "":
                for key in FIELDS[2:10]:
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        sys.exit(f"{path}: unparsed {key} in {row}")
            rows[row["cell"]] = row
    if not rows:
        sys.exit(f"{path}: no hold cells")
    return rows


def path_class(row):
    if row["slack"] == "":
        return "no path"
    start, end = row["start_net"], row["end_net"]
    if end.startswith("macro:fakeram"):
        return "SRAM input"
    if "port" in (start, end) or start.startswith("macro:") or end.startswith("macro:"):
        return "port or partition pin"
    if DOMAINS.get(row["start_clock"]) != DOMAINS.get(row["end_clock"]):
        return "crossing"
    if row["end"].endswith("/SI"):
        return "scan hop, one leaf net" if start == end else "scan hop, two leaf nets"
    return "register to register"


def clock_terms(row, uncertainty):
    """Launch latency and the capture latency net of pessimism removal, in ps.

    OpenSTA gives the hold requirement as capture + uncertainty - CRPR +
    library hold.
    """
    crpr = row["capture"] + uncertainty + row["library_hold"] - row["required"]
    return row["launch"], row["capture"] - crpr


def cause(row, uncertainty):
    """The first term that, added in this order, puts the path without its hold cells below zero."""
    without = row["slack"] - row["hold_delay"]
    if without >= 0:
        return "flow margin"
    launch, capture = clock_terms(row, uncertainty)
    data = row["arrival"] - row["hold_delay"] - launch
    hold = row["library_hold"]
    skew = capture - launch
    if data < hold:
        return "hold time"
    if data < hold + max(skew, 0.0):
        return "skew"
    return "uncertainty"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="hold_classes.tcl output, one file a corner")
    parser.add_argument("--label", default="")
    parser.add_argument("--uncertainty", type=float, default=8.0, help="hold uncertainty of the SDC, ps")
    args = parser.parse_args()

    corners = [read_rows(path) for path in args.csv]
    names = set(corners[0])
    for rows in corners[1:]:
        if set(rows) != names:
            sys.exit("the corners list different hold cells")

    # Each cell goes by the corner where its path without it is worst
    table = defaultdict(Counter)
    skews = defaultdict(list)
    worst_corner = Counter()
    for name in sorted(names):
        rows = [rows[name] for rows in corners if rows[name]["slack"] != ""]
        if not rows:
            table["no path"]["-"] += 1
            continue
        row = min(rows, key=lambda r: r["slack"] - r["hold_delay"])
        worst_corner[row["corner"]] += 1
        kind = path_class(row)
        table[kind][cause(row, args.uncertainty)] += 1
        launch, capture = clock_terms(row, args.uncertainty)
        skews[kind].append(capture - launch)

    total = sum(sum(counts.values()) for counts in table.values())
    print(f"hold cells {args.label}: {total}, worst at " +
          ", ".join(f"{corner} {count}" for corner, count in sorted(worst_corner.items())))
    print("class," + ",".join(CAUSES) + ",total,mean skew ps")
    for kind in CLASSES:
        counts = table.get(kind, Counter())
        if not counts:
            continue
        values = skews.get(kind, [])
        mean = f"{sum(values) / len(values):.1f}" if values else ""
        print(f"{kind}," + ",".join(str(counts[c]) for c in CAUSES) +
              f",{sum(counts.values())},{mean}")


if __name__ == "__main__":
    main()
