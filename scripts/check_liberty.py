#!/usr/bin/env python3
"""Hand-off Liberty views of a level against its netlist and its own routed timing."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Tolerances, in ps and fF
# A check arc of the view reproduces the layout's own nominal value to within
# 0.01 ps, and a clock-to-output table read at the SDC's 5 fF load to within
# 2.2 ps, because the view rebuilds the output stage from the driver's table.
# The faults we look for are far larger: the SS and TT views differ by 10 to
# 36 ps on the same arcs, the derates move them by 14 to 25 ps at SS, and an
# input driver on a clock pin moves them by about 35 ps.
ARC_TOLERANCE = 3.0
CAPACITANCE_TOLERANCE = 0.1

# A session takes about a minute on either level.
SESSION_TIMEOUT = 1200


class CheckError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' == text[-1] else text


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)

    def take():
        nonlocal position
        if position >= count:
            raise CheckError("Liberty text ends inside a group")
        token = tokens[position]
        position += 1
        return token

    while position < count:
        token = take()
        if token == "}":
            if len(stack) == 1:
                raise CheckError("unbalanced '}' in Liberty text")
            stack.pop()
            continue
        if token == ";":
            continue
        name = token
        mark = take()
        if mark == ":":
            value = take()
            if position < count and tokens[position] == ";":
                position += 1
            stack[-1].attributes[name] = unquote(value)
        elif mark == "(":
            args = []
            while True:
                item = take()
                if item == ")":
                    break
                if item != ",":
                    args.append(unquote(item))
            if position < count and tokens[position] == "{":
                position += 1
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if position < count and tokens[position] == ";":
                    position += 1
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise CheckError(f"unexpected '{mark}' after '{name}' in Liberty text")
    if len(stack) != 1:
        raise CheckError("Liberty text ends inside a group")
    return root


def numbers(args):
    return [float(value) for item in args for value in item.replace(",", " ").split()]


class View:
    """The pins and arcs of the one cell of a timing view."""

    def __init__(self, path, cell_name=None):
        with open(path) as handle:
            root = parse_liberty(handle.read())
        libraries = root.children("library")
        if len(libraries) != 1:
            raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
        cells = libraries[0].children("cell")
        if cell_name:
            cells = [cell for cell in cells if cell.name == cell_name]
        if len(cells) != 1:
            raise CheckError(f"{path}: expected one cell {cell_name or ''}, found {len(cells)}")
        self.path = path
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.children("pin"):
            self.pins[pin.name] = pin
        for bus in self.cell.children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.name] = pin

    def timings(self, pin, related, timing_type):
        if pin not in self.pins:
            return []
        return [timing for timing in self.pins[pin].children("timing")
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin") == related]

    def check(self, pin, related, kind, edge):
        values = []
        for timing in self.timings(pin, related, f"{kind}_rising"):
            for table in timing.children(f"{edge}_constraint"):
                values.append(max(numbers(table.complex["values"][-1])))
        return max(values) if values else None

    def clock_to_output(self, pin, related, edge, load):
        values = []
        for timing in self.timings(pin, related, "rising_edge"):
            for table in timing.children(f"cell_{edge}"):
                values.append(interpolate(table, load))
        return max(values) if values else None

    def clock_tree(self, pin, side):
        if pin not in self.pins:
            return None
        values = []
        for timing in self.pins[pin].children("timing"):
            if timing.attributes.get("timing_type") == f"{side}_clock_tree_path":
                for table in timing.children("cell_rise"):
                    values.append(numbers(table.complex["values"][-1])[0])
        if not values:
            return None
        return min(values) if side == "min" else max(values)

    def capacitance(self, pin):
        if pin not in self.pins or "capacitance" not in self.pins[pin].attributes:
            return None
        return float(self.pins[pin].attributes["capacitance"])

    def has_arcs(self, pin):
        return bool(self.pins[pin].children("timing"))


def interpolate(table, load):
    values = numbers(table.complex["values"][-1])
    if "index_1" not in table.complex:
        return values[0]
    index = numbers(table.complex["index_1"][-1])
    if len(index) != len(values):
        raise CheckError("a clock-to-output table with more than one axis")
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


# Netlist ports

def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {top}")
    body = match.group(1)
    ports = []
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?([^;]*);",
                                   body):
        names = [name.strip().lstrip("\\") for name in declaration.group(5).split(",") if name.strip()]
        for name in names:
            if declaration.group(2):
                first, last = int(declaration.group(3)), int(declaration.group(4))
                step = 1 if last >= first else -1
                ports += [(declaration.group(1), f"{name}[{bit}]") for bit in range(first, last + step, step)]
            else:
                ports.append((declaration.group(1), name))
    if not ports:
        raise CheckError(f"{path}: module {top} has no ports")
    return ports


def arcless_ports(path):
    """Ports that the sign-off configuration lists as constant outputs or as
    inputs that nothing reads"""
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    names = set()
    for entry in configuration.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names.update(entry.get("names", []))
    if not names:
        raise CheckError(f"{path}: no constant_output or unread_input allowance")
    return names


def check_pins(arguments):
    ports = netlist_ports(arguments.netlist, arguments.top)
    supplies = set(arguments.supply)
    # Outputs held constant and inputs that nothing reads have no arcs by
    # nature.
    constants = arcless_ports(arguments.constants) if arguments.constants else set()
    unknown = constants - {name for _, name in ports}
    if unknown:
        raise CheckError(f"constant outputs or unread inputs not in the netlist: {' '.join(sorted(unknown))}")
    failed = False
    print(f"{arguments.top}: {len(ports)} port bits in {arguments.netlist}")
    for path in arguments.liberty:
        view = View(path, arguments.top)
        missing = [name for _, name in ports if name not in view.pins]
        wrong = [name for direction, name in ports
                 if name in view.pins and view.pins[name].attributes.get("direction") != direction]
        known = {name for _, name in ports} | supplies
        extra = [name for name in view.pins if name not in known]
        bare = sorted({re.sub(r"\[\d+\]$", "", name) for direction, name in ports
                       if name in view.pins and view.pins[name].attributes.get("clock") != "true"
                       and name not in constants and not view.has_arcs(name)})
        # A signal pin without arcs is unconstrained at the chip, so it fails
        # as a missing pin does.
        state = "PASS" if not (missing or wrong or extra or bare) else "FAIL"
        print(f"{state} {path}: {len(ports) - len(missing)} of {len(ports)} ports are pins, "
              f"{len(missing)} missing, {len(wrong)} with another direction, {len(extra)} pins not in the netlist, "
              f"{len(bare)} signal ports or buses without timing arcs")
        for label, names in (("missing", missing), ("direction", wrong), ("extra", extra)):
            if names:
                print(f"  {label}: {' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")
        if bare:
            print(f"  ports without timing arcs: {' '.join(bare)}")
        failed |= state == "FAIL"
    return 1 if failed else 0


# Own timing table, as scripts/liberty_timing.tcl writes it

class Timing:
    def __init__(self, path):
        self.path = path
        self.corner = None
        self.selection = []
        self.arcs = {}
        self.trees = {}
        self.capacitance = {}
        self.load = {}
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    ended = self.parse(fields) or ended
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        if not ended:
            raise CheckError(f"{path}: the timing table has no end line, so its session did not finish")

    def parse(self, fields):
        kind = fields[0]
        if kind == "corner":
            self.corner = fields[1]
        elif kind == "select":
            self.selection.append((fields[1], fields[2]))
        elif kind == "arc":
            port, arc, edge, derate, value, clock, endpoint, macros = fields[1:9]
            key = (port, arc, edge, clock)
            entry = self.arcs.setdefault(key, {"endpoint": endpoint, "macros": set()})
            current = entry.get(derate)
            entry[derate] = float(value) if current is None else max(current, float(value))
            if macros != "-":
                entry["macros"].update(macros.split(","))
        elif kind == "tree":
            port, clock, derate, early, late = fields[1:6]
            self.trees[(port, clock, derate)] = (float(early), float(late))
        elif kind == "capacitance":
            self.capacitance[fields[1]] = float(fields[2])
        elif kind == "load":
            self.load[fields[1]] = float(fields[2])
        elif kind == "end":
            return True
        else:
            raise ValueError(kind)
        return False


def run_session(arguments, corner, libraries, table, ports):
    environment = dict(os.environ)
    environment.update({
        "LT_THREADS": str(arguments.threads),
        "LT_LIBS": " ".join(libraries),
        "LT_DB": arguments.db,
        "LT_SPEF": arguments.spef,
        "LT_SDC": arguments.sdc,
        "LT_TABLE": table,
        "LT_CORNER": corner,
        "LT_PORTS": " ".join(f"{kind} {port}" for kind, port in ports),
        "LT_ASYNC": " ".join(arguments.async_input),
        "LT_BLOCK": arguments.block or "",
        "LT_ALIASES": " ".join(item.replace("=", " ", 1) for item in arguments.clock_alias),
    })
    log = table.replace(".table", ".log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_timing.tcl")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {corner} timing session ran past {SESSION_TIMEOUT} s, see {log}")
    if result.returncode != 0 or not os.path.exists(table):
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise CheckError(f"the {corner} timing session failed (exit {result.returncode}), see {log}: "
                         + " | ".join(tail))


def own_timing(arguments):
    tables = dict(item.split("=", 1) for item in arguments.table)
    if tables:
        missing = [corner for corner in CORNERS if corner not in tables]
        if missing:
            raise CheckError(f"no timing table for {' '.join(missing)}")
        return {corner: Timing(tables[corner]) for corner in CORNERS}
    if not (arguments.db and arguments.spef and arguments.sdc and arguments.out):
        raise CheckError("a timing session needs --db, --spef, --sdc and --out")
    libraries = {"slow": arguments.slow_libs, "typical": arguments.typical_libs, "fast": arguments.fast_libs}
    os.makedirs(arguments.out, exist_ok=True)
    timing = {}
    ports = []
    for corner in CORNERS:
        if not libraries[corner]:
            raise CheckError(f"no libraries for the {corner} corner")
        table = os.path.join(arguments.out, f"{corner}.table")
        if os.path.exists(table):
            os.remove(table)
        run_session(arguments, corner, libraries[corner], table, ports)
        timing[corner] = Timing(table)
        if corner == "slow":
            ports = timing[corner].selection
    return timing


# Comparison

KIND_LABELS = {"setup": "setup", "hold": "hold", "clock_to_output": "clk-to-out"}


def compare(arguments):
    views = {}
    for item in arguments.liberty:
        corner, path = item.split("=", 1)
        views[corner] = View(path, arguments.top)
    missing = [corner for corner in CORNERS if corner not in views]
    if missing:
        raise CheckError(f"no Liberty view for {' '.join(missing)}")
    # A clock generated inside the level, every edge of which is an edge of a
    # port clock, is compared with that port's arcs where the level's views
    # are written with the port clock passing the generator.
    aliases = {}
    for item in arguments.clock_alias:
        name, _, port = item.partition("=")
        if not name or not port:
            raise CheckError(f"--clock-alias {item}: expected CLOCK=PORT")
        aliases[name] = port
    timing = own_timing(arguments)

    selection = timing["slow"].selection
    if not selection:
        raise CheckError("the slow session selected no ports")
    for corner in CORNERS[1:]:
        if timing[corner].selection != selection:
            raise CheckError(f"the {corner} session compared other ports than the slow one")
    print(f"{arguments.top}: ports compared " + ", ".join(f"{port} ({kind})" for kind, port in selection))
    print(f"tolerance {ARC_TOLERANCE:g} ps on arcs and clock tree paths, {CAPACITANCE_TOLERANCE:g} fF on capacitance")
    print("values in ps; 'own' is the routed level with derates set aside as the view is written, "
          "'own OCV' with the SDC's derates")
    print()

    failures = 0
    estimates = 0
    header = f"{'port':<24} {'arc':<10} {'edge':<4} {'clock':<16} {'corner':<6} {'view':>9} {'own':>9} {'diff':>7} {'own OCV':>9}  note"
    print(header)
    print("-" * len(header))
    keys = sorted({key for corner in CORNERS for key in timing[corner].arcs},
                  key=lambda key: ([port for _, port in selection].index(key[0])
                                   if key[0] in [port for _, port in selection] else 99, key[1], key[2], key[3]))
    if not keys:
        raise CheckError("the sessions reported no boundary arcs")
    # A timing model has one arc for each pin, clock pin and edge, the worst
    # over every register behind that clock pin. Where several of the level's
    # clocks relate to one clock pin, the worst of their rows must equal the
    # view's arc and the others must lie within it.
    def related_clock(clock):
        inner = clock.split("@")[0] if "@" in clock else None
        return aliases.get(inner, clock)

    worst_own = {}
    for key in keys:
        port, arc, edge, clock = key
        for corner in CORNERS:
            entry = timing[corner].arcs.get(key)
            if entry is None or entry.get("nominal") is None:
                continue
            group = (port, arc, edge, related_clock(clock), corner)
            worst_own[group] = max(worst_own.get(group, entry["nominal"]), entry["nominal"])
    for key in keys:
        port, arc, edge, clock = key
        for corner in CORNERS:
            entry = timing[corner].arcs.get(key)
            view = views[corner]
            notes = []
            if entry is None:
                own = own_ocv = None
                notes.append("no path in this corner's session")
            else:
                own = entry.get("nominal")
                own_ocv = entry.get("ocv")
                if any(macro.startswith("fakeram") for macro in entry["macros"]):
                    notes.append("estimate: SRAM view is typical only")
                    estimates += 1
                blocks = sorted(macro for macro in entry["macros"] if not macro.startswith("fakeram"))
                if blocks:
                    notes.append(f"through the {','.join(blocks)} view")
            related = clock
            inner = clock.split("@")[0] if "@" in clock else None
            if inner in aliases:
                related = aliases[inner]
                notes.append(f"against the view's {related}")
            if "@" in related:
                model = None
                notes.append("clock source is an inner pin, so the view has no arc for it")
            elif arc == "clock_to_output":
                load = timing[corner].load.get(port, 0.0)
                model = view.clock_to_output(port, related, edge, load)
            else:
                model = view.check(port, related, arc, edge)
            if model is None and "@" not in related:
                notes.append("no such arc in the view")
            difference = None if model is None or own is None else model - own
            group_worst = worst_own.get((port, arc, edge, related, corner))
            if difference is not None and group_worst is not None and own < group_worst - ARC_TOLERANCE:
                # Not the worst row of its clock pin: the view's arc bounds it.
                bad = difference < -ARC_TOLERANCE
                notes.append(f"within the view's arc, whose worst own row is {group_worst:.2f}")
            else:
                bad = difference is None or abs(difference) > ARC_TOLERANCE
            failures += bad
            print(f"{port:<24} {KIND_LABELS[arc]:<10} {edge:<4} {clock:<16} {CORNER_NAMES[corner]:<6} "
                  f"{show(model):>9} {show(own):>9} {show(difference):>7} {show(own_ocv):>9}  "
                  f"{'FAIL ' if bad else ''}{'; '.join(notes)}")

    print()
    print(f"{'clock pin':<24} {'value':<22} {'corner':<6} {'view':>9} {'own':>9} {'diff':>7} {'own OCV':>9}  note")
    for kind, port in selection:
        if kind != "clock":
            continue
        for corner in CORNERS:
            view = views[corner]
            trees = {clock: value for (pin, clock, derate), value in timing[corner].trees.items()
                     if pin == port and derate == "nominal"}
            ocv = {clock: value for (pin, clock, derate), value in timing[corner].trees.items()
                   if pin == port and derate == "ocv"}
            for side, index in (("min", 0), ("max", 1)):
                model = view.clock_tree(port, side)
                if len(trees) != 1:
                    note = f"no {side}_clock_tree_path: the pin carries {len(trees)} clocks ({' '.join(sorted(trees))})"
                    if model is not None:
                        note = "FAIL a clock tree path on a pin with several clocks"
                        failures += 1
                    print(f"{port:<24} {side + ' tree path':<22} {CORNER_NAMES[corner]:<6} {show(model):>9} "
                          f"{'':>9} {'':>7} {'':>9}  {note}")
                    continue
                clock = next(iter(trees))
                own = trees[clock][index]
                difference = None if model is None else model - own
                bad = difference is None or abs(difference) > ARC_TOLERANCE
                failures += bad
                print(f"{port:<24} {side + ' tree path':<22} {CORNER_NAMES[corner]:<6} {show(model):>9} {show(own):>9} "
                      f"{show(difference):>7} {show(ocv[clock][index]):>9}  {'FAIL' if bad else ''}")
    for kind, port in selection:
        if kind == "output":
            continue
        for corner in CORNERS:
            model = views[corner].capacitance(port)
            own = timing[corner].capacitance.get(port)
            difference = None if model is None or own is None else model - own
            bad = difference is None or abs(difference) > CAPACITANCE_TOLERANCE
            failures += bad
            print(f"{port:<24} {'capacitance (fF)':<22} {CORNER_NAMES[corner]:<6} {show(model):>9} {show(own):>9} "
                  f"{show(difference):>7} {'':>9}  {'FAIL' if bad else ''}")

    print()
    print(f"{arguments.top}: {failures} comparisons beyond tolerance, {estimates} rows marked as estimates")
    return 1 if failures else 0


def show(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="every netlist port is a pin of each view")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)
    pins.add_argument("--supply", nargs="*", default=["VDD", "VSS"])
    pins.add_argument("--constants", metavar="TOML",
                      help="a sign-off configuration whose constant_output allowances name outputs without arcs")

    arcs = commands.add_parser("arcs", help="boundary arcs of each view against the routed level")
    arcs.add_argument("--top", required=True)
    arcs.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE for slow, typical and fast")
    arcs.add_argument("--table", nargs="*", default=[], help="CORNER=FILE: compare with saved tables, no session")
    arcs.add_argument("--db")
    arcs.add_argument("--spef")
    arcs.add_argument("--sdc")
    arcs.add_argument("--slow-libs", nargs="*", default=[])
    arcs.add_argument("--typical-libs", nargs="*", default=[])
    arcs.add_argument("--fast-libs", nargs="*", default=[])
    arcs.add_argument("--async-input", nargs="*", default=[])
    arcs.add_argument("--block", default="")
    arcs.add_argument("--clock-alias", nargs="*", default=[], metavar="CLOCK=PORT",
                      help="compare a clock generated inside the level with the view's arcs of a port clock")
    arcs.add_argument("--threads", type=int, default=2)
    arcs.add_argument("--out")

    arguments = parser.parse_args()
    try:
        if arguments.command == "pins":
            return check_pins(arguments)
        return compare(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
