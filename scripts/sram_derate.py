#!/usr/bin/env python3
import argparse
import glob
import gzip
import math
import os
import re
import sys

SRAM = "fakeram_256x128"
FLAVOURS = (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL"))
CORNERS = ("TT", "SS", "FF")

# COMPARABLE CELLS
SEQUENTIALS = ("DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2", "SDFHx3", "ICGx1")
REPEATERS = ("BUFx2", "BUFx4", "BUFx8", "INVx1", "INVx2", "INVx4")

# SRAM PIN CONDITIONS
# Read on the routed shard at FF and SS, in ps and fF. The data inputs' slews
# run past the kit's last index (320 ps), which then stands for them.
CLOCK_SLEWS = (22.0, 44.0)
OUTPUT_LOADS = (0.72, 2.9, 14.4)
DATA_SLEWS = (14.0, 80.0, 160.0, 320.0)

# MARGINS
# The SRAM's own derates replace the global ones, so the 5% of on-chip
# variation is multiplied in.
OCV = 0.05
TYPICAL_VIEW = 0.10

DELAY_KINDS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def fail(message):
    sys.exit("sram_derate: " + message)


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "}":
                stack.pop()
            elif token == ";":
                continue
            elif tokens[index] == ":":
                # A simple attribute is one word, and some of the kit's lack the semicolon.
                stack[-1].attributes[token] = tokens[index + 1].strip('"')
                index += 2
            elif tokens[index] == "(":
                end = tokens.index(")", index)
                args = [word.strip('"') for word in tokens[index + 1:end] if word != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].attributes[token] = args
            else:
                raise ValueError(token)
    except (IndexError, ValueError):
        fail(f"cannot parse {path} near token {index}")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path} holds no single library")
    return libraries[0]


def numbers(texts):
    return [float(word) for text in texts for word in text.replace(",", " ").split()]


class Table:
    """A delay or check table in ps, looked up by variable name."""

    def __init__(self, group, library):
        template = next((item for item in library.children("lu_table_template")
                         if group.args and item.args[0] == group.args[0]), None)
        if template is None:
            fail(f"no template {group.args} in {library.args[0]}")
        time_scale = {"1ps": 1.0, "1ns": 1000.0}[library.attributes.get("time_unit", "1ns")]
        load_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
        load_scale = float(load_unit[0]) * {"ff": 1.0, "pf": 1000.0}[load_unit[1].lower()]
        self.axes = []
        for n in (1, 2):
            variable = template.attributes.get(f"variable_{n}")
            if variable is None:
                break
            key = f"index_{n}"
            values = numbers(group.attributes.get(key, template.attributes.get(key)))
            scale = load_scale if "capacitance" in variable else time_scale
            self.axes.append((variable, [value * scale for value in values]))
        self.values = [[value * time_scale for value in numbers([row])] for row in group.attributes["values"]]

    def entries(self):
        return [value for row in self.values for value in row]

    def at(self, point):
        spans = []
        for variable, axis in self.axes:
            x = min(max(point[variable], axis[0]), axis[-1])
            low = max(i for i in range(len(axis) - 1) if axis[i] <= x) if len(axis) > 1 else 0
            high = min(low + 1, len(axis) - 1)
            weight = (x - axis[low]) / (axis[high] - axis[low]) if high > low else 0.0
            spans.append((low, high, weight))
        if len(spans) == 1:
            spans.append((0, 0, 0.0))
        (i0, i1, u), (j0, j1, v) = spans
        rows = self.values
        return ((1 - u) * (1 - v) * rows[i0][j0] + u * (1 - v) * rows[i1][j0]
                + (1 - u) * v * rows[i0][j1] + u * v * rows[i1][j1])


# Delay and check tables of one cell, each arc numbered among its like, since
# some pins carry one arc per 'when' condition.
def cell_arcs(library, cell_name):
    cells = [cell for cell in library.children("cell") if cell.args[0] == cell_name]
    if not cells:
        fail(f"no cell {cell_name} in {library.args[0]}")
    arcs = {}
    for pin in cells[0].children("pin") + cells[0].children("bus"):
        seen = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                label = (pin.args[0], related, kind, table.kind)
                seen[label] = seen.get(label, 0) + 1
                arcs[label + (seen[label],)] = Table(table, library)
    return arcs


def find_library(lib_dir, group, flavour, corner):
    paths = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
    if len(paths) != 1:
        fail(f"expected one {group} {flavour} {corner} library in {lib_dir}, found {len(paths)}")
    return paths[0]


def read_sram(lib_dir):
    path = os.path.join(lib_dir, f"{SRAM}.lib")
    library = parse_liberty(path)
    figures = {}
    for (pin, related, kind, table_name, _), table in cell_arcs(library, SRAM).items():
        label = "clock to output" if kind in DELAY_KINDS else CHECK_KINDS.get(kind, kind)
        figures.setdefault(label, set()).update(round(value, 1) for value in table.entries())
    return library.attributes.get("default_operating_conditions", "?"), figures


# RATIOS
DELAY_POINTS = [{"input_net_transition": slew, "total_output_net_capacitance": load}
                for slew in CLOCK_SLEWS for load in OUTPUT_LOADS]
CHECK_POINTS = [{"constrained_pin_transition": data, "related_pin_transition": clock}
                for data in DATA_SLEWS for clock in CLOCK_SLEWS]
POINT_LABELS = {"input_net_transition": "slew", "total_output_net_capacitance": "load",
                "constrained_pin_transition": "data slew", "related_pin_transition": "clock slew"}


class Arc:
    def __init__(self, cell, name, kind, tables, points, floor):
        self.cell = cell
        self.name = name
        self.kind = kind
        self.tables = tables
        self.shown = {corner: tables[corner].at(points[-1]) for corner in CORNERS}
        self.here = {}
        self.points = {}
        self.whole = {}
        for corner in ("SS", "FF"):
            kept = [point for point in points if tables["TT"].at(point) >= floor]
            self.points[corner] = kept
            self.here[corner] = [tables[corner].at(point) / tables["TT"].at(point) for point in kept]
            pairs = zip(tables["TT"].entries(), tables[corner].entries())
            self.whole[corner] = [other / base for base, other in pairs if base >= floor and other > 0]


def collect(lib_dir, check_floor):
    arcs = []
    for flavour, suffix in FLAVOURS:
        libraries = {}
        for group in ("SEQ", "INVBUF"):
            for corner in CORNERS:
                libraries[group, corner] = parse_liberty(find_library(lib_dir, group, flavour, corner))
        for base in SEQUENTIALS + REPEATERS:
            group = "SEQ" if base in SEQUENTIALS else "INVBUF"
            cell = f"{base}_ASAP7_75t_{suffix}"
            per_corner = {corner: cell_arcs(libraries[group, corner], cell) for corner in CORNERS}
            for key in per_corner["TT"]:
                pin, related, kind, table_name, number = key
                tables = {corner: per_corner[corner].get(key) for corner in CORNERS}
                if None in tables.values():
                    fail(f"{cell} {pin} {kind} {table_name} is missing at a corner")
                suffix_number = f" #{number}" if number > 1 else ""
                if kind in DELAY_KINDS:
                    # A delay below 5 ps is an extrapolation at the table's edge.
                    name = f"{related}->{pin} {table_name[5:]}{suffix_number}"
                    arcs.append(Arc(cell, name, "delay", tables, DELAY_POINTS, 5.0))
                elif kind in CHECK_KINDS:
                    check = CHECK_KINDS[kind]
                    name = f"{pin} {check} {table_name.split('_')[0]}{suffix_number}"
                    arc = Arc(cell, name, check, tables, CHECK_POINTS, check_floor)
                    if arc.here["SS"]:
                        arcs.append(arc)
    return arcs


def extreme(arcs, kind, corners, pick):
    best = None
    for arc in arcs:
        if arc.kind != kind:
            continue
        for corner in corners:
            for ratio, point in zip(arc.here[corner], arc.points[corner]):
                if best is None or pick(ratio, best[0]) == ratio:
                    best = (ratio, arc, corner, point)
    if best is None:
        fail(f"no {kind} arc to derive from")
    return best


def round_up(value):
    return math.ceil(value * 100 - 1e-6) / 100


def round_down(value):
    return math.floor(value * 100 + 1e-6) / 100


# The timer scales a macro's clock-to-output by -cell_delay, its setup value
# by -late -cell_check and its hold value by -early -cell_check. A larger
# check value is the pessimistic one, so both check derates lie above 1.
def derive(arcs):
    slow = extreme(arcs, "delay", ["SS"], max)
    fast = extreme(arcs, "delay", ["FF"], min)
    setup = extreme(arcs, "setup", ["SS"], max)
    hold = extreme(arcs, "hold", ["SS", "FF"], max)
    rows = [
        ("late cell_delay", round_up(max(slow[0] * (1 + OCV), 1 + TYPICAL_VIEW)), slow),
        ("early cell_delay", round_down(min(fast[0] * (1 - OCV), 1 - TYPICAL_VIEW)), fast),
        ("late cell_check", round_up(max(setup[0] * (1 + OCV), 1.0)), setup),
        ("early cell_check", round_up(max(hold[0] * (1 + OCV), 1.0)), hold),
    ]
    return {key: value for key, value, _ in rows}, rows


# SDC
def sdc_derates(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for line in lines:
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate" or SRAM not in line:
            continue
        edges = [word[1:] for word in words if word in ("-early", "-late")]
        kinds = [word[1:] for word in words if word in ("-cell_delay", "-cell_check")]
        values = [word for word in words if re.fullmatch(r"\d+(\.\d+)?", word)]
        partial = [word for word in words if word in ("-rise", "-fall", "-clock", "-data")]
        if len(edges) != 1 or len(kinds) != 1 or len(values) != 1 or partial:
            fail(f"{path}: cannot judge '{line.strip()}'")
        found.setdefault(f"{edges[0]} {kinds[0]}", []).append(float(values[0]))
    return found


def check_sdc(path, derates):
    found = sdc_derates(path)
    problems = []
    for key, wanted in derates.items():
        values = found.get(key)
        if not values:
            problems.append(f"{key} is not set on {SRAM} (derived {wanted:.2f})")
            continue
        for value in values:
            lower = key == "early cell_delay"
            if (value > wanted + 1e-9) if lower else (value < wanted - 1e-9):
                problems.append(f"{key} {value:.2f} is less pessimistic than the derived {wanted:.2f}")
    return problems


# REPORT
def span(values):
    return f"{min(values):4.2f}-{max(values):4.2f}" if values else "    -    "


def print_arcs(arcs, kind, title):
    print(title)
    print(f"  {'cell':24s} {'arc':22s} {'TT':>6s} {'SS':>6s} {'FF':>6s}  {'SS/TT here':>10s} {'FF/TT here':>10s}  {'SS/TT all':>10s} {'FF/TT all':>10s}")
    for arc in arcs:
        if arc.kind not in kind:
            continue
        values = " ".join(f"{arc.shown[corner]:6.1f}" for corner in CORNERS)
        print(f"  {arc.cell:24s} {arc.name:22s} {values}  {span(arc.here['SS']):>10s} {span(arc.here['FF']):>10s}"
              f"  {span(arc.whole['SS']):>10s} {span(arc.whole['FF']):>10s}")


def print_summary(arcs):
    print("SPREAD AT THE SRAM'S CONDITIONS (AND OVER THE WHOLE TABLES)")
    groups = (("flop clock to output", "delay", ("DFF", "SDF")), ("clock gate CLK to GCLK", "delay", ("ICG",)),
              ("buffers and inverters", "delay", ("BUF", "INV")), ("flop and gate setup", "setup", ("",)),
              ("flop and gate hold", "hold", ("",)))
    for label, kind, prefixes in groups:
        chosen = [arc for arc in arcs if arc.kind == kind and arc.cell.startswith(prefixes)]
        here = {corner: [r for arc in chosen for r in arc.here[corner]] for corner in ("SS", "FF")}
        whole = {corner: [r for arc in chosen for r in arc.whole[corner]] for corner in ("SS", "FF")}
        print(f"  {label:24s} SS/TT {span(here['SS'])} ({span(whole['SS'])})"
              f"   FF/TT {span(here['FF'])} ({span(whole['FF'])})")


def main():
    parser = argparse.ArgumentParser(description="Derates of the typical-only SRAM view from the kit's own corner scaling.")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--check", action="append", default=[], metavar="SDC",
                        help="exit 1 if an SDC's SRAM derates are less pessimistic than derived")
    parser.add_argument("--arcs", action="store_true", help="list every arc")
    options = parser.parse_args()

    conditions, figures = read_sram(options.lib_dir)
    # Check arcs count where their typical value is at least half the SRAM's
    # own, since a few picoseconds give no meaningful ratio.
    check_floor = 0.5 * min(min(figures.get("setup", {0})), min(figures.get("hold", {0})))
    if check_floor <= 0:
        fail(f"{SRAM} has no positive setup and hold values to scale")
    arcs = collect(options.lib_dir, check_floor)
    derates, rows = derive(arcs)

    print(f"{SRAM}: {conditions} only; " + ", ".join(
        f"{label} {'/'.join(f'{value:g}' for value in sorted(values))} ps" for label, values in sorted(figures.items())))
    print(f"SRAM conditions: clock slew {'/'.join(f'{x:g}' for x in CLOCK_SLEWS)} ps, "
          f"output load {'/'.join(f'{x:g}' for x in OUTPUT_LOADS)} fF, data slew {'/'.join(f'{x:g}' for x in DATA_SLEWS)} ps; "
          f"checks of at least {check_floor:g} ps at TT")
    if options.arcs:
        print_arcs(arcs, ("delay",), "DELAY ARCS (values at clock slew 44 ps, 14.4 fF)")
        print_arcs(arcs, ("setup", "hold"), "CHECK ARCS (values at data slew 320 ps, clock slew 44 ps)")
    print_summary(arcs)
    print("DERATES")
    for key, value, (ratio, arc, corner, point) in rows:
        where = ", ".join(f"{POINT_LABELS[name]} {x:g}" for name, x in point.items())
        values = "/".join(f"{arc.tables[c].at(point):.1f}" for c in CORNERS)
        print(f"  {key:17s} {value:.2f}   {corner}/TT {ratio:.3f} x {1 + OCV if value > 1 else 1 - OCV:.2f}"
              f"  {arc.cell} {arc.name} at {where}: TT/SS/FF {values} ps")

    failed = False
    for path in options.check:
        problems = check_sdc(path, derates)
        for problem in problems:
            print(f"{path}: {problem}")
        print(f"{path}: {'FAIL' if problems else 'pass'}")
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
