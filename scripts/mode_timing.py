#!/usr/bin/env python3
"""Worst setup and hold of each mode and corner on a routed level, beside sign-off's figures."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


class TimingError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES",
                        help="space-separated Liberty files of a corner")
    parser.add_argument("--signoff", type=Path, help="a sign-off run's folder of this level")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


def pairs(items, option):
    found = {}
    for item in items:
        name, _, value = item.partition("=")
        if not name or not value:
            raise TimingError(f"{option} {item}: expected NAME=VALUE")
        found[name] = value
    return found


def parse_session(text, label):
    result = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["TIMING"]:
            continue
        if fields[1] == "reference" and len(fields) == 4:
            result["reference"] = fields[3]
        elif fields[1] in ("setup", "hold") and len(fields) == 4:
            result[fields[1]] = (float(fields[2]), fields[3])
        elif fields[1] in ("setup", "hold") and fields[2:] == ["none"]:
            result[fields[1]] = None
        else:
            raise TimingError(f"{label}: cannot read '{line}'")
    for check in ("setup", "hold"):
        if check not in result:
            raise TimingError(f"{label}: no {check} line in the session's output")
    return result


def run_session(args, mode, sdc, corner, libs):
    label = f"{mode} {corner}"
    out = args.out / f"{mode}_{corner}"
    env = dict(os.environ, TIMING_DB=str(args.db), TIMING_SPEF=str(args.spef), TIMING_SDC=sdc,
               TIMING_CORNER=corner, TIMING_LIBS=libs, TIMING_OUT=str(out), STAGE_DIR=str(args.out), THREADS="1")
    for path in [args.db, args.spef, Path(sdc)] + [Path(lib) for lib in libs.split()]:
        if not path.is_file():
            raise TimingError(f"{label}: {path} not found")
    process = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/mode_timing.tcl"],
                             env=env, capture_output=True, text=True, timeout=3600)
    Path(f"{out}.log").write_text(process.stdout + process.stderr)
    if process.returncode:
        raise TimingError(f"{label}: openroad exited with {process.returncode}, see {out}.log")
    return parse_session(process.stdout, label)


def signoff_figures(folder, mode, corner):
    path = folder / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    if not path.is_file():
        return None
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            found["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000.0
        elif fields[0] == "nearest" and len(fields) == 2:
            found["reference"] = fields[1].split(",", 1)[1]
    if "setup" not in found or "hold" not in found:
        raise TimingError(f"{path}: no worst slack lines")
    return found


def main():
    args = parse_arguments()
    try:
        modes = pairs(args.mode, "--mode")
        libs = pairs(args.libs, "--libs")
        args.out.mkdir(parents=True, exist_ok=True)
        jobs = [(mode, sdc, corner, libs[corner]) for mode, sdc in modes.items() for corner in ("slow", "fast")]
        missing = [corner for corner in ("slow", "fast") if corner not in libs]
        if missing:
            raise TimingError(f"no --libs for {', '.join(missing)}")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda job: run_session(args, *job), jobs))
    except (TimingError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"mode_timing: {error}", file=sys.stderr)
        print("MODE TIMING FAIL")
        return 1

    lines = ["mode   corner check  flow ps   sign-off ps  difference  flow endpoint"]
    for (mode, _, corner, _), result in zip(jobs, results):
        theirs = signoff_figures(args.signoff, mode, corner) if args.signoff else None
        for check in ("setup", "hold"):
            ours = result[check]
            flow = "none" if ours is None else f"{ours[0]:.2f}"
            endpoint = "" if ours is None else ours[1]
            if theirs is None:
                other, difference = "not found", ""
            else:
                other = f"{theirs[check]:.2f}"
                difference = "" if ours is None else f"{ours[0] - theirs[check]:+.2f}"
            lines.append(f"{mode:6} {corner:6} {check:5} {flow:>9} {other:>12} {difference:>11}  {endpoint}")
        reference = result.get("reference", "none")
        same = "" if theirs is None else ("same as sign-off" if theirs.get("reference") == reference
                                          else f"sign-off: {theirs.get('reference')}")
        lines.append(f"{mode:6} {corner:6} reference register {reference} {same}".rstrip())
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
