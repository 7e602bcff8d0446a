import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"can't read {path}: {error}")


# CHANGE LIST
# One net a line: "route NAME" for a net that the change creates or
# reconnects, "trim NAME" for a net that loses pins, and "move NAME REASON"
# for a held net that must make way. A trimmed net can also be routed or
# moved. Routed and moved nets keep the wire they have where the router
# leaves it.
KINDS = ("route", "trim", "move")


def read_changes(path):
    changes = {kind: set() for kind in KINDS}
    for number, line in enumerate(read_text(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in changes or len(words) < 2 or (words[0] != "move" and len(words) != 2):
            fail(f"{path}:{number}: expected 'route NET', 'trim NET' or 'move NET REASON'")
        if words[0] == "move" and len(words) < 3:
            fail(f"{path}:{number}: a moved net needs its reason")
        changes[words[0]].add(words[1])
    both = changes["route"] & changes["move"]
    if both:
        fail(f"{path}: nets both routed and moved: {' '.join(sorted(both))}")
    changes["all"] = changes["route"] | changes["trim"] | changes["move"]
    changes["routed"] = changes["route"] | changes["move"]
    return changes


def kind_of(name, changes):
    return "+".join(kind for kind in KINDS if name in changes[kind]) or "none"


# DEF SECTIONS
# The file is kept as its lines. The NETS section is split into one entry a
# net, each a list of lines that ends at the line with the closing semicolon.
class Def:
    def __init__(self, path):
        self.path = path
        lines = read_text(path)
        start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
        if start is None or end is None:
            fail(f"{path} has no NETS section")
        self.head = lines[:start + 1]
        self.tail = lines[end:]
        self.nets = {}
        entry = None
        for line in lines[start + 1:end]:
            if entry is None:
                words = line.split()
                if len(words) < 2 or words[0] != "-":
                    fail(f"{path}: unexpected line in NETS: {line.strip()}")
                entry = [line]
                name = words[1]
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                if name in self.nets:
                    fail(f"{path}: net {name} twice")
                self.nets[name] = entry
                entry = None
        if entry is not None:
            fail(f"{path}: net {name} has no end")
        self.units = 1000
        for line in self.head:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                self.units = int(found.group(1))

    def write(self, path):
        with open(path, "w") as file:
            file.writelines(self.head)
            for entry in self.nets.values():
                file.writelines(entry)
            file.writelines(self.tail)

    def section(self, name):
        lines = self.head + self.tail
        start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
        if start is None:
            return []
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
        return lines[start + 1:end]


def routing_start(entry):
    for index, line in enumerate(entry):
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", line):
            return index
    return len(entry)


def net_pins(entry):
    header = "".join(entry[:routing_start(entry)])
    header = header.split("+", 1)[0]
    return {f"{inst}/{pin}" for inst, pin in PIN.findall(header)}


def rule_of(entry):
    found = re.search(r"\+ NONDEFAULTRULE (\S+)", "".join(entry[:routing_start(entry)]))
    return found.group(1) if found else None


# TECHNOLOGY
# Layer widths and via shapes come from the technology LEF and the DEF's
# own VIAS, and pin shapes from the cell and block LEFs.
class Technology:
    def __init__(self, lefs, design):
        self.units = design.units
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in lefs:
            self.read_lef(path)
        self.read_def_vias(design)
        self.rules = defaultdict(dict)
        rule = None
        for line in design.section("NONDEFAULTRULES"):
            found = re.match(r"\s*- (\S+)", line)
            if found:
                rule = found.group(1)
            found = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
            if found and rule:
                self.rules[rule][found.group(1)] = int(found.group(2))

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def read_lef(self, path):
        lines = read_text(path)
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                index += 1
                while not re.match(rf"\s*END {re.escape(name)}\s*$", lines[index]):
                    found = re.match(r"\s*WIDTH ([\d.]+)\s*;", lines[index])
                    if found and name not in self.width:
                        self.width[name] = self.dbu(found.group(1))
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while not re.match(rf"\s*END {re.escape(name)}\s*$", lines[index]):
                    found = re.match(r"\s*LAYER (\S+)", lines[index])
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", lines[index])
                    if found:
                        shapes.append((layer, *(self.dbu(v) for v in found.groups())))
                    index += 1
                self.vias[name] = shapes
            elif words[:1] == ["MACRO"] and len(words) == 2:
                index = self.read_macro(lines, index)
            index += 1

    def read_macro(self, lines, index):
        name = lines[index].split()[1]
        macro = {"size": (0, 0), "pins": defaultdict(list)}
        pin = None
        layer = None
        index += 1
        while not re.match(rf"\s*END {re.escape(name)}\s*$", lines[index]):
            line = lines[index]
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found:
                macro["size"] = (self.dbu(found.group(1)), self.dbu(found.group(2)))
            found = re.match(r"\s*PIN (\S+)", line)
            if found:
                pin = found.group(1)
            if re.match(r"\s*(OBS|END " + re.escape(pin or "-") + r")\s*$", line):
                pin = None
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT (?:MASK \d+ )?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if found and pin:
                macro["pins"][pin].append((layer, *(self.dbu(v) for v in found.groups())))
            found = re.match(r"\s*POLYGON (?:MASK \d+ )?([-\d.\s]+);", line)
            if found and pin:
                values = [self.dbu(v) for v in found.group(1).split()]
                xs, ys = values[0::2], values[1::2]
                macro["pins"][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
            index += 1
        self.macros[name] = macro
        return index

    def read_def_vias(self, design):
        for line in design.section("VIAS"):
            found = re.match(r"\s*- (\S+)", line)
            if not found:
                continue
            name = found.group(1)
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if rects:
                self.vias[name] = [(layer, *(int(v) for v in values)) for layer, *values in rects]
                continue
            fields = {}
            for key, values in re.findall(r"\+ (\w+) ([^+;]*)", line):
                fields[key] = values.split()
            if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
                fail(f"via {name}: ORIGIN, OFFSET and PATTERN are not read")
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
            bottom, cut, top = fields["LAYERS"]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            self.vias[name] = [
                (bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                (cut, -half_x, -half_y, half_x, half_y),
                (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y),
            ]

    def via_layers(self, name):
        if name not in self.vias:
            fail(f"via {name} is defined in no LEF or DEF read")
        return [shape[0] for shape in self.vias[name] if shape[0] in self.width and self.is_metal(shape[0])]

    def is_metal(self, layer):
        return layer.startswith("M")


# PLACEMENT
# Cell and port shapes in design coordinates.
def transform(orient, x, y, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]


def place_rect(orient, origin, size, rect):
    layer, x1, y1, x2, y2 = rect
    ax, ay = transform(orient, x1, y1, *size)
    bx, by = transform(orient, x2, y2, *size)
    return (layer, origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def components(design, names):
    placed = {}
    text = "".join(design.section("COMPONENTS"))
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if name in names:
            placed[name] = (master, (int(x), int(y)), orient)
    return placed


def ports(design, names):
    shapes = defaultdict(list)
    text = "".join(design.section("PINS"))
    for entry in text.split(";\n"):
        found = re.match(r"\s*- (\S+)", entry)
        if not found or found.group(1) not in names:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            continue
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *values in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x1, y1, x2, y2 = (int(v) for v in values)
            a = transform(place.group(3), x1, y1, 0, 0)
            b = transform(place.group(3), x2, y2, 0, 0)
            shapes[found.group(1)].append((layer, origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
                                           origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1])))
    return shapes


def pin_shapes(design, technology, pins):
    insts = {pin.rsplit("/", 1)[0] for pin in pins}
    placed = components(design, insts)
    port_shapes = ports(design, {pin.split("/", 1)[1] for pin in pins if pin.startswith("PIN/")})
    shapes = {}
    for pin in pins:
        inst, term = pin.rsplit("/", 1)
        if inst == "PIN":
            shapes[pin] = port_shapes.get(term, [])
        else:
            if inst not in placed:
                fail(f"{pin}: instance not placed in {design.path}")
            master, origin, orient = placed[inst]
            macro = technology.macros.get(master)
            if macro is None:
                fail(f"{pin}: master {master} is in no LEF read")
            shapes[pin] = [place_rect(orient, origin, macro["size"], rect) for rect in macro["pins"].get(term, [])]
        if not shapes[pin]:
            fail(f"{pin}: no shapes found")
    return shapes


# WIRING
# Each NEW of a routed net becomes elements (a segment, a via or a patch)
# with their metal shapes and the ends by which they meet other elements.
# The router writes one element a line, but paths with several points are
# read too.
class Element:
    def __init__(self, line, kind, shapes, ends, axis=None):
        self.line = line
        self.kind = kind
        self.shapes = shapes
        self.ends = ends
        self.axis = axis


def wiring(entry, technology):
    start = routing_start(entry)
    rule = technology.rules.get(rule_of(entry), {})
    elements = []
    for index in range(start, len(entry)):
        text = entry[index].replace(";", " ")
        text = re.sub(r"^\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+", "", text)
        if re.match(r"\s*\+ (SHAPE|USE|SOURCE|WEIGHT|PROPERTY)", entry[index]) or not text.strip():
            fail(f"unread wiring line: {entry[index].strip()}")
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = words.pop(0)
        width = rule.get(layer, technology.width.get(layer))
        point = None
        position = 0
        while position < len(words):
            word = words[position]
            if word == "TAPER":
                width = technology.width.get(layer)
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    elements.append(segment(index, layer, width, point, (x, y, extension)))
                point = (x, y, extension)
                position = close + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (int(v) for v in words[position + 2:position + 6])
                shape = (layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                elements.append(Element(index, "patch", [shape], []))
                position += 7
            elif word == "VIRTUAL":
                fail(f"virtual wiring is not read: {entry[index].strip()}")
            else:
                metals = technology.via_layers(word)
                shapes = [(name, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                          for name, x1, y1, x2, y2 in technology.vias[word] if name in metals]
                ends = [(name, point[:2], [shape for shape in shapes if shape[0] == name])
                        for name in dict.fromkeys(metals)]
                elements.append(Element(index, "via", shapes, ends))
                layer = next((name for name in metals if name != layer), layer)
                width = rule.get(layer, technology.width.get(layer))
                position += 1
    return elements


def segment(index, layer, width, start, end):
    half = width // 2
    ends = []
    for x, y, extension in (start, end):
        reach = max(half, extension)
        ends.append((layer, (x, y), [(layer, x - reach, y - reach, x + reach, y + reach)]))
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    axis = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if y1 == y2:
        low, high = sorted([(x1, extension1), (x2, extension2)])
        shape = (layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
    elif x1 == x2:
        low, high = sorted([(y1, extension1), (y2, extension2)])
        shape = (layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    else:
        fail(f"diagonal wire on {layer}")
    return Element(index, "segment", [shape], ends, axis)


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def touches(shapes, others):
    return any(touch(a, b) for a in shapes for b in others)


# DEAD ENDS
# Wires meet at points: a segment's end on another segment's centre line
# or at a via of its layer, a via's metal likewise. A pin is met by metal
# that overlaps it. A segment or via is dead when one of its ends meets
# nothing live, and a patch when it touches no live segment or via.
# Elements that are dead before any pin is taken away are left as they
# are, so only the change's own branches go.
def meets(end, other):
    layer, (x, y), _ = end
    if other.kind == "segment":
        axis_layer, x1, y1, x2, y2 = other.axis
        return axis_layer == layer and x1 <= x <= x2 and y1 <= y <= y2
    if other.kind == "via":
        return any(other_layer == layer and point == (x, y) for other_layer, point, _ in other.ends)
    return False


def dead_elements(elements, pin_shapes, forced, kept):
    alive = [i not in forced for i in range(len(elements))]
    near = [[j for j in range(len(elements)) if j != i and elements[j].kind != "patch"
             and touches(elements[i].shapes, elements[j].shapes)] for i in range(len(elements))]
    changed = True
    while changed:
        changed = False
        for i, element in enumerate(elements):
            if not alive[i] or i in kept:
                continue
            if element.kind == "patch":
                dead = not any(alive[j] for j in near[i])
            else:
                dead = not all(touches(end[2], pin_shapes) or
                               any(alive[j] and meets(end, elements[j]) for j in near[i])
                               for end in element.ends)
            if dead:
                alive[i] = False
                changed = True
    return {i for i in range(len(elements)) if not alive[i]}


# TRIM
# The removed pins' shapes go first, with every element of the net that
# touches them (on the pin's layer, that metal would short the new net).
# Then dead ends are taken out until none is left, and the pins left must
# still be joined by the wire.
def trim(name, entry, removed, kept, technology):
    elements = wiring(entry, technology)
    removed_shapes = [shape for shapes in removed.values() for shape in shapes]
    kept_shapes = [shape for shapes in kept.values() for shape in shapes]
    before = dead_elements(elements, kept_shapes + removed_shapes, set(), set())
    if before:
        print(f"trim {name}: {len(before)} dead ends before the trim, left as they are")
    forced = {i for i, element in enumerate(elements) if touches(element.shapes, removed_shapes)}
    dead = dead_elements(elements, kept_shapes, forced, before - forced)

    # pins left joined
    alive = [i for i in range(len(elements)) if i not in dead]
    parent = {i: i for i in alive}
    parent.update({pin: pin for pin in kept})

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for i in alive:
        for j in alive:
            if i < j and touches(elements[i].shapes, elements[j].shapes):
                parent[root(i)] = root(j)
        for pin, shapes in kept.items():
            if touches(elements[i].shapes, shapes):
                parent[root(pin)] = root(i)
    if len(kept) > 1 and len({root(pin) for pin in kept}) > 1:
        fail(f"trim {name}: the wire left doesn't join {' '.join(sorted(kept))}; route it instead")

    dead_lines = {elements[i].line for i in dead}
    live_lines = {elements[i].line for i in alive}
    if dead_lines & live_lines:
        fail(f"trim {name}: a wiring line holds both dead and live elements")
    start = routing_start(entry)
    lines = [line for index, line in enumerate(entry) if index < start or index in live_lines]
    routing = lines[start:]
    if routing:
        routing[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", routing[0])
        if not routing[-1].rstrip().endswith(";"):
            routing[-1] = routing[-1].rstrip("\n").rstrip() + " ;\n"
    header = lines[:start]
    if not routing and not header[-1].rstrip().endswith(";"):
        header[-1] = header[-1].rstrip("\n").rstrip() + " ;\n"
    return header + routing, len(dead_lines)


def lost_pins(name, start, patched, routed):
    if name not in start.nets:
        fail(f"trim {name}: not in {start.path}")
    if name not in patched.nets:
        fail(f"trim {name}: not in {patched.path}")
    before = net_pins(start.nets[name])
    after = net_pins(patched.nets[name])
    if after - before and name not in routed:
        fail(f"trim {name}: gains {' '.join(sorted(after - before))}; route it too")
    routing_before = start.nets[name][routing_start(start.nets[name]):]
    routing_after = patched.nets[name][routing_start(patched.nets[name]):]
    if routing_before != routing_after:
        fail(f"trim {name}: its wiring differs from the start's before the trim")
    return before - after, after


# COMMANDS
def check_change_list(start, patched, changes):
    listed = changes["all"]
    unlisted = []
    for name, entry in patched.nets.items():
        if name in listed:
            continue
        if name not in start.nets:
            unlisted.append(f"{name} (new)")
        elif net_pins(entry) != net_pins(start.nets[name]):
            unlisted.append(f"{name} (pins changed)")
    for name in start.nets:
        if name not in patched.nets and name not in listed:
            unlisted.append(f"{name} (removed)")
    if unlisted:
        fail(f"{len(unlisted)} changed nets are in no list: {' '.join(unlisted[:20])}")
    missing = sorted(name for name in changes["routed"] if name not in patched.nets)
    if missing:
        fail(f"nets to route are not in {patched.path}: {' '.join(missing)}")


def command_trim(arguments):
    start = Def(arguments.start)
    patched = Def(arguments.patched)
    changes = read_changes(arguments.changes)
    check_change_list(start, patched, changes)
    technology = Technology(arguments.lef, patched)
    for name in sorted(changes["trim"]):
        removed, after = lost_pins(name, start, patched, changes["route"])
        if not removed:
            fail(f"trim {name}: loses no pin")
        kept = after & net_pins(start.nets[name])
        shapes = pin_shapes(start, technology, removed | kept)
        entry, dead = trim(name, patched.nets[name], {pin: shapes[pin] for pin in removed},
                           {pin: shapes[pin] for pin in kept}, technology)
        patched.nets[name] = entry
        print(f"trim {name}: {' '.join(sorted(removed))} removed, {dead} wiring lines taken out")
    patched.write(arguments.out)


def command_splice(arguments):
    base = Def(arguments.base)
    routed = Def(arguments.routed)
    changes = read_changes(arguments.changes)
    for name in sorted(changes["routed"]):
        if name not in routed.nets:
            fail(f"route {name}: not among the routed DEF's nets")
        if net_pins(routed.nets[name]) != net_pins(base.nets[name]):
            fail(f"route {name}: pins differ between {base.path} and {routed.path}")
        base.nets[name] = routed.nets[name]
    base.write(arguments.out)
    print(f"splice: {len(changes['routed'])} routed nets into {arguments.out}")


def routing_lines(entry):
    if entry is None:
        return []
    return [re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line).rstrip().rstrip(";").rstrip()
            for line in entry[routing_start(entry):]]


def layer_use(entry, lines, technology):
    header = entry[:routing_start(entry)]
    body = [("      + ROUTED " if index == 0 else "      NEW ") + line + "\n" for index, line in enumerate(lines)]
    lengths = defaultdict(int)
    vias = 0
    for element in wiring(header + body, technology):
        if element.kind == "via":
            vias += 1
        elif element.kind == "segment":
            layer, x1, y1, x2, y2 = element.shapes[0]
            lengths[layer] += max(x2 - x1, y2 - y1)
    return lengths, vias


def command_check(arguments):
    start = Def(arguments.start)
    final = Def(arguments.final)
    changes = read_changes(arguments.changes)
    technology = Technology(arguments.lef, final)
    units = start.units
    lines = []
    failures = []
    if start.head[:-1] != final.head[:-1] or start.tail != final.tail:
        failures.append("DEF outside NETS differs from the start's")
    changed = sorted(name for name in set(start.nets) | set(final.nets)
                     if start.nets.get(name) != final.nets.get(name))
    unexpected = [name for name in changed if name not in changes["all"]]
    for name in unexpected:
        failures.append(f"net {name} changed but is in no list")
    lines.append(f"nets: {len(start.nets)} at the start, {len(final.nets)} now, {len(changed)} changed "
                 f"({len(unexpected)} not listed)")
    lines.append(f"listed: {len(changes['route'])} to route, {len(changes['trim'])} to trim, "
                 f"{len(changes['move'])} to move")
    lines.append("")
    lines.append(f"{'net':32} {'kind':10} {'pins':>7} {'kept':>5} {'gone':>5} {'new':>4}  new wire (um) and vias")
    for name in changed:
        kind = kind_of(name, changes)
        before = start.nets.get(name)
        after = final.nets.get(name)
        if after is None:
            failures.append(f"net {name} was removed")
            continue
        old = routing_lines(before)
        now = routing_lines(after)
        kept = [line for line in now if line in old]
        added = [line for line in now if line not in old]
        gone = len(old) - len(kept)
        lengths, vias = layer_use(after, added, technology)
        use = " ".join(f"{layer} {length / units:.2f}" for layer, length in sorted(lengths.items()))
        use = f"{use} {vias} vias".strip() if added else "-"
        if name in changes["trim"] and name not in changes["routed"] and added:
            failures.append(f"net {name} is only trimmed but has new wiring: {added[0]}")
        if name in changes["routed"] and not now and len(net_pins(after)) > 1:
            failures.append(f"net {name} has no wire")
        pins = f"{len(net_pins(before)) if before else 0}>{len(net_pins(after))}"
        lines.append(f"{name:32} {kind:10} {pins:>7} {len(kept):>5} {gone:>5} {len(added):>4}  {use}")
    totals = defaultdict(int)
    for name in changed:
        if name in final.nets:
            lengths, _ = layer_use(final.nets[name], [line for line in routing_lines(final.nets[name])
                                                      if line not in routing_lines(start.nets.get(name))], technology)
            for layer, length in lengths.items():
                totals[layer] += length
    lines.append("")
    lines.append("new wire by layer (um): " + " ".join(f"{layer} {length / units:.2f}"
                                                      for layer, length in sorted(totals.items())))
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    report = "".join(line + "\n" for line in lines)
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write(report)
    print(report, end="")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="DEF work of the held ECO route")
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim", help="take the dead branches off nets that lost pins")
    trim_parser.add_argument("--start", required=True)
    trim_parser.add_argument("--patched", required=True)
    trim_parser.add_argument("--changes", required=True)
    trim_parser.add_argument("--lef", action="append", required=True)
    trim_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice", help="put the routed nets' wiring into the trimmed DEF")
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changes", required=True)
    splice_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="list the nets whose DEF text changed")
    check_parser.add_argument("--start", required=True)
    check_parser.add_argument("--final", required=True)
    check_parser.add_argument("--changes", required=True)
    check_parser.add_argument("--lef", action="append", required=True)
    check_parser.add_argument("--report")
    arguments = parser.parse_args()
    {"trim": command_trim, "splice": command_splice, "check": command_check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
