#!/usr/bin/env python3
"""Unit and clock-tree pictures of a placed DEF, drawn with KLayout."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    import pya as db
    lay = db

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clksplit|clkfeed|clksram|clkdelay|clkcopy|delaybuf)")
HOLD_NAME = re.compile(r"^hold\d")
REPAIR_NAME = re.compile(r"^(load_slew|wire|rebuffer|split|clone)\d*$")
PORT_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|[^.]*_buffer|[^.]*_buffer_\d+|[^.]*_delay\d+)$")
CLOCK_THROUGH = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
SCAN_PINS = {"SI", "SE"}
ORIENT = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
          "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}

CLOCK_TREE = "clock tree"
HOLD = "hold buffers"
REPAIR = "repair buffers"
PORT_BUFFERS = "port buffers"
OTHER = "other"
SPECIAL_COLOURS = {CLOCK_TREE: 0x202020, HOLD: 0xf2d16b, REPAIR: 0xa0785a, PORT_BUFFERS: 0x6b4226, OTHER: 0xb8b8b8}
UNIT_COLOURS = [0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd, 0xff7f0e, 0x17becf, 0xe377c2, 0xbcbd22,
                0x8c564b, 0x393b79, 0x637939, 0xad494a]
DOMAIN_COLOURS = [0xd62728, 0x1f5fd0, 0x20a040, 0xff7f0e, 0x9467bd]


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0.0
        self.kind = ""
        self.directions = {}
        self.pin_points = {}


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.components = {}
        self.io_pins = {}
        self.io_directions = {}
        self.nets = {}
        self.clock_use = set()


def unescape(name):
    return name.replace("\\", "")


# LEF views

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"LEF file not found: {path}")
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "CLASS" and pin is None:
                    master.kind = words[1]
                elif key == "PIN":
                    pin = words[1]
                elif key == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif key == "RECT" and pin and pin not in master.pin_points:
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)][-4:]
                    master.pin_points[pin] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif key == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# DEF placement and connectivity

def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    if not Path(path).is_file():
        raise LayoutError(f"DEF file not found: {path}")
    design = Design()
    section = None
    statement = []
    net = None
    net_open = collecting = False
    seen = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = db.Box(min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-" and not net_open:
                    net = unescape(words[1])
                    design.nets[net] = []
                    words = words[2:]
                    net_open = True
                    collecting = True
                if not net_open:
                    continue
                if collecting:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            design.nets[net].append((unescape(words[index + 1]), words[index + 2]))
                            index += 4
                            continue
                        if word in ("+", ";"):
                            collecting = False
                            break
                        index += 1
                if "CLOCK" in words and "USE" in words:
                    design.clock_use.add(net)
                if words[-1] == ";":
                    net_open = False
                continue

            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                place = placement(statement)
                if place:
                    design.components[unescape(statement[1])] = (statement[2], *place)
            elif section == "PINS" and statement[0] == "-":
                place = placement(statement)
                if place:
                    design.io_pins[unescape(statement[1])] = place
                if "DIRECTION" in statement:
                    design.io_directions[unescape(statement[1])] = statement[statement.index("DIRECTION") + 1]
            statement = []
    missing = {"COMPONENTS", "NETS"} - seen
    if design.die is None or missing:
        raise LayoutError(f"{path}: no {' or '.join(sorted(missing)) or 'DIEAREA'} section")
    return design


class Placer:
    """Instance boxes and pin points in DEF units."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.boxes = {}
        self.transforms = {}
        scale = design.dbu
        for name, (master_name, x, y, orient) in design.components.items():
            master = masters.get(master_name)
            if master is None:
                raise LayoutError(f"master {master_name} of {name} is in no LEF file")
            rotation, mirror = ORIENT.get(orient, (0, False))
            turn = db.Trans(rotation, mirror, 0, 0)
            outline = turn * db.Box(0, 0, round(master.width * scale), round(master.height * scale))
            transform = db.Trans(rotation, mirror, x - outline.left, y - outline.bottom)
            self.transforms[name] = transform
            self.boxes[name] = transform * db.Box(0, 0, round(master.width * scale), round(master.height * scale))

    def master(self, instance):
        if instance not in self.design.components:
            raise LayoutError(f"net pin on {instance}, which is not a placed component")
        return self.masters[self.design.components[instance][0]]

    def point(self, instance, pin):
        if instance == "PIN":
            place = self.design.io_pins.get(pin)
            return db.Point(place[0], place[1]) if place else None
        master = self.master(instance)
        box = self.boxes[instance]
        if master.kind == "CORE" or pin not in master.pin_points:
            return box.center()
        x, y = master.pin_points[pin]
        scale = self.design.dbu
        return self.transforms[instance] * db.Point(round(x * scale), round(y * scale))


# Cell classes and units

def unit_name(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    if re.fullmatch(r"g_\w+\[\d+\]", parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    if parts[0].startswith("u_"):
        return parts[0]
    return None


def driver_and_loads(terms, placer):
    driver = None
    loads = []
    for instance, pin in terms:
        if instance == "PIN":
            output = placer.design.io_directions.get(pin) == "INPUT"
        else:
            output = placer.master(instance).directions.get(pin) == "OUTPUT"
        if output and driver is None:
            driver = (instance, pin)
        else:
            loads.append((instance, pin))
    return driver, loads


def trace_clocks(design, placer, roots):
    """Walk each clock from its root through buffers, inverters and ICGs."""
    net_at = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_at[term] = net
    root_terms = {term for _, term in roots}
    domain_of_net = {}
    tree_cells = set()
    sinks = defaultdict(set)
    for domain, term in roots:
        start = net_at.get(term)
        if start is None:
            raise LayoutError(f"clock root {term[0]}/{term[1]} of {domain} drives no net")
        queue = deque([start])
        while queue:
            net = queue.popleft()
            if net in domain_of_net:
                continue
            domain_of_net[net] = domain
            _, loads = driver_and_loads(design.nets[net], placer)
            for instance, pin in loads:
                if instance == "PIN":
                    sinks[domain].add((instance, pin))
                    continue
                master = placer.master(instance)
                if not CLOCK_THROUGH.match(master.name):
                    sinks[domain].add((instance, pin))
                    continue
                tree_cells.add(instance)
                for output, direction in master.directions.items():
                    if direction != "OUTPUT" or (instance, output) in root_terms:
                        continue
                    if (instance, output) in net_at:
                        queue.append(net_at[(instance, output)])
    return domain_of_net, tree_cells, sinks


def classify(design, placer, tree_cells):
    classes = {}
    for name, (master_name, *_rest) in design.components.items():
        if PHYSICAL.match(master_name) or placer.masters[master_name].kind == "BLOCK":
            continue
        if CLOCK_NAME.match(name):
            classes[name] = CLOCK_TREE
        elif HOLD_NAME.match(name):
            classes[name] = HOLD
        elif REPAIR_NAME.match(name):
            classes[name] = REPAIR
        elif PORT_BUFFER_NAME.match(name):
            classes[name] = PORT_BUFFERS
        elif unit_name(name):
            classes[name] = unit_name(name)
        elif name in tree_cells:
            classes[name] = CLOCK_TREE
        else:
            classes[name] = None
    return classes


def infer_units(design, placer, classes, clock_nets, fanout_limit):
    """Unnamed cells take the majority unit of the nearest named cells.

    Synthesis flattens the hierarchy and names most gates by number, so the
    unit is found by a breadth-first walk over the netlist. Scan pins, clock
    nets and wide nets (resets, enables) are left out because they join
    every unit. A tie goes to the unit of the closest voter on the die, so
    logic shared by the four ports does not all land in port 0.
    """
    neighbours = defaultdict(set)
    for net, terms in design.nets.items():
        if net in clock_nets or len(terms) > fanout_limit:
            continue
        members = [instance for instance, pin in terms if instance in classes and pin not in SCAN_PINS]
        for instance in members:
            neighbours[instance].update(members)

    units = {name: label for name, label in classes.items()
             if label and label not in SPECIAL_COLOURS}
    frontier = list(units)
    while frontier:
        votes = defaultdict(dict)
        for instance in frontier:
            centre = placer.boxes[instance].center()
            for other in neighbours[instance]:
                if other in units:
                    continue
                distance = centre.distance(placer.boxes[other].center())
                count, nearest = votes[other].get(units[instance], (0, distance))
                votes[other][units[instance]] = (count + 1, min(nearest, distance))
        frontier = []
        for instance, ballot in votes.items():
            units[instance] = min(ballot.items(), key=lambda item: (-item[1][0], item[1][1], item[0]))[0]
            frontier.append(instance)

    labels = {}
    for name, label in classes.items():
        labels[name] = label if label else units.get(name, OTHER)
    inferred = sum(1 for name, label in classes.items() if not label and name in units)
    return labels, {name: units.get(name, OTHER) for name in classes}, inferred


# Drawing

class Canvas:
    def __init__(self, design):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.dbu
        self.top = self.layout.create_cell(design.name or "TOP")
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.margin = 0

    def layer(self, colour, fill=True, width=1, frame=None, on_top=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((on_top, index, colour, fill, width, frame if frame is not None else colour))
        return index

    def text(self, layer, string, x, y, height, vertical=False, centred=False):
        shapes = self.font.text(string.upper(), self.layout.dbu, height * self.layout.dbu / self.font.dheight())
        box = shapes.bbox()
        if vertical:
            shapes.transform(db.Trans(1, False, 0, 0))
            box = shapes.bbox()
        shift = db.Vector(x - (box.center().x if centred else box.left), y - (box.center().y if centred else box.bottom))
        self.top.shapes(layer).insert(shapes.moved(shift))

    def save(self, path, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Later layers are drawn over earlier ones
        for _, index, colour, fill, line, frame in sorted(self.styles, key=lambda style: style[0]):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = colour
            node.frame_color = frame
            node.width = line
            node.dither_pattern = 0 if fill else 1
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        extent = self.top.bbox().enlarged(self.margin, self.margin)
        height = round(width * extent.height() / extent.width())
        view.save_image_with_options(str(path), width, height, 0, 2, 0, extent.to_dtype(self.layout.dbu), False)


def text_height(box, string, limit):
    long_side = max(box.width(), box.height())
    short_side = min(box.width(), box.height())
    return min(limit, 0.8 * long_side / (0.75 * max(len(string), 1)), 0.45 * short_side)


def draw_frame(canvas, design, placer, size, smallest_label=0):
    die_layer = canvas.layer(0x000000, fill=False, width=2)
    canvas.top.shapes(die_layer).insert(db.Box(design.die))
    blocks = canvas.layer(0xeef2f6, frame=0x405060, width=2)
    labels = canvas.layer(0x203040, on_top=True)
    for name, (master_name, *_rest) in design.components.items():
        if placer.masters[master_name].kind != "BLOCK":
            continue
        box = placer.boxes[name]
        canvas.top.shapes(blocks).insert(box)
        label = re.sub(r"\.u_macro$", "", name)
        height = text_height(box, label, 1.5 * size)
        if height < smallest_label:
            continue
        canvas.text(labels, label, box.center().x, box.center().y, height,
                    vertical=box.height() > 1.5 * box.width(), centred=True)


def draw_legend(canvas, design, entries, title, notes, size):
    ink = canvas.layer(0x000000)
    die = design.die
    pitch = round(1.6 * size)
    x = die.right + 2 * size
    y = die.top - pitch
    for colour, label, kind in entries:
        swatch = canvas.layer(colour, width=3) if kind == "box" else canvas.layer(colour, width=4)
        if kind == "box":
            canvas.top.shapes(swatch).insert(db.Box(x, y, x + size, y + size))
        else:
            canvas.top.shapes(swatch).insert(db.Path([db.Point(x, y + size // 2), db.Point(x + size, y + size // 2)], 0))
        for line in label.split("\n"):
            canvas.text(ink, line, x + 2 * size, y, size)
            y -= pitch
    canvas.text(ink, title, die.left, die.top + 2 * size, 1.6 * size)
    line = die.bottom - 2 * size
    for note in notes:
        canvas.text(ink, note, die.left, line, 0.9 * size)
        line -= round(1.5 * size)
    canvas.margin = 2 * size


def draw_units(design, placer, labels, inferred, out, width, stage, small=False):
    canvas = Canvas(design)
    size = round(max(design.die.width(), design.die.height()) / (32 if small else 55))
    draw_frame(canvas, design, placer, size, smallest_label=0.6 * size if small else 0)
    if small:
        labels = {name: re.sub(r"\[\d+\]", "[*]", label) for name, label in labels.items()}
    counts = Counter(labels.values())
    units = sorted((label for label in counts if label not in SPECIAL_COLOURS),
                   key=lambda label: (re.sub(r"\[\d+\]", "", label), label))
    colours = unit_colours(units)
    colours.update(SPECIAL_COLOURS)
    order = units + [label for label in (OTHER, PORT_BUFFERS, REPAIR, HOLD, CLOCK_TREE) if counts[label]]

    layers = {label: canvas.layer(colours[label]) for label in order}
    for name, label in labels.items():
        canvas.top.shapes(layers[label]).insert(placer.boxes[name])
    if small:
        entries = [(colours[label], label, "box") for label in order]
        draw_legend(canvas, design, entries, f"{design.name} {stage}", [], size)
    else:
        entries = [(colours[label], f"{label} ({counts[label]})", "box") for label in order]
        note = f"{inferred} cells without a unit in their name take the unit of their nearest named cells in the netlist"
        draw_legend(canvas, design, entries, f"{design.name} {stage}: standard cells by unit", [note], size)
    canvas.save(out, width)


def unit_colours(units):
    colours = {}
    families = defaultdict(list)
    for unit in units:
        families[re.sub(r"\[\d+\]", "", unit)].append(unit)
    for index, (family, members) in enumerate(sorted(families.items(), key=lambda item: item[1][0])):
        base = UNIT_COLOURS[index % len(UNIT_COLOURS)]
        for shade, member in enumerate(members):
            colours[member] = lighten(base, 0.45 * shade / max(len(members) - 1, 1))
    return colours


def lighten(colour, amount):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def darken(colour, amount):
    channels = [round(((colour >> shift) & 0xff) * (1 - amount)) for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw_clock(design, placer, roots, domain_of_net, tree_cells, sinks, out, width, stage):
    canvas = Canvas(design)
    size = round(max(design.die.width(), design.die.height()) / 55)
    cells = canvas.layer(0xe4e4e4)
    for name, (master_name, *_rest) in design.components.items():
        if not PHYSICAL.match(master_name) and placer.masters[master_name].kind != "BLOCK":
            canvas.top.shapes(cells).insert(placer.boxes[name])
    draw_frame(canvas, design, placer, size)

    domains = [domain for domain, _ in roots]
    colours = {domain: DOMAIN_COLOURS[index % len(DOMAIN_COLOURS)] for index, domain in enumerate(domains)}
    leaf = {domain: canvas.layer(lighten(colours[domain], 0.3), width=1) for domain in domains}
    trunk = {domain: canvas.layer(colours[domain], width=3) for domain in domains}
    buffers = {domain: canvas.layer(darken(colours[domain], 0.45), width=1) for domain in domains}
    stars = {}
    for net, domain in domain_of_net.items():
        driver, loads = driver_and_loads(design.nets[net], placer)
        if driver is not None:
            stars[net] = (domain, driver, loads)
    repeaters = {driver[0] for _, driver, _ in stars.values()
                 if driver[0] != "PIN" and not placer.master(driver[0]).name.startswith("ICG")}

    nets = Counter()
    for net, (domain, driver, loads) in stars.items():
        start = placer.point(*driver)
        for load in loads:
            end = placer.point(*load)
            if start and end:
                layer = trunk[domain] if load[0] in repeaters else leaf[domain]
                canvas.top.shapes(layer).insert(db.Path([start, end], 0))
        if driver[0] in tree_cells:
            canvas.top.shapes(buffers[domain]).insert(placer.boxes[driver[0]])
        nets[domain] += 1

    entries = [(colours[domain], f"{domain}: {nets[domain]} nets\n" + sink_summary(placer, sinks[domain], "\n"), "line")
               for domain in domains]
    notes = ["one star per clock net from its driver to every load",
             "thick lines end on clock buffers, thin lines on clock gates, flops, macros and partitions"]
    unreached = design.clock_use - set(domain_of_net)
    if unreached:
        names = ", ".join(sorted(unreached)[:4]) + (", ..." if len(unreached) > 4 else "")
        notes.append(f"clock nets ahead of the roots, not drawn: {names}")
    draw_legend(canvas, design, entries, f"{design.name} {stage}: clock tree by domain", notes, size)
    canvas.save(out, width)
    return nets, unreached


def sink_summary(placer, sinks, separator=", "):
    kinds = Counter()
    for instance, _ in sinks:
        if instance == "PIN":
            kinds["ports"] += 1
        elif placer.master(instance).kind == "BLOCK":
            kinds[placer.master(instance).name] += 1
        else:
            kinds["flops"] += 1
    return separator.join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))


def parse_root(text):
    match = re.fullmatch(r"([\w]+)=(.+)/([^/]+)", text)
    if not match:
        raise LayoutError(f"clock root must read DOMAIN=INSTANCE/PIN: {text}")
    return match.group(1), (match.group(2), match.group(3))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--units", help="unit picture (PNG)")
    parser.add_argument("--clock", help="clock-tree picture (PNG)")
    parser.add_argument("--root", action="append", default=[],
                        help="clock root DOMAIN=INSTANCE/PIN, PIN/NAME for a port")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--small", help="unit picture without notes for a README (PNG)")
    parser.add_argument("--small-width", type=int, default=600)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--fanout-limit", type=int, default=24)
    args = parser.parse_args(argv)
    try:
        roots = [parse_root(root) for root in args.root]
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        placer = Placer(design, masters)
        for domain, (instance, pin) in roots:
            if instance != "PIN" and instance not in design.components:
                raise LayoutError(f"clock root instance {instance} of {domain} is not in {args.def_file}")
        domain_of_net, tree_cells, sinks = trace_clocks(design, placer, roots)
        classes = classify(design, placer, tree_cells)
        clock_nets = set(domain_of_net) | design.clock_use
        labels, units, inferred = infer_units(design, placer, classes, clock_nets, args.fanout_limit)
        counts = Counter(labels.values())
        print(f"{design.name}: {len(labels)} standard cells, {inferred} placed by connectivity, "
              + ", ".join(f"{label} {count}" for label, count in sorted(counts.items())))
        if args.units:
            draw_units(design, placer, labels, inferred, args.units, args.width, args.stage)
            print(f"wrote {args.units}")
        if args.small:
            # Buffers go with the unit they serve, which reads better at this size
            draw_units(design, placer, units, inferred, args.small, args.small_width, args.stage, small=True)
            print(f"wrote {args.small}")
        if args.clock:
            if not roots:
                raise LayoutError("a clock picture needs at least one --root")
            nets, unreached = draw_clock(design, placer, roots, domain_of_net, tree_cells, sinks,
                                         args.clock, args.width, args.stage)
            for domain, _ in roots:
                print(f"{domain}: {nets[domain]} nets, {sink_summary(placer, sinks[domain])}")
            if unreached:
                print(f"clock nets reached from no root: {len(unreached)}, e.g. {sorted(unreached)[:3]}")
            print(f"wrote {args.clock}")
    except LayoutError as error:
        print(f"layout_image: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    if "layout" in globals() and "out" in globals():
        # klayout -zz -r scripts/layout_image.py -rd layout=X.def -rd lefs="..." -rd out=X.png
        sys.exit(main(["--def", layout, "--lef", *lefs.split(), "--units", out,
                       "--width", globals().get("width", "1600"), "--stage", Path(layout).stem]))
    sys.exit(main())
