#!/usr/bin/env python3
"""Power feed points of the top: the power straps under each VDD and VSS bump pad."""
import argparse
import re
import sys


def read_layout(path, layers):
    """Return the DEF's die box, its RAM macros and the stripes of each net on the given layers."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    macros = []
    for cell, x, y in re.findall(r"^\s*- \S+ (fakeram\S*)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        macros.append((cell, int(x) / scale, int(y) / scale))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no SPECIALNETS section")
    pattern = rf"({'|'.join(layers)}) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
    stripes = {}
    # A net's statement runs over many lines and ends at the first ';'
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        name = re.match(r"- (\S+)", statement)
        if not name:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, statement):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            box = (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale)
            stripes.setdefault(name.group(1), []).append((layer, int(width) / scale, box))
    return die, macros, stripes


def lines_of(stripes, layer, vertical):
    """Centre lines of a net's straps on one layer: (position, low end, high end)."""
    lines = []
    for name, _, (x0, y0, x1, y1) in stripes:
        if name != layer:
            continue
        if vertical and x0 == x1:
            lines.append((x0, y0, y1))
        elif not vertical and y0 == y1:
            lines.append((y0, x0, x1))
    return sorted(lines)


def pair_centres(power, ground):
    """Midpoints of each power strap and the ground strap next to it."""
    centres = []
    for position, _, _ in power:
        nearest = min(ground, key=lambda line: abs(line[0] - position))[0]
        centres.append((position + nearest) / 2)
    return centres


def bump_sites(columns, rows, anchor, pitch):
    """Bump centres with their nets: columns one pitch apart, VDD and VSS alternating down each column."""
    sites = []
    for x in columns:
        index = (x - anchor) / pitch
        if abs(index - round(index)) > 0.1:
            continue
        # Neighbouring columns start on the other rail, so each rail sits on a checkerboard
        parity = round(index) % 2
        for slot, y in enumerate(rows):
            sites.append(("VDD" if (slot + parity) % 2 == 0 else "VSS", x, y))
    return sites


def points_under(pad_box, lines, vertical, step):
    """Points every step along the straps that cross the pad, within the pad."""
    x0, y0, x1, y1 = pad_box
    across = (x0, x1) if vertical else (y0, y1)
    along = (y0, y1) if vertical else (x0, x1)
    points = []
    for position, low, high in lines:
        if not across[0] <= position <= across[1]:
            continue
        start, end = max(along[0], low), min(along[1], high)
        count = int((end - start) / step + 1e-9)
        margin = (end - start - count * step) / 2
        for index in range(count + 1):
            value = round(start + margin + index * step, 3)
            points.append((position, value) if vertical else (value, position))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad footprint, um square")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing along a strap, um")
    parser.add_argument("--feed", default="M9", help="strap layers fed under a pad: M9 or M9,M8")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    feed = args.feed.split(",")
    try:
        die, macros, stripes = read_layout(args.def_file, ("M9", "M8"))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # M9 straps run north to south, M8 straps east to west
    grid = {}
    for net in ("VDD", "VSS"):
        grid[net] = {"M9": lines_of(stripes.get(net, []), "M9", True),
                     "M8": lines_of(stripes.get(net, []), "M8", False)}
        for layer in ("M9", "M8"):
            if not grid[net][layer]:
                print(f"FAIL no {layer} stripes of {net} in {args.def_file}")
                return 1
    columns = pair_centres(grid["VDD"]["M9"], grid["VSS"]["M9"])

    # Rows start on a strap crossing, and half a pitch apart they give both rails every column
    _, y_low, _, y_high = die
    margin = args.pad / 2
    crossings = [row for row in pair_centres(grid["VDD"]["M8"], grid["VSS"]["M8"]) if row >= y_low + margin]
    rows = []
    row = crossings[0] if crossings else y_low + margin
    while row <= y_high - margin:
        rows.append(row)
        row += args.pitch / 2

    # Anchor the columns on the RAM column nearest the east edge, the hottest spot
    if macros:
        east = max(x for _, x, _ in macros)
        anchor = min(columns, key=lambda column: abs(column - east))
    else:
        anchor = columns[-1]
    sites = bump_sites(columns, rows, anchor, args.pitch)

    feeds = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    half = args.pad / 2
    for net, x, y in sites:
        pad_box = (x - half, y - half, x + half, y + half)
        points = []
        for layer in feed:
            points += [(layer, point) for point in points_under(pad_box, grid[net][layer], layer == "M9", args.step)]
        if points:
            bumps[net] += 1
            feeds[net].extend(points)
    for net in ("VDD", "VSS"):
        if not feeds[net]:
            print(f"FAIL no feed points for {net}")
            return 1
        print(f"{net}: {bumps[net]} bumps, {len(feeds[net])} feed points")
    if bumps["VDD"] != bumps["VSS"]:
        print(f"FAIL {bumps['VDD']} VDD bumps against {bumps['VSS']} VSS bumps")
        return 1

    lines = [
        "# Generated by scripts/bump_sources.py (make power-sources) from the top's routed power grid; do not edit.",
        f"# Bump columns {args.pitch:g} um apart, VDD and VSS alternating {args.pitch / 2:g} um apart in each column",
        f"# and staggered between columns, each {args.pad:g} um pad fed every {args.step:g} um along its"
        f" {' and '.join(feed)} straps.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        body = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, (x, y) in feeds[net])
        lines.append(f"sources.{net} = [\n  {body},\n]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
