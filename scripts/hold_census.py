#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import re
import sys

MARGINS_PS = (0, 5, 10, 15, 25)


def fail(message):
    sys.exit("hold census: " + message)


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# LEF: size and pin directions of every macro
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                cells[macro] = {"area": None, "outputs": set(), "class": ""}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = words[1]
            elif words[0] == "SIZE":
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                cells[macro]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"no SIZE for {name} in the LEF")
    return cells


# LIBERTY: leakage of every cell
# A standard cell gives its leakage by input state; the group without a
# condition is the average, and the conditioned groups are averaged only
# where it is missing.
def read_leakage(paths):
    leakage = {}
    for path in paths:
        unit = None
        cell = None
        block = None
        groups = collections.defaultdict(list)
        for line in open_text(path):
            text = line.strip()
            match = re.match(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
            if match:
                unit = {"pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9}.get(match.group(1))
                if unit is None:
                    fail(f"{path}: unknown leakage unit {match.group(1)}")
                continue
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                if cell is not None:
                    leakage[cell] = settle(cell, groups, path)
                cell = match.group(1)
                groups = collections.defaultdict(list)
                continue
            if cell is None:
                continue
            match = re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", text)
            if match:
                groups["total"].append(float(match.group(1)) * unit)
                continue
            if re.match(r"leakage_power\s*\(\s*\)\s*\{", text):
                block = {"value": None, "when": False, "pin": "VDD"}
                continue
            if block is not None:
                match = re.match(r"value\s*:\s*([-\d.eE+]+)", text)
                if match:
                    block["value"] = float(match.group(1)) * unit
                elif text.startswith("when"):
                    block["when"] = True
                elif text.startswith("related_pg_pin"):
                    block["pin"] = text.split(":")[1].strip(" ;")
                elif text.startswith("}"):
                    if block["value"] is None:
                        fail(f"{path}: leakage group without a value in {cell}")
                    key = ("state" if block["when"] else "average", block["pin"])
                    groups[key].append(block["value"])
                    block = None
        if cell is not None:
            leakage[cell] = settle(cell, groups, path)
        if unit is None:
            fail(f"{path}: no leakage_power_unit")
    return leakage


def settle(cell, groups, path):
    if groups.get("total"):
        return groups["total"][0]
    pins = {key[1] for key in groups if isinstance(key, tuple)}
    total = 0.0
    for pin in pins:
        if groups.get(("average", pin)):
            total += groups[("average", pin)][0]
        elif groups.get(("state", pin)):
            values = groups[("state", pin)]
            total += sum(values) / len(values)
    return total


# NETLIST
def read_netlist(path):
    text = open_text(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path}: no module")
    body = match.group(3)
    ports = {}
    instances = {}
    aliases = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            declared = re.sub(r"\[[^\]]*\]", " ", statement[len(keyword):])
            for name in declared.replace(",", " ").split():
                ports[unescape(name)] = keyword
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            # A plain net-to-net assign joins two names of one net, such as an
            # output port and the buffered net that drives it. Any other
            # expression fails.
            joined = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*$", statement)
            if not joined:
                fail(f"{path}: unparsed assign: {statement[:80]}")
            left, right = (unescape(name) for name in joined.groups())
            if left in aliases:
                fail(f"{path}: {left} is assigned twice")
            aliases[left] = right
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, pins = found.groups()
        connections = {}
        for pin, net in connection.findall(pins):
            if net:
                connections[pin] = unescape(net)
        if not connections and pins.strip():
            fail(f"{path}: unparsed connections of {name}")
        instances[unescape(name)] = (master, connections)

    # Every name of an assigned net is replaced by the name that drives it,
    # and an output port on such a net moves to the driving name.
    def root(net):
        seen = set()
        while net in aliases:
            if net in seen:
                fail(f"{path}: assign loop through {net}")
            seen.add(net)
            net = aliases[net]
        return net

    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            connections[pin] = root(net)
    for left in aliases:
        if ports.get(left) == "output":
            right = root(left)
            if right in ports:
                fail(f"{path}: port {left} is assigned from port {right}")
            ports[right] = "output"
    return match.group(1), ports, instances


def is_hold(name, master):
    return master.startswith("HB") or name.startswith("hold")


def is_repeater(master):
    return master.startswith(("HB", "BUF"))


# SCAN LINKS
# A hold cell is on a scan link when everything that it drives, through
# further buffers and hold cells, is the scan input of a flop.
def scan_links(instances, lefs, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        outputs = lefs[master]["outputs"]
        for pin, net in connections.items():
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port)

    def output_net(name):
        master, connections = instances[name]
        nets = [net for pin, net in connections.items() if pin in lefs[master]["outputs"]]
        return nets[0] if nets else None

    def input_net(name):
        master, connections = instances[name]
        nets = [net for pin, net in connections.items() if pin not in lefs[master]["outputs"]]
        return nets[0] if nets else None

    links = {}
    functional = []
    for name, (master, _) in instances.items():
        if not is_hold(name, master):
            continue
        ends = []
        waiting = [output_net(name)]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output":
                ends.append(("", net))
            for load, pin in loads[net]:
                if is_repeater(instances[load][0]):
                    waiting.append(output_net(load))
                else:
                    ends.append((load, pin))
        if not ends or any(pin != "SI" for _, pin in ends):
            functional.append(name)
            continue
        net = input_net(name)
        origin = drivers.get(net)
        while origin and origin[0] and is_repeater(instances[origin[0]][0]):
            origin = drivers.get(input_net(origin[0]))
        for capture, _ in ends:
            link = links.setdefault(capture + "/SI", {"origin": origin, "cells": []})
            link["cells"].append(name)
    return links, functional


def read_table(path, key):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = lines[0].split("\t")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows[fields[header.index(key)]] = dict(zip(header, fields))
    return rows


def hold_uncertainty(sdc):
    match = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)", open_text(sdc).read())
    if not match:
        fail(f"{sdc}: no hold uncertainty")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--links", metavar="NAME", help="level whose scan links are sized")
    parser.add_argument("--endpoints", help="that level's hold endpoints, FF shift mode")
    parser.add_argument("--launch", help="the launch clock pins of the same session")
    parser.add_argument("--sdc", help="that level's shift constraints, for the hold uncertainty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lefs = read_lefs(arguments.lef)
    liberty = collections.defaultdict(list)
    for item in arguments.liberty:
        corner, path = item.split("=", 1)
        liberty[corner].append(path)
    leakage = {corner: read_leakage(paths) for corner, paths in sorted(liberty.items())}
    corners = sorted(leakage)

    lines = []
    census = ["level\tcells\thold_masters\thold_named\thold_either\tcell_area_um2\thold_area_um2"
              + "".join(f"\tcell_leakage_{c}_nw\thold_leakage_{c}_nw\tmacro_leakage_{c}_nw" for c in corners)]
    netlists = {}
    for item in arguments.level:
        level, path = item.split("=", 1)
        module, ports, instances = read_netlist(path)
        netlists[level] = (ports, instances)
        cells = area = hold_area = 0.0
        counts = collections.Counter()
        power = collections.defaultdict(float)
        masters = collections.Counter()
        for name, (master, _) in instances.items():
            if master not in lefs:
                fail(f"{path}: {master} of {name} is in no LEF")
            macro = lefs[master]["class"] == "BLOCK"
            for corner in corners:
                if master not in leakage[corner]:
                    if macro and master not in ("fakeram_256x128",):
                        continue
                    fail(f"{master} has no leakage at {corner}")
                power[("macro" if macro else "cell", corner)] += leakage[corner][master]
            if macro:
                continue
            cells += 1
            area += lefs[master]["area"]
            hold_master = master.startswith("HB")
            hold_name = name.startswith("hold")
            counts["master"] += hold_master
            counts["named"] += hold_name
            counts["either"] += hold_master or hold_name
            if hold_master or hold_name:
                masters[master] += 1
                hold_area += lefs[master]["area"]
                for corner in corners:
                    power[("hold", corner)] += leakage[corner][master]
        row = f"{level}\t{int(cells)}\t{counts['master']}\t{counts['named']}\t{counts['either']}\t{area:.3f}\t{hold_area:.3f}"
        for corner in corners:
            row += "\t%.3f\t%.3f\t%.3f" % (power[("cell", corner)] / 1e3, power[("hold", corner)] / 1e3,
                                           power[("macro", corner)] / 1e3)
        census.append(row)
        lines.append(f"{level} ({module}): {counts['either']} hold cells of {int(cells)} "
                     f"({100.0 * counts['either'] / cells:.1f}%), {hold_area:.2f} of {area:.2f} um2 "
                     f"({100.0 * hold_area / area:.1f}%); " + ", ".join(
                         f"{master} {count}" for master, count in sorted(masters.items())))
        for corner in corners:
            lines.append(f"  leakage {corner}: hold cells {power[('hold', corner)] / 1e3:.2f} nW of "
                         f"{power[('cell', corner)] / 1e3:.2f} nW in standard cells "
                         f"({100.0 * power[('hold', corner)] / power[('cell', corner)]:.1f}%), "
                         f"macros {power[('macro', corner)] / 1e3:.2f} nW")
    with open(arguments.out + "/census.tsv", "w") as out:
        out.write("\n".join(census) + "\n")

    if arguments.links:
        for name in ("endpoints", "launch", "sdc"):
            if getattr(arguments, name) is None:
                fail(f"--links needs --{name}")
        ports, instances = netlists[arguments.links]
        links, functional = scan_links(instances, lefs, ports)
        endpoints = read_table(arguments.endpoints, "endpoint")
        launch = read_table(arguments.launch, "pin")
        uncertainty = hold_uncertainty(arguments.sdc)
        table = ["capture\torigin\tcells\tchain_ps\tslack_ps\tslack_without_ps\tlaunch_ps\tcapture_ps\tskew_ps"]
        rows = []
        shared = 0
        for capture, link in sorted(links.items()):
            if capture not in endpoints:
                fail(f"scan link into {capture} has no hold endpoint in {arguments.endpoints}")
            end = endpoints[capture]
            count = len(link["cells"])
            # A hold cell ahead of the branch to the functional loads stays
            # in place, so only the link's own share of the chain is taken off.
            on_path = int(end["hold_cells"])
            if on_path < count:
                fail(f"{capture}: {count} hold cells in the netlist, {on_path} on the worst path")
            chain = float(end["hold_cells_ps"]) * count / on_path
            shared += on_path > count
            slack = float(end["slack_ps"])
            capture_clock = float(end["required_ps"]) - uncertainty
            if end["launch_pin"] == "-":
                launch_clock = float(end["start_ps"])
            else:
                launch_clock = float(launch[end["launch_pin"]]["early_ps"])
            skew = capture_clock - launch_clock
            origin = link["origin"]
            origin_name = "-" if origin is None else (origin[1] if not origin[0] else origin[0] + "/" + origin[1])
            rows.append((count, chain, slack, slack - chain, skew))
            table.append(f"{capture}\t{origin_name}\t{count}\t{chain:.2f}\t{slack:.2f}\t{slack - chain:.2f}"
                         f"\t{launch_clock:.2f}\t{capture_clock:.2f}\t{skew:.2f}")
        with open(arguments.out + "/scan_links.tsv", "w") as out:
            out.write("\n".join(table) + "\n")

        linked = sum(row[0] for row in rows)
        lines.append(f"{arguments.links} scan links: {len(rows)} links carry {linked} hold cells; "
                     f"{len(functional)} hold cells are on functional paths; {shared} links share a hold cell "
                     f"with a functional path")
        summary = ["margin_ps\tlinks_short\tcells_on_short_links\tcells_needed\tlinks_skew_only\tcells_skew_only"]
        for margin in MARGINS_PS:
            short = [row for row in rows if row[3] < margin]
            needed = sum(min(row[0], math.ceil((margin - row[3]) / (row[1] / row[0]))) for row in short)
            skew_only = [row for row in short if row[3] + max(row[4], 0.0) >= margin]
            skew_cells = sum(min(row[0], math.ceil((margin - row[3]) / (row[1] / row[0]))) for row in skew_only)
            summary.append(f"{margin}\t{len(short)}\t{sum(row[0] for row in short)}\t{needed}"
                           f"\t{len(skew_only)}\t{skew_cells}")
            lines.append(f"  margin {margin:2d} ps: {len(short)} links short, {needed} cells needed "
                         f"({len(skew_only)} links, {skew_cells} cells, short only by skew)")
        with open(arguments.out + "/scan_margins.tsv", "w") as out:
            out.write("\n".join(summary) + "\n")
        skews = sorted(row[4] for row in rows)
        if skews:
            lines.append(f"  skew capture minus launch: min {skews[0]:.1f} ps, median "
                         f"{skews[len(skews) // 2]:.1f} ps, max {skews[-1]:.1f} ps")
    with open(arguments.out + "/census.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
