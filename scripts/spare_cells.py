#!/usr/bin/env python3

import argparse
import collections
import gzip
import math
import os
import re
import sys

# The utilization target's own definitions, with no cache left in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import PHYSICAL_ONLY, core_box  # noqa: E402

SPARE = re.compile(r"^(spare_c\d+)_(\w+)$")
TIE = "tie"
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SWAPPED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def open_text(path):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def short_type(master):
    return KIT_SUFFIX.sub("", master)


# DEF
# Every component, and the net on every pin of a spare cell. A net's pins
# come before its first '+' or its ';', and its routing after them.
def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    sections = set()
    section = None
    entry = ""
    with open_text(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif stripped.startswith("ROW "):
                    parts = stripped.split()
                    design["rows"].append((int(parts[3]), int(parts[4]), int(parts[7]), int(parts[9]),
                                           int(parts[11])))
                elif re.match(r"^(COMPONENTS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                    sections.add(section)
                    entry = ""
            elif stripped.startswith("END " + section):
                if entry:
                    fail(f"{path}: {section} ends inside an entry")
                section = None
            elif section == "COMPONENTS":
                entry += " " + stripped
                if stripped.endswith(";"):
                    add_component(design, entry.strip(), path)
                    entry = ""
            elif stripped.startswith("- ") or entry:
                entry += " " + stripped
                words = entry.split()
                end = next((index for index, word in enumerate(words[2:], 2) if word[0] in "+;"), None)
                if end is not None:
                    add_net(design, words[1], words[2:end], path)
                    entry = ""
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no units or die area")
    if sections != {"COMPONENTS", "NETS"}:
        fail(f"{path} has no {' or '.join(sorted({'COMPONENTS', 'NETS'} - sections))} section")
    if section is not None:
        fail(f"{path} ends inside its {section}")
    return design


def add_component(design, entry, path):
    fields = entry.split()
    placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(fields) < 3 or fields[0] != "-":
        fail(f"{path}: component entry not understood: {entry[:80]}")
    design["components"][fields[1]] = {
        "master": fields[2],
        "x": int(placed.group(2)) if placed else None,
        "y": int(placed.group(3)) if placed else None,
        "orient": placed.group(4) if placed else None,
    }


def add_net(design, name, words, path):
    if len(words) % 4 or any(words[index] != "(" or words[index + 3] != ")" for index in range(0, len(words), 4)):
        fail(f"{path}: pins of net {name} not understood")
    for index in range(0, len(words), 4):
        instance, pin = words[index + 1], words[index + 2]
        if instance.startswith("spare_c"):
            design["pins"][(instance, pin)] = name


# LEF
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "inputs": [], "outputs": [], "signals": []}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    use = "SIGNAL"
                    direction = None
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        if direction == "INPUT":
                            cells[macro]["inputs"].append(pin)
                            if use == "SIGNAL":
                                cells[macro]["signals"].append(pin)
                        elif direction == "OUTPUT":
                            cells[macro]["outputs"].append(pin)
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not cells:
        fail("no LEF macros read")
    return cells


# LIBERTY
# The kit's cells give their leakage by input state, with one group
# without a condition for each supply pin, which is the average. A cell
# with cell_leakage_power takes that instead.
def read_leakage(paths, wanted):
    leakage = {}
    for path in paths:
        unit = None
        cell = None
        group = None
        with open_text(path) as file:
            for line in file:
                text = line.strip()
                if unit is None:
                    match = re.match(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
                    if match:
                        unit = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}.get(match.group(1))
                        if unit is None:
                            fail(f"{path}: leakage unit {match.group(1)} not understood")
                        continue
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    group = None
                    continue
                if cell is None:
                    continue
                if unit is None:
                    fail(f"{path}: a cell comes before the leakage unit")
                match = re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", text)
                if match:
                    leakage[cell] = ("cell", float(match.group(1)) * unit)
                elif re.match(r"leakage_power\s*\(\s*\)\s*\{", text):
                    group = {"value": None, "when": False}
                elif group is not None:
                    match = re.match(r"value\s*:\s*([-\d.eE+]+)", text)
                    if match:
                        group["value"] = float(match.group(1)) * unit
                    elif text.startswith("when"):
                        group["when"] = True
                    elif text.startswith("}"):
                        if group["value"] is None:
                            fail(f"{path}: a leakage group of {cell} has no value")
                        if not group["when"] and leakage.get(cell, ("",))[0] != "cell":
                            _, value = leakage.get(cell, ("average", 0.0))
                            leakage[cell] = ("average", value + group["value"])
                        group = None
    missing = sorted(set(wanted) - set(leakage))
    if missing:
        fail(f"no leakage at TT for {', '.join(missing)}")
    return {cell: value for cell, (_, value) in leakage.items()}


# SPARES
def centre(design, component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in SWAPPED:
        width, height = height, width
    units = design["units"]
    return (component["x"] / units + width / 2, component["y"] / units + height / 2)


def find_spares(design, cells):
    clusters = collections.defaultdict(lambda: {"tie": None, "spares": []})
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        if component["master"] not in cells:
            fail(f"no LEF for {component['master']} of {name}")
        if component["x"] is None:
            fail(f"spare {name} is not placed")
        cluster = clusters[match.group(1)]
        if match.group(2) == TIE:
            cluster["tie"] = name
        else:
            cluster["spares"].append(name)
    if not clusters:
        fail("no spare cell found")
    for cluster_name, cluster in sorted(clusters.items()):
        if cluster["tie"] is None:
            fail(f"cluster {cluster_name} has no tie cell")
        tie_outputs = cells[design["components"][cluster["tie"]]["master"]]["outputs"]
        nets = [design["pins"].get((cluster["tie"], pin)) for pin in tie_outputs]
        cluster["low"] = next((net for net in nets if net), None)
        if cluster["low"] is None:
            fail(f"tie cell {cluster['tie']} drives no net")
        if not cluster["spares"]:
            fail(f"cluster {cluster_name} has a tie cell and no spares")
    return clusters


# A spare is used once an input leaves its cluster's tie net for another net
# or its output drives a net. It is free only while every signal input is
# still on the tie net and its output drives nothing, which is what a patch
# may take. An input on no net at all is listed, since an unused flop's
# clock stays open.
def classify(design, cells, clusters):
    spares = []
    for cluster_name, cluster in sorted(clusters.items()):
        tie = design["components"][cluster["tie"]]
        spares.append({"name": cluster["tie"], "cluster": cluster_name, "master": tie["master"], "role": "tie",
                       "used": None, "free": None, "open": [], "component": tie})
        for name in sorted(cluster["spares"]):
            component = design["components"][name]
            cell = cells[component["master"]]
            if not cell["inputs"] or not cell["outputs"]:
                fail(f"{component['master']} has no input or no output pin in the LEF")
            inputs = {pin: design["pins"].get((name, pin)) for pin in cell["inputs"]}
            outputs = [design["pins"].get((name, pin)) for pin in cell["outputs"]]
            used = any(net is not None and net != cluster["low"] for net in inputs.values()) \
                or any(net is not None for net in outputs)
            free = all(inputs[pin] == cluster["low"] for pin in cell["signals"]) \
                and not any(net is not None for net in outputs)
            spares.append({"name": name, "cluster": cluster_name, "master": component["master"], "role": "spare",
                           "used": used, "free": free,
                           "open": sorted(pin for pin, net in inputs.items() if net is None),
                           "component": component})
    return spares


# DISTANCES
# Centre to centre and straight, as the spare-cell stage measures its reach.
# Spares are bucketed on a grid, and the search grows ring by ring around
# the cell's bucket until no farther ring can hold a nearer spare.
class Grid:
    def __init__(self, points, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y))
        self.columns = [i for i, j in self.buckets]
        self.rows = [j for i, j in self.buckets]

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        last = max(column - min(self.columns), max(self.columns) - column, row - min(self.rows),
                   max(self.rows) - row)
        best = math.inf
        for ring in range(last + 1):
            for i in range(column - ring, column + ring + 1):
                step = 1 if abs(i - column) == ring else 2 * ring
                for j in range(row - ring, row + ring + 1, max(step, 1)):
                    for px, py in self.buckets.get((i, j), ()):
                        best = min(best, math.hypot(px - x, py - y))
            if best <= ring * self.size:
                break
        return best


def worst_distance(logic, points):
    if not points:
        return None, None
    grid = Grid(points, 10.0)
    worst = -1.0
    worst_cell = None
    for name, x, y in logic:
        distance = grid.nearest(x, y)
        if distance > worst:
            worst = distance
            worst_cell = name
    return worst, worst_cell


# REPORT
def utilization(design, cells):
    occupied = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in cells or cells[master]["size"] is None:
            fail(f"no LEF size for {master} of {name}")
        width, height = cells[master]["size"]
        occupied += width * height
    box = [value / design["units"] for value in core_box(design)]
    return occupied, (box[2] - box[0]) * (box[3] - box[1])


def write_list(path, design, spares):
    with open(path, "w") as file:
        file.write("instance,cluster,cell,x_um,y_um,orientation,used,free,open_inputs\n")
        for spare in spares:
            component = spare["component"]
            used = "tie" if spare["role"] == "tie" else ("yes" if spare["used"] else "no")
            free = "-" if spare["role"] == "tie" else ("yes" if spare["free"] else "no")
            file.write(f"{spare['name']},{spare['cluster']},{spare['master']},"
                       f"{component['x'] / design['units']:.3f},{component['y'] / design['units']:.3f},"
                       f"{component['orient']},{used},{free},{' '.join(spare['open'])}\n")


def summary(level, def_path, design, cells, leakage, spares, clusters):
    logic = []
    for name, component in design["components"].items():
        master = component["master"]
        if name.startswith("spare_c") or NOT_LOGIC.match(master) or master not in cells \
                or cells[master]["class"] != "CORE" or component["x"] is None:
            continue
        logic.append((name, *centre(design, component, cells)))
    if not logic:
        fail("no logic cell to measure from")

    by_type = collections.OrderedDict()
    for spare in spares:
        row = by_type.setdefault(spare["master"], {"role": spare["role"], "count": 0, "used": 0, "free": 0,
                                                   "all": [], "free_points": []})
        row["count"] += 1
        point = centre(design, spare["component"], cells)
        row["all"].append(point)
        if spare["role"] == "spare":
            row["used"] += spare["used"]
            if spare["free"]:
                row["free"] += 1
                row["free_points"].append(point)

    lines = [f"spare cells of {level} in {def_path}",
             f"{len(clusters)} clusters, {sum(row['count'] for row in by_type.values() if row['role'] == 'spare')} "
             f"spare cells, {len(logic)} logic cells measured",
             "",
             f"{'type':12} {'count':>5} {'area_um2':>9} {'leak_nW':>9} {'used':>5} {'free':>5} "
             f"{'worst_um':>9} {'free_um':>9}  logic cell farthest from a free spare"]
    totals = {"count": 0, "area": 0.0, "leakage": 0.0, "used": 0, "free": 0}
    for master, row in sorted(by_type.items(), key=lambda item: (item[1]["role"] == "tie", item[0])):
        width, height = cells[master]["size"]
        area = row["count"] * width * height
        power = row["count"] * leakage[master]
        totals["count"] += row["count"]
        totals["area"] += area
        totals["leakage"] += power
        if row["role"] == "tie":
            lines.append(f"{short_type(master):12} {row['count']:5d} {area:9.2f} {power:9.2f} {'-':>5} {'-':>5} "
                         f"{'-':>9} {'-':>9}  tie cells, one per cluster")
            continue
        totals["used"] += row["used"]
        totals["free"] += row["free"]
        worst, _ = worst_distance(logic, row["all"])
        free, free_cell = worst_distance(logic, row["free_points"])
        lines.append(f"{short_type(master):12} {row['count']:5d} {area:9.2f} {power:9.2f} {row['used']:5d} "
                     f"{row['free']:5d} {worst:9.2f} "
                     f"{'none' if free is None else f'{free:.2f}':>9}  {free_cell or 'no free spare left'}")
    lines.append(f"{'total':12} {totals['count']:5d} {totals['area']:9.2f} {totals['leakage']:9.2f} "
                 f"{totals['used']:5d} {totals['free']:5d}")

    occupied, core = utilization(design, cells)
    lines += ["",
              f"utilization with spares: {100.0 * occupied / core:.2f}% of {core:.0f} um2 core "
              f"(without them {100.0 * (occupied - totals['area']) / core:.2f}%)",
              "worst_um is the farthest any logic cell lies from a spare of the type, free_um from a free one; "
              "both centre to centre",
              "a free spare has every signal input on its cluster's tie net and drives nothing"]

    # CLUSTERS WITHOUT A TYPE
    spent = collections.defaultdict(list)
    for cluster_name in sorted(clusters):
        members = collections.Counter()
        free = collections.Counter()
        for spare in spares:
            if spare["cluster"] == cluster_name and spare["role"] == "spare":
                members[spare["master"]] += 1
                free[spare["master"]] += spare["free"]
        for master in sorted(members):
            if not free[master]:
                spent[cluster_name].append(f"{short_type(master)} ({members[master]})")
    lines += ["", f"clusters with a type that has no free spare left: {len(spent)}"]
    lines += [f"  {cluster_name} {', '.join(types)}" for cluster_name, types in sorted(spent.items())]

    used = [spare for spare in spares if spare["used"]]
    if used:
        lines += ["", f"used spares: {len(used)}"]
        lines += [f"  {spare['name']} {short_type(spare['master'])}" for spare in used]
    lost = [spare for spare in spares if spare["role"] == "spare" and not spare["used"] and not spare["free"]]
    if lost:
        lines += ["", f"spares neither used nor free: {len(lost)}"]
        lines += [f"  {spare['name']} {short_type(spare['master'])} open {' '.join(spare['open']) or 'none'}"
                  for spare in lost]
    floating = [spare for spare in spares if spare["used"] and spare["open"]]
    if floating:
        lines += ["", "used spares with open inputs:"]
        lines += [f"  {spare['name']} {' '.join(spare['open'])}" for spare in floating]
    return lines


# RECORD OF THE PATCH
# Each revision's patch records only the spares that it took, so a later
# revision is compared with the records of every patch up to it.
def compare_record(paths, spares):
    recorded = set()
    for path in paths:
        with open_text(path) as file:
            for line in file:
                if line.strip():
                    recorded.add(line.split()[0])
    found = {spare["name"] for spare in spares if spare["used"]}
    names = " and ".join(paths)
    if recorded != found:
        fail(f"used spares differ from {names}: {len(found - recorded)} used but not recorded "
             f"{sorted(found - recorded)[:5]}, {len(recorded - found)} recorded but not used "
             f"{sorted(recorded - found)[:5]}")
    print(f"PASS  used spares as recorded in {names}: {len(found)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="TT Liberty files")
    parser.add_argument("--list", required=True, help="spare list to write (CSV)")
    parser.add_argument("--summary", required=True, help="summary to write")
    parser.add_argument("--used-record", action="append", default=[],
                        help="spares that a patch reports as used, once for each patch")
    args = parser.parse_args()
    if not args.lef or not args.liberty:
        fail("give the cell LEFs and the TT Liberty files")

    cells = read_lefs(args.lef)
    design = read_def(args.def_file)
    clusters = find_spares(design, cells)
    spares = classify(design, cells, clusters)
    leakage = read_leakage(args.liberty, {spare["master"] for spare in spares})

    write_list(args.list, design, spares)
    lines = summary(args.level, args.def_file, design, cells, leakage, spares, clusters)
    with open(args.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.used_record:
        compare_record(args.used_record, spares)


if __name__ == "__main__":
    main()
