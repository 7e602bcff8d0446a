#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SHARD_UTILIZATION = 52.0
# Points kept at placement for the clock tree, hold buffers and the kit update.
PLACED_HEADROOM = 6.0
ASPECT_RATIO = 5.0
ASPECT_TOLERANCE = 0.02
MAX_CHANNEL = 12.0
CHAIN_BALANCE = 0.10
SHARD_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
SHARD_SUPPLY_PIN_LAYER = "M6"
TOP_SUPPLY_LAYERS = {"M8", "M9"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


# SETTINGS
def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "common", "floorplan.tcl")) as file:
        for line in file:
            match = re.match(r"set (\w+) (-?[\d.]+)\s*(;#.*)?$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    return settings


def routing_layers(level):
    with open(os.path.join(ROOT, "flow", level, "floorplan.tcl")) as file:
        text = file.read()
    match = re.search(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)", text)
    if not match:
        return None
    return match.groups()


def supply_pin_layer(level):
    with open(os.path.join(ROOT, "flow", level, "power.tcl")) as file:
        match = re.search(r"define_pdn_grid -name \w+ -pins (M\d)", file.read())
    return match.group(1) if match else None


def layer_number(layer):
    return int(layer[1:])


# LEF
def read_lef(path, macros):
    name = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                values = [float(value) for value in words[1:5]]
                macros[name]["pins"][pin].append((layer, values))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    section = None
    entry = ""
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
                section = stripped.split()[0]
                entry = ""
            elif stripped.startswith("END "):
                section = None
            elif section:
                entry += " " + stripped
                if stripped.endswith(";"):
                    parse_entry(design, section, entry.strip())
                    entry = ""
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    return design


def parse_entry(design, section, entry):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
        else:
            name, master = entry.split()[1:3]
            design["components"][name] = {"master": master, "x": None, "y": None, "orient": None}
    elif section == "PINS":
        name = entry.split()[1]
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "net": net.group(1) if net else name,
        }
    elif section == "NETS":
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))


def unescape(name):
    return name.replace("\\", "")


# CONNECTIVITY
class Netlist:
    def __init__(self, design):
        self.pin_net = {}
        self.net_pins = {}
        self.port_net = {}
        for net, pins in design["nets"].items():
            self.net_pins[net] = pins
            for owner, pin in pins:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(unescape(owner), pin)] = net
        self.masters = {unescape(name): value["master"] for name, value in design["components"].items()}

    def loads(self, net):
        return [(unescape(owner), pin) for owner, pin in self.net_pins.get(net, [])
                if owner != "PIN" and pin not in OUTPUT_PINS]

    def driver(self, net):
        for owner, pin in self.net_pins.get(net, []):
            if owner == "PIN":
                return ("PIN", pin)
            if pin in OUTPUT_PINS:
                return (unescape(owner), pin)
        return None

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            master = self.masters.get(owner, "")
            net = self.pin_net.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    def next_in_chain(self, net):
        seen = set()
        queue = [net]
        while queue:
            net = queue.pop(0)
            for owner, pin in self.loads(net):
                master = self.masters.get(owner, "")
                if pin == "SI":
                    return ("flop", owner)
                if re.match(r"(BUF|HB|INV)", master) and owner not in seen:
                    seen.add(owner)
                    out = self.pin_net.get((owner, "Y"))
                    if out:
                        queue.append(out)
            ports = [pin for owner, pin in self.net_pins.get(net, []) if owner == "PIN"]
            outputs = [port for port in ports if port.startswith("scan_out")]
            if outputs:
                return ("port", outputs[0])
            blocks = [(owner, pin) for owner, pin in self.loads(net)
                      if self.masters.get(owner) == "udr_shard" and pin.startswith("scan_in")]
            if blocks:
                return ("block", blocks[0])
        return None

    def trace_chain(self, head):
        net = self.pin_net.get(head) if isinstance(head, tuple) else self.port_net.get(head)
        flops = []
        while net is not None and len(flops) < 100000:
            step = self.next_in_chain(net)
            if step is None:
                return flops, None
            kind, where = step
            if kind != "flop":
                return flops, (kind, where)
            flops.append(where)
            net = self.pin_net.get((where, "QN"))
        return flops, None


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def is_logic(master, macros):
    info = macros.get(master, {})
    return "BLOCK" not in info.get("class", "") and not master.startswith(("TAPCELL", "FILLER", "DECAP"))


def box(component, macros, scale):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / scale
    y = component["y"] / scale
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_common(report, design, macros, level):
    unplaced = [name for name, value in design["components"].items() if value["x"] is None]
    report.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")
    unknown = sorted({value["master"] for value in design["components"].values() if value["master"] not in macros})
    report.check("every master known", not unknown, " ".join(unknown[:5]))

    layers = routing_layers(level)
    limit = SHARD_TOP_LAYER if level == "shard" else TOP_TOP_LAYER
    report.check(f"routing layers up to {limit}",
                 layers is not None and all(layer_number(layer) <= layer_number(limit) for layer in layers),
                 f"flow sets {layers}")
    wired = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > layer_number(limit))
    report.check(f"no signal wire above {limit}", not wired, " ".join(wired))

    flops = {unescape(name): value["master"] for name, value in design["components"].items()
             if re.match(r"(DFF|SDF|ASYNC_DFF)", value["master"])}
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDFH"))
    report.check("every flop is a scan flop", not plain, f"{len(plain)} plain, first {plain[:3]}")
    return flops


def check_chains(report, netlist, flops, chains):
    covered = {}
    for head, tail, clock in chains:
        members, end = netlist.trace_chain(head)
        head = "/".join(head) if isinstance(head, tuple) else head
        report.check(f"chain {head} ends at {tail[1] if tail[0] == 'block' else tail}",
                     end is not None and (end[1] == tail[1:] if tail[0] == "block" else end == ("port", tail)),
                     f"{len(members)} flops, ends at {end}")
        clocks = {netlist.clock_root(member) for member in members}
        report.check(f"chain {head} on {clock} alone", clocks <= {clock}, f"clocks {sorted(map(str, clocks))}")
        for member in members:
            covered[member] = covered.get(member, 0) + 1
    missing = sorted(set(flops) - set(covered))
    twice = sorted(name for name, count in covered.items() if count > 1)
    report.check("every scan flop on exactly one chain", not missing and not twice,
                 f"{len(missing)} off chains, {len(twice)} on two")


def check_shard(report, design, macros, settings):
    scale = design["units"]
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check("outline as set", abs(width - settings["shard_width"]) < 1e-3
                 and abs(height - settings["shard_height"]) < 1e-3, f"{width:.3f} x {height:.3f} um")

    occupied = 0.0
    for component in design["components"].values():
        cell_width, cell_height = macros[component["master"]]["size"]
        occupied += cell_width * cell_height
    utilization = 100.0 * occupied / (width * height)
    report.check(f"utilization {SHARD_UTILIZATION - PLACED_HEADROOM:.0f} to {SHARD_UTILIZATION:.0f}% at placement",
                 SHARD_UTILIZATION - PLACED_HEADROOM <= utilization <= SHARD_UTILIZATION, f"{utilization:.1f}%")

    srams = sorted((value for value in design["components"].values() if value["master"].startswith("fakeram")),
                   key=lambda value: value["x"])
    report.check("four SRAMs", len(srams) == 4, f"{len(srams)} found")
    if len(srams) == 4:
        boxes = [box(sram, macros, scale) for sram in srams]
        report.check("SRAMs in one row on the north edge",
                     len({round(b[1], 3) for b in boxes}) == 1 and all(die[3] - b[3] <= settings["sram_corridor"] + settings["sram_halo"] + 0.5 for b in boxes),
                     f"tops at {[round(b[3], 3) for b in boxes]}")
        orientations = [sram["orient"] for sram in srams]
        report.check("SRAM pairs face each other (MY, R0, MY, R0)", orientations == ["FN", "N", "FN", "N"],
                     " ".join(orientations))
        channels = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        report.check(f"pin channels {settings['pin_channel']} um", all(abs(channel - settings["pin_channel"]) <= 0.5 for channel in channels),
                     " ".join(f"{channel:.2f}" for channel in channels))
        halo = settings["sram_halo"]
        intruders = []
        for name, component in design["components"].items():
            if not is_logic(component["master"], macros) or component["x"] is None:
                continue
            cell = box(component, macros, scale)
            if any(overlaps(cell, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for b in boxes):
                intruders.append(unescape(name))
        report.check(f"no cell within {halo} um of an SRAM", not intruders, f"{len(intruders)}, first {intruders[:3]}")
        sram_bottom = min(b[1] for b in boxes)
    else:
        sram_bottom = die[3]

    groups = {
        "results": r"(snd_out_|rtx_out_|swp_done|swp_rtx_count|snd_pop|ack_pop|evt_|init_done)",
        "requests": r"(snd_in_|ack_in_|swp_in_)",
        "configuration": r"cfg_",
        "control": r"(clk|rst_n|scan_)",
    }
    heights = {group: [] for group in groups}
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x = pin["x"] / scale
        y = pin["y"] / scale
        if pin["layer"] != "M4" or x > 0.1 or y > sram_bottom:
            misplaced.append(f"{name}@{pin['layer']}({x:.2f},{y:.2f})")
        for group, pattern in groups.items():
            if re.match(pattern, name):
                heights[group].append(y)
                break
    report.check("signal pins on M4 along the west edge beside the logic", not misplaced,
                 f"{len(misplaced)}, first {misplaced[:3]}")
    means = [sum(values) / len(values) for values in heights.values() if values]
    report.check("pins grouped as the data flows (results, requests, configuration, control from the north)",
                 len(means) == len(groups) and means == sorted(means, reverse=True),
                 " ".join(f"{group}:{sum(v) / len(v):.1f}" for group, v in heights.items() if v))
    supplies = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check(f"supply pins on {SHARD_SUPPLY_PIN_LAYER}",
                 supplies == {SHARD_SUPPLY_PIN_LAYER} and supply_pin_layer("shard") == SHARD_SUPPLY_PIN_LAYER,
                 " ".join(sorted(map(str, supplies))))
    top_supply = max(design["special_layers"], key=layer_number) if design["special_layers"] else None
    report.check("supply wires up to M6", top_supply == "M6", str(top_supply))

    flops = check_common(report, design, macros, "shard")
    netlist = Netlist(design)
    check_chains(report, netlist, flops, [(f"scan_in[{c}]", f"scan_out[{c}]", "clk") for c in range(4)])
    lengths = [len(netlist.trace_chain(f"scan_in[{c}]")[0]) for c in range(4)]
    report.check("chains balanced within 10%", min(lengths) > 0 and (max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths),
                 "/".join(map(str, lengths)))


def shard_index(name):
    match = re.search(r"(\d+)\D*$", unescape(name))
    return int(match.group(1)) if match else -1


def check_top(report, design, macros, settings, shard_count):
    scale = design["units"]
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    report.check("5:1 outline", abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1")

    shards = sorted(((shard_index(name), value) for name, value in design["components"].items()
                     if value["master"] == "udr_shard"), key=lambda item: item[1]["x"])
    report.check(f"{shard_count} shards", len(shards) == shard_count, f"{len(shards)} found")
    half = len(shards) // 2
    boxes = [box(value, macros, scale) for _, value in shards]
    report.check("shards in one row", len({round(b[1], 3) for b in boxes}) == 1)
    orientations = [value["orient"] for _, value in shards]
    expected = ["FN"] * half + ["N"] * (len(shards) - half)
    report.check("west shards MY and east shards R0", orientations == expected, " ".join(orientations))
    report.check("shards in index order from west to east", [index for index, _ in shards] == sorted(index for index, _ in shards),
                 " ".join(str(index) for index, _ in shards))

    lef_pins = macros.get("udr_shard", {}).get("pins", {})
    off_edge = [pin for pin, shapes in lef_pins.items() if pin not in ("VDD", "VSS")
                and not all(layer == "M4" and rect[0] < 0.1 for layer, rect in shapes)]
    report.check("shard pins on M4 along one edge, facing the centre once placed", not off_edge and bool(lef_pins),
                 f"{len(off_edge)} elsewhere")

    channels = []
    for side in (boxes[:half], boxes[half:]):
        for west, east in zip(side, side[1:]):
            channels.append((west[2], east[0]))
    wide = [f"{east - west:.2f}" for west, east in channels if east - west > MAX_CHANNEL + 0.01]
    report.check(f"channels between shards at most {MAX_CHANNEL:.0f} um", not wide,
                 " ".join(f"{east - west:.2f}" for west, east in channels))
    centre = (boxes[half - 1][2], boxes[half][0]) if shards else (0, 0)
    report.check("centre column holds the top's datapath", centre[1] - centre[0] >= 40.0,
                 f"{centre[1] - centre[0]:.2f} um")
    report.check("west column for the APB slave", boxes[0][0] >= settings["west_column"] - 0.5 if boxes else False,
                 f"{boxes[0][0]:.2f} um" if boxes else "")

    halo = settings["shard_halo"]
    logic_in_channels = []
    intruders = []
    for name, component in design["components"].items():
        master = component["master"]
        if not is_logic(master, macros) or component["x"] is None:
            continue
        cell = box(component, macros, scale)
        if any(overlaps(cell, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for b in boxes):
            intruders.append(unescape(name))
        centre_x = (cell[0] + cell[2]) / 2
        if any(west < centre_x < east for west, east in channels) and not re.match(r"(BUF|HB|INV|TIE)", master):
            logic_in_channels.append(unescape(name))
    report.check(f"no cell within {halo} um of a shard", not intruders, f"{len(intruders)}, first {intruders[:3]}")
    report.check("channels hold repeaters only", not logic_in_channels,
                 f"{len(logic_in_channels)}, first {logic_in_channels[:3]}")

    sides = {
        "north": (r"(snd_|clk$|rst_n$)", lambda x, y: abs(y - die[3]) < 0.1 and centre[0] <= x <= centre[1]),
        "south": (r"(ack_|rtx_)", lambda x, y: abs(y - die[1]) < 0.1 and centre[0] <= x <= centre[1]),
        "west": (r"(apb_|pclk$|presetn$|scan_)", lambda x, y: abs(x - die[0]) < 0.1),
    }
    pin_edges = [b[2] if index < half else b[0] for index, b in enumerate(boxes)]
    misplaced = []
    east = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x = pin["x"] / scale
        y = pin["y"] / scale
        if abs(x - die[2]) < 0.1:
            east.append(name)
        chain = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if chain and int(chain.group(2)) < 4 * len(boxes):
            edge = pin_edges[int(chain.group(2)) // 4]
            placed = abs(y - die[1]) < 0.1 and abs(x - edge) <= MAX_CHANNEL
        else:
            rule = [test for pattern, test in sides.values() if re.match(pattern, name)]
            placed = bool(rule) and rule[0](x, y)
        if not placed:
            misplaced.append(f"{name}({x:.1f},{y:.1f})")
    report.check("pins by edge: send, clock and reset north centre; acknowledgment and retransmit south centre; "
                 "shard chains south beside their shard; APB, scan_en and the pclk chain west", not misplaced,
                 f"{len(misplaced)}, first {misplaced[:3]}")
    report.check("no pin on the east edge", not east, " ".join(east[:5]))
    report.check("M8 and M9 carry power", TOP_SUPPLY_LAYERS <= design["special_layers"],
                 " ".join(sorted(design["special_layers"], key=layer_number)))

    flops = check_common(report, design, macros, "top")
    flops = {name: master for name, master in flops.items()}
    netlist = Netlist(design)
    by_index = {index: unescape(name) for index, (name, _) in
                ((shard_index(name), (name, value)) for name, value in design["components"].items()
                 if value["master"] == "udr_shard")}
    chains = []
    for chain in range(4 * shard_count):
        shard = by_index.get(chain // 4, "missing")
        chains.append((f"scan_in[{chain}]", ("block", shard, f"scan_in[{chain % 4}]"), "clk"))
        chains.append(((shard, f"scan_out[{chain % 4}]"), f"scan_out[{chain}]", "clk"))
    chains.append((f"scan_in[{4 * shard_count}]", f"scan_out[{4 * shard_count}]", "pclk"))
    check_chains(report, netlist, flops, chains)


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed DEF and the layout settings against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=("shard", "top"), required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--shard-lef")
    parser.add_argument("--shards", type=int, default=8)
    arguments = parser.parse_args()

    macros = {}
    lefs = glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs.append(os.path.join(arguments.lef_dir, "fakeram_256x128.lef"))
    if arguments.level == "top":
        if not arguments.shard_lef:
            parser.error("--shard-lef is needed at the top")
        lefs.append(arguments.shard_lef)
    for lef in lefs:
        read_lef(lef, macros)
    design = read_def(arguments.def_file)
    settings = read_settings()

    report = Report()
    if arguments.level == "shard":
        check_shard(report, design, macros, settings)
    else:
        check_top(report, design, macros, settings, arguments.shards)
    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
