#!/usr/bin/env python3
"""Clock insertion and skew of the flat layout, from the arrivals that the flat timing sessions write."""

import argparse
import sys
from pathlib import Path


class DataError(Exception):
    pass


def fail(message):
    sys.stdout.flush()
    print(f"clock_report: {message}", file=sys.stderr, flush=True)
    print("CLOCK REPORT FAIL")
    sys.exit(1)


def limit_pairs(items, option):
    limits = {}
    for item in items:
        name, _, value = item.partition("=")
        try:
            limits[name] = float(value)
        except ValueError:
            raise DataError(f"{option} {item}: expected CLOCK=PS")
    return limits


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="+", type=Path, help="arrival files of flat_timing.py, one a corner")
    parser.add_argument("--insertion", nargs="+", required=True, metavar="CLOCK=PS",
                        help="longest insertion delay of each clock")
    parser.add_argument("--skew", type=float, required=True, help="spread of the leaves within each clock, ps")
    parser.add_argument("--crossing", nargs="*", default=[], metavar="CLOCK:CLOCK",
                        help="pairs of clocks whose crossing skew is held to --crossing-skew")
    parser.add_argument("--report-crossing", nargs="*", default=[], metavar="CLOCK:CLOCK",
                        help="pairs of clocks whose crossing skew is reported without a limit")
    parser.add_argument("--crossing-skew", type=float, required=True,
                        help="difference between launch and capture arrival on a crossing path, ps")
    parser.add_argument("--target", type=float, required=True, help="planned arrival at the crossing flops, ps")
    parser.add_argument("--window", type=float, required=True, help="planned tolerance around the target, ps")
    return parser.parse_args()


def read_pairs(items, option):
    pairs = []
    for item in items:
        first, _, second = item.partition(":")
        if not first or not second or first == second:
            raise DataError(f"{option} {item}: expected two different clocks, CLOCK:CLOCK")
        pairs.append((first, second))
    return pairs


def read_data(path):
    if not path.is_file():
        raise DataError(f"{path} not found; it is written by the flat timing sessions")
    corner = None
    leaves = {}
    crossings = []
    searched = {}
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[:1] == ["corner"] and len(fields) == 2:
                corner = fields[1]
            elif fields[:1] == ["leaf"] and len(fields) == 4:
                leaves.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[:1] == ["crossing"] and len(fields) == 8 and fields[7] in ("register", "gate"):
                crossings.append((fields[1], fields[2], fields[3], fields[4], float(fields[5]), float(fields[6]),
                                  fields[7]))
            elif fields[:1] == ["searched"] and len(fields) == 4:
                searched[(fields[1], fields[2])] = int(fields[3])
            elif fields[:1] == ["end"] and len(fields) == 2:
                end = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise DataError(f"{path}:{number}: cannot read '{line}'")
    count = sum(len(pins) for pins in leaves.values())
    if corner is None or end is None or end != count:
        raise DataError(f"{path} is incomplete: {count} leaves, end line {end}")
    for direction in {item[:2] for item in crossings} | set(searched):
        found = sum(1 for item in crossings if item[:2] == direction)
        if searched.get(direction) != found:
            raise DataError(f"{path} is incomplete: {found} flop pairs from {direction[0]} to {direction[1]}, "
                            f"searched line {searched.get(direction)}")
    return corner, leaves, crossings, searched


def main():
    args = parse_arguments()
    try:
        insertion = limit_pairs(args.insertion, "--insertion")
        judged = read_pairs(args.crossing, "--crossing")
        reported = read_pairs(args.report_crossing, "--report-crossing")
        pairs = judged + reported
        for index, (first, second) in enumerate(pairs):
            if {first, second} in [set(pair) for pair in pairs[:index]]:
                raise DataError(f"the pair {first}:{second} is given twice")
        corners = {}
        for path in args.data:
            corner, leaves, crossings, searched = read_data(path)
            if corner in corners:
                raise DataError(f"corner {corner} is given twice")
            # A pair that the sessions never searched has no figure, which
            # is not the same as a pair without paths.
            for first, second in pairs:
                for launch, capture in ((first, second), (second, first)):
                    if (launch, capture) not in searched:
                        raise DataError(f"{path} holds no search from {launch} to {capture}; "
                                        f"the flat timing needs --crossing {first}:{second}")
            corners[corner] = (leaves, crossings)
    except DataError as error:
        fail(str(error))

    misses = []
    skews = {}
    for corner, (leaves, crossings) in corners.items():

        # Insertion and spread in each domain
        for clock, limit in insertion.items():
            arrivals = list(leaves.get(clock, {}).values())
            if not arrivals:
                misses.append(f"{clock} reaches no register at {corner}")
                continue
            low, high = min(arrivals), max(arrivals)
            mean = sum(arrivals) / len(arrivals)
            print(f"clock {clock} {corner}: {len(arrivals)} register clock pins, insertion min {low:.1f} "
                  f"mean {mean:.1f} max {high:.1f} ps")
            print(f"FIGURE clock_insertion_{clock}_{corner}_ps {high:.1f}")
            print(f"FIGURE clock_skew_{clock}_{corner}_ps {high - low:.1f}")
            if high > limit:
                worst = max(leaves[clock], key=leaves[clock].get)
                misses.append(f"{clock} insertion {high:.1f} ps at {worst} ({corner}), limit {limit:.0f} ps")
            if high - low > args.skew:
                misses.append(f"{clock} skew {high - low:.1f} ps at {corner}, limit {args.skew:.0f} ps")

        # Crossings, both directions of each pair
        for first, second in pairs:
            paths = [item for item in crossings if {item[0], item[1]} == {first, second}]
            if not paths:
                misses.append(f"no path between {first} and {second} at {corner}, so no crossing skew")
                continue
            for launch, capture in ((first, second), (second, first)):
                count = sum(1 for item in paths if item[:2] == (launch, capture))
                gates = sum(1 for item in paths if item[:2] == (launch, capture) and item[6] == "gate")
                print(f"crossing {launch} to {capture} {corner}: {count} flop pairs, {gates} of them "
                      f"ending at a clock gate's enable")
            worst = max(paths, key=lambda item: abs(item[4] - item[5]))
            skew = abs(worst[4] - worst[5])
            flops = {}
            for launch, capture, start, end, start_time, end_time, _ in paths:
                flops[(launch, start)] = start_time
                flops[(capture, end)] = end_time
            spread = max(flops.values()) - min(flops.values())
            outside = sum(1 for time in flops.values() if abs(time - args.target) > args.window)
            offset = max(abs(time - args.target) for time in flops.values())
            gate = ", clock gate" if worst[6] == "gate" else ""
            print(f"crossing {first} and {second} {corner}: worst {worst[2]} ({worst[0]}, {worst[4]:.1f} ps) "
                  f"to {worst[3]} ({worst[1]}{gate}, {worst[5]:.1f} ps)")
            print(f"FIGURE crossing_skew_{first}_{second}_{corner}_ps {skew:.1f}")
            print(f"FIGURE crossing_spread_{first}_{second}_{corner}_ps {spread:.1f}")
            print(f"FIGURE crossing_offset_{first}_{second}_{corner}_ps {offset:.1f}")
            print(f"crossing {first} and {second} {corner}: {outside} of {len(flops)} crossing flops "
                  f"outside {args.target:.0f} +/- {args.window:.0f} ps (planned, not judged)")
            skews[(first, second, corner)] = skew
            if (first, second) in judged and skew > args.crossing_skew:
                misses.append(f"crossing skew {skew:.1f} ps between {first} and {second} at {corner}, "
                              f"limit {args.crossing_skew:.0f} ps")

    # Crossing skew of every pair
    if pairs:
        width = max(len(f"{first} and {second}") for first, second in pairs)
        print(f"{'crossing skew, ps':<{width}}" + "".join(f"{corner:>9}" for corner in corners) + "   limit")
        for first, second in pairs:
            values = "".join(f"{skews[(first, second, corner)]:9.1f}" if (first, second, corner) in skews
                             else f"{'none':>9}" for corner in corners)
            limit = f"{args.crossing_skew:.0f}" if (first, second) in judged else "reported, not judged"
            print(f"{first + ' and ' + second:<{width}}{values}   {limit}")

    for problem in misses:
        print(f"miss: {problem}")
    print("CLOCK REPORT PASS" if not misses else "CLOCK REPORT FAIL")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
