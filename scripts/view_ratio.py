#!/usr/bin/env python3
"""Judge the top's early derate on its partitions against the partition's
shortest and longest paths.

A partition's timing view holds one arc a clock edge and output, the nominal
longest path (scripts/view_ratio.tcl measures both paths at each output).
The top times the partitions' outputs by that arc times its early derate;
the flat netlist times them by the shortest path times the cells' early
derate. The top's derate covers the flat one when

    partition early derate <= cell early derate * min(shortest / longest)

over every output and corner. The derate is read from every mode's
constraints (--sdc MODE=FILE, once a mode), following their 'source' lines,
and each mode must set it exactly once and to the same value. Any row that
cannot be read, an output with no path, a missing file, a mode without the
derate or modes that disagree fail the check.
"""
import argparse
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s+\$partition_cells\s*$")
CELLS = re.compile(r"^\s*set\s+partition_cells\s+\[get_lib_cells\s+-quiet\s+\*/(\S+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


class CheckError(Exception):
    pass


def read_ratios(path):
    rows = []
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        name, clock, longest, shortest = fields
        if "NA" in (longest, shortest):
            raise CheckError(f"{path}:{number}: output {name} has no timed path")
        try:
            longest, shortest = float(longest), float(shortest)
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        if longest <= 0 or shortest <= 0 or shortest > longest + 1e-6:
            raise CheckError(f"{path}:{number}: output {name}: shortest {shortest} and longest {longest} ps make no ratio")
        rows.append((name, clock, longest, shortest, shortest / longest))
    if not rows:
        raise CheckError(f"{path}: no outputs")
    return rows


def read_lines(path, seen=()):
    """Lines of an SDC with its 'source' lines replaced by the sourced
    files' lines; a relative path counts from the project root, as in the
    flow and in sign-off."""
    if path in seen:
        raise CheckError(f"{path}: sourced in a loop")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    out = []
    for line in lines:
        match = SOURCE.match(line)
        if match:
            out.extend(read_lines(match.group(1), seen + (path,)))
        else:
            out.append(line)
    return out


def read_derate(path, partition):
    lines = read_lines(path)
    cells = [m.group(1) for m in map(CELLS.match, lines) if m]
    derates = [float(m.group(1)) for m in map(DERATE.match, lines) if m]
    if cells != [partition]:
        raise CheckError(f"{path}: expected one 'set partition_cells [get_lib_cells -quiet */{partition}]', found {cells}")
    if len(derates) != 1:
        raise CheckError(f"{path}: expected one early cell derate on $partition_cells, found {len(derates)}")
    return derates[0]


def read_mode_derates(items, partition):
    """One derate for every mode, and the same in each"""
    values = {}
    for item in items:
        mode, path = item.split("=", 1) if "=" in item else (item, item)
        values[mode] = read_derate(path, partition)
        print(f"mode {mode}: partition early derate {values[mode]:.4f} ({path})")
    if len(set(values.values())) != 1:
        raise CheckError("the modes set different partition early derates: "
                         + ", ".join(f"{mode} {value}" for mode, value in values.items()))
    return next(iter(values.values()))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ratio", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="a mode's constraints; give every mode")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--cell-early", type=float, default=0.95)
    args = parser.parse_args(argv)
    try:
        derate = read_mode_derates(args.sdc, args.partition)
        smallest = None
        for item in args.ratio:
            if "=" not in item:
                raise CheckError(f"--ratio {item}: expected CORNER=FILE")
            corner, path = item.split("=", 1)
            rows = read_ratios(path)
            worst = min(rows, key=lambda row: row[4])
            mean = sum(row[4] for row in rows) / len(rows)
            print(f"{corner}: {len(rows)} outputs, shortest/longest min {worst[4]:.4f} at {worst[0]}, mean {mean:.4f}")
            print(f"FIGURE view_ratio_min_{corner} {worst[4]:.4f}")
            if smallest is None or worst[4] < smallest:
                smallest = worst[4]
        bound = args.cell_early * smallest
        print(f"FIGURE partition_early_derate {derate:.4f}")
        print(f"FIGURE partition_early_derate_bound {bound:.4f}")
        if derate > bound + 1e-9:
            print(f"VIEW RATIO FAIL: the partitions' early derate {derate} is above {args.cell_early} x {smallest:.4f} = {bound:.4f}")
            return 1
        print(f"VIEW RATIO PASS: the partitions' early derate {derate} is at most {bound:.4f}")
        return 0
    except CheckError as error:
        print(f"VIEW RATIO FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
