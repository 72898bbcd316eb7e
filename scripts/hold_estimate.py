#!/usr/bin/env python3
"""How much better the flow's wire estimates read hold than the extracted wires."""

import argparse
import csv
import sys

FIELDS = ["pin", "corner", "routed", "placement", "global_route"]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="hold_estimate.tcl output, one file a corner")
    parser.add_argument("--near", type=float, default=30.0,
                        help="pins whose extracted hold slack is below this, ps")
    args = parser.parse_args()

    for path in args.csv:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                sys.exit(f"{path}: unexpected header {reader.fieldnames}")
            rows = []
            for row in reader:
                try:
                    rows.append([float(row[key]) for key in FIELDS[2:]] + [row["corner"]])
                except ValueError:
                    sys.exit(f"{path}: unparsed row {row}")
        # Unconstrained pins read as huge slacks
        near = [row for row in rows if abs(row[0]) < 1e6 and row[0] < args.near]
        if not near:
            sys.exit(f"{path}: no pin within {args.near} ps")
        corner = near[0][3]
        for index, name in ((1, "placement"), (2, "global route")):
            errors = [row[index] - row[0] for row in near]
            print(f"{corner} {name}: {len(near)} pins under {args.near:g} ps, estimate better by "
                  f"median {percentile(errors, 0.5):.1f}, 90% {percentile(errors, 0.9):.1f}, "
                  f"99% {percentile(errors, 0.99):.1f}, worst {max(errors):.1f} ps")


if __name__ == "__main__":
    main()
