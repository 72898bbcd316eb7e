#!/usr/bin/env python3
"""Flat setup and hold across the hierarchy, one OpenSTA session per mode and corner."""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
CORNERS = ("ss", "ff")
PHYSICAL_CELLS = ["FILLER*", "DECAP*", "TAPCELL*"]


class SessionError(Exception):
    pass


def fail(message):
    sys.stdout.flush()
    print(f"flat_timing: {message}", file=sys.stderr, flush=True)
    print("FLAT TIMING FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", required=True, type=Path, help="the top's final netlist")
    parser.add_argument("--spef", required=True, type=Path, help="the top's parasitics")
    parser.add_argument("--partition-netlist", type=Path)
    parser.add_argument("--partition-spef", type=Path)
    parser.add_argument("--instance", action="append", default=[], help="partition instance, once for each copy")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--slow-libs", nargs="+", required=True, type=Path)
    parser.add_argument("--fast-libs", nargs="+", required=True, type=Path)
    parser.add_argument("--macro-libs", nargs="*", default=[], type=Path,
                        help="typical-only views, read at both corners")
    parser.add_argument("--clock-mode", default="func", help="mode whose sessions write the clock arrivals")
    parser.add_argument("--complete-mode", action="append", default=[], metavar="MODE",
                        help="mode in which every endpoint must be constrained (default: the clock mode)")
    parser.add_argument("--crossing", action="append", default=[], metavar="CLOCK:CLOCK",
                        help="pair of clocks whose crossing flops go into the arrival data, searched both ways")
    parser.add_argument("--physical", nargs="*", default=PHYSICAL_CELLS,
                        help="masters without a timing view that may stay black boxes")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    if args.instance and not (args.partition_netlist and args.partition_spef):
        parser.error("--instance needs --partition-netlist and --partition-spef")
    return args


def check_inputs(args, modes):
    files = [args.netlist, args.spef, *args.slow_libs, *args.fast_libs, *args.macro_libs, *modes.values()]
    if args.instance:
        files += [args.partition_netlist, args.partition_spef]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SessionError(f"missing input: {' '.join(missing)}")
    if not shutil.which("sta"):
        raise SessionError("sta not found on PATH")


def crossing_pairs(args):
    pairs = []
    for item in args.crossing:
        first, _, second = item.partition(":")
        if not first or not second or first == second:
            raise SessionError(f"--crossing {item}: expected two different clocks, CLOCK:CLOCK")
        if (first, second) in zip(pairs[::2], pairs[1::2]):
            raise SessionError(f"--crossing {item}: the pair is given twice")
        pairs += [first, second, second, first]
    return pairs


def session_environment(args, mode, sdc, corner):
    libs = args.slow_libs if corner == "ss" else args.fast_libs
    name = f"{mode}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "FLAT_TOP": args.top,
        "FLAT_LIBS": " ".join(str(path) for path in [*libs, *args.macro_libs]),
        "FLAT_NETLISTS": " ".join(str(path) for path in
                                  ([args.partition_netlist] if args.instance else []) + [args.netlist]),
        "FLAT_SPEF": str(args.spef),
        "FLAT_BLOCK_SPEF": str(args.partition_spef) if args.instance else "",
        "FLAT_INSTANCES": " ".join(args.instance),
        "FLAT_SDC": str(sdc),
        "FLAT_CORNER": corner,
        "FLAT_PHYSICAL": " ".join(args.physical),
        "FLAT_REPORT": str(args.out / name),
        "FLAT_CLOCK_DATA": str(args.out / f"{name}.clocks") if mode == args.clock_mode else "",
        "FLAT_CROSSINGS": " ".join(crossing_pairs(args)),
    })
    return environment


def run_session(args, mode, sdc, corner):
    name = f"{mode}_{corner}"
    log = args.out / f"{name}.log"
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SESSION_SCRIPT)]
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   env=session_environment(args, mode, sdc, corner), start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return name, None, f"timed out after {args.timeout} s, see {log}"
    text = log.read_text(errors="replace")
    errors = [line[len("FLAT ERROR "):] for line in text.splitlines() if line.startswith("FLAT ERROR ")]
    if errors:
        return name, None, "; ".join(errors)
    if code != 0 or "\nFLAT done " not in text:
        tail = "\n".join(text.splitlines()[-10:])
        return name, None, f"sta exited with {code} before the end of the session, see {log}\n{tail}"
    result = read_session(text, log)
    result["log"] = log
    return name, result, time.time() - start


# Session summary
def read_session(text, log):
    result = {"slack": {}, "crossings": {}}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["FLAT"]:
            continue
        kind = fields[1]
        if kind == "cells":
            result["cells"], result["physical"] = int(fields[2]), int(fields[3])
        elif kind == "parasitics":
            result["unannotated"], result["floating"] = int(fields[2]), int(fields[3])
        elif kind == "clocks":
            result["clocks"] = fields[2:]
        elif kind == "slack" and fields[3] == "none":
            result["slack"][fields[2]] = None
        elif kind == "slack":
            result["slack"][fields[2]] = (float(fields[3]), float(fields[4]), int(fields[5]))
        elif kind == "unconstrained":
            result["unconstrained"] = int(fields[2])
        elif kind == "crossing":
            result["crossings"][(fields[2], fields[3])] = (int(fields[4]), int(fields[5]))
    for key in ("cells", "unannotated", "clocks", "unconstrained"):
        if key not in result:
            raise SessionError(f"{log}: no '{key}' line in the session's output")
    for check in ("setup", "hold"):
        if check not in result["slack"]:
            raise SessionError(f"{log}: no {check} slack in the session's output")
    return result


def main():
    args = parse_arguments()
    modes = {}
    for item in args.mode:
        name, _, sdc = item.partition("=")
        if not name or not sdc:
            fail(f"--mode {item}: expected NAME=SDC")
        modes[name] = Path(sdc)
    try:
        check_inputs(args, modes)
        crossing_pairs(args)
    except SessionError as error:
        fail(str(error))
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in [*args.out.glob("*.log"), *args.out.glob("*.clocks"), *args.out.glob("*.rpt")]:
        stale.unlink()

    # Sessions
    # Each session loads one corner, since generated clocks take their
    # source latency from the wrong corner when several are loaded.
    sessions = [(mode, sdc, corner) for mode, sdc in modes.items() for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        try:
            outcomes = list(pool.map(lambda session: run_session(args, *session), sessions))
        except SessionError as error:
            fail(str(error))
    broken = [(name, problem) for name, result, problem in outcomes if result is None]
    for name, problem in broken:
        print(f"session {name}: {problem}")
    if broken:
        fail(f"{len(broken)} of {len(sessions)} sessions did not finish")

    # Figures
    if args.macro_libs:
        print(f"note: {' '.join(path.stem for path in args.macro_libs)} have typical views only, "
              f"read at both corners, so paths through them are estimates")
    misses = []
    for name, result, seconds in outcomes:
        print(f"session {name}: {result['cells']} cells, {result['physical']} fill, decap and tap cells "
              f"without timing, {result['floating']} drivers without a load, clocks {' '.join(result['clocks'])}, "
              f"{seconds:.0f} s")
        for check in ("setup", "hold"):
            slack = result["slack"][check]
            if slack is None:
                misses.append(f"{name} has no {check} paths")
                continue
            worst, total, endpoints = slack
            print(f"FIGURE flat_{check}_wns_{name}_ps {worst:.1f}")
            print(f"FIGURE flat_{check}_tns_{name}_ps {total:.1f}")
            if worst < 0:
                misses.append(f"{check} in {name}: WNS {worst:.1f} ps, TNS {total:.1f} ps "
                              f"over {endpoints} endpoints")
        print(f"FIGURE flat_unannotated_nets_{name} {result['unannotated']}")
        if result["unannotated"]:
            misses.append(f"{name}: {result['unannotated']} loaded nets without parasitics, see {result['log']}")
        print(f"FIGURE flat_unconstrained_endpoints_{name} {result['unconstrained']}")
        # Shift mode holds scan_en by case analysis, which leaves every
        # functional flop input without a check, so only the complete modes
        # are held to zero.
        if result["unconstrained"] and name.rsplit("_", 1)[0] in (args.complete_mode or [args.clock_mode]):
            misses.append(f"{name}: {result['unconstrained']} unconstrained endpoints, see {result['log']}")
        # Every requested search reports, even one that finds no pair
        if name.rsplit("_", 1)[0] == args.clock_mode:
            searched = crossing_pairs(args)
            for launch, capture in zip(searched[::2], searched[1::2]):
                if (launch, capture) not in result["crossings"]:
                    misses.append(f"{name}: no crossing search from {launch} to {capture}, see {result['log']}")
        for (launch, capture), (count, endpoints) in result["crossings"].items():
            print(f"crossing {launch} to {capture} in {name}: {count} flop pairs at {endpoints} endpoints")
    for problem in misses:
        print(f"miss: {problem}")
    print("FLAT TIMING PASS" if not misses else "FLAT TIMING FAIL")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
