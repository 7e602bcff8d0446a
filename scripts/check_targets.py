#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys

MAX_SLVT_PCT = 35.0
MAX_SHARD_UTILIZATION_PCT = 52.0
# The 2 points below the target are the room kept for the kit update. Its
# allowed cells for the banned ones add 1.1 points to the release shard.
MIN_SHARD_UTILIZATION_PCT = 50.0
MAX_CHANNEL_UM = 12.0
MAX_IR_DROP_PCT = 3.0
SHARD_MASTER = "udr_shard"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTLINE_NOTE = ("Written by 'make frozen-outline' (scripts/check_targets.py) from the DEFs named under 'sources': "
                "the final layouts where they exist, else the placed ones, and written again once both levels "
                "are final. The ECO must leave these outlines and shard pins as they are "
                "('make frozen-outline-check'). Not edited by hand.")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            self.failed += 1

    def finish(self):
        if self.failed:
            print(f"{self.failed} target(s) missed")
        sys.exit(1 if self.failed else 0)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def need(path):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# DEF
def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    section = None
    entry = ""
    with open(need(path)) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif stripped.startswith("ROW "):
                    parts = stripped.split()
                    design["rows"].append((int(parts[3]), int(parts[4]), int(parts[7]), int(parts[9]), int(parts[11])))
                elif re.match(r"^(COMPONENTS|PINS) \d+", stripped):
                    section = stripped.split()[0]
                    entry = ""
            elif stripped.startswith("END "):
                section = None
            else:
                entry += " " + stripped
                if stripped.endswith(";"):
                    parse_entry(design, section, entry.strip())
                    entry = ""
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no units or die area")
    return design


def parse_entry(design, section, entry):
    if section == "COMPONENTS":
        fields = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][fields[1]] = {
            "master": fields[2],
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    elif section == "PINS":
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": [int(layer.group(index)) for index in range(2, 6)] if layer else None,
            "at": [int(placed.group(2)), int(placed.group(3))] if placed else None,
            "orient": placed.group(4) if placed else None,
        }


def microns(design, values):
    return [round(value / design["units"], 4) for value in values]


def core_box(design):
    if not design["rows"]:
        return design["die"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    heights = sorted({row[1] for row in design["rows"]})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0
    return [x0, y0, x1, y1 + pitch]


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need(path)) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


# SLVT SHARE
def count_cells(design):
    cells = 0
    slvt = 0
    for component in design["components"].values():
        master = component["master"]
        if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master) and not master.startswith("TAPCELL"):
            cells += 1
            slvt += bool(SLVT.search(master))
    return cells, slvt


def check_slvt(report, shard, top):
    shard_cells, shard_slvt = count_cells(shard)
    top_cells, top_slvt = count_cells(top)
    copies = sum(1 for component in top["components"].values() if component["master"] == SHARD_MASTER)
    if shard_cells == 0 or top_cells == 0 or copies == 0:
        fail(f"no cells to count (shard {shard_cells}, top {top_cells}, shards placed {copies})")
    all_cells = top_cells + copies * shard_cells
    all_slvt = top_slvt + copies * shard_slvt
    for name, slvt, cells in (("shard", shard_slvt, shard_cells), ("top", top_slvt, top_cells),
                              (f"all levels ({copies} shards)", all_slvt, all_cells)):
        share = 100.0 * slvt / cells
        report.check(f"SLVT share, {name}, at most {MAX_SLVT_PCT:.0f}%", share <= MAX_SLVT_PCT,
                     f"{share:.1f}% ({slvt} of {cells} cells)")


# SHARD UTILIZATION
# Cells, taps and SRAMs over the core, as the layout check counts them; fill
# and decaps are left out.
def check_utilization(report, shard, sizes, least):
    occupied = 0.0
    unknown = set()
    for component in shard["components"].values():
        master = component["master"]
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        occupied += width * height
    if unknown:
        fail(f"no LEF size for {sorted(unknown)[:5]}")
    core = microns(shard, core_box(shard))
    area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * occupied / area
    if least > 0:
        name = f"shard utilization {least:.0f} to {MAX_SHARD_UTILIZATION_PCT:.0f}%"
    else:
        name = f"shard utilization at most {MAX_SHARD_UTILIZATION_PCT:.0f}%"
    report.check(name, least <= utilization <= MAX_SHARD_UTILIZATION_PCT, f"{utilization:.1f}% of {area:.0f} um2")


# CHANNELS
# The shards stand in one row, half west and half east of the centre column.
# Plain channels are the gaps between neighbours on one side.
def shard_boxes(top, shard):
    die = microns(shard, shard["die"])
    width = die[2] - die[0]
    height = die[3] - die[1]
    boxes = []
    for name, component in top["components"].items():
        if component["master"] != SHARD_MASTER:
            continue
        if component["x"] is None:
            fail(f"shard {name} is not placed")
        x, y = microns(top, [component["x"], component["y"]])
        across, up = (width, height) if component["orient"] in ("N", "S", "FN", "FS") else (height, width)
        boxes.append((x, y, x + across, y + up, name))
    return sorted(boxes)


def check_channels(report, top, shard):
    boxes = shard_boxes(top, shard)
    if len(boxes) < 2:
        fail(f"{len(boxes)} shards placed in the top")
    half = len(boxes) // 2
    channels = []
    for side in (boxes[:half], boxes[half:]):
        for west, east in zip(side, side[1:]):
            channels.append(east[0] - west[2])
    centre = boxes[half][0] - boxes[half - 1][2]
    report.check(f"plain channels between shards at most {MAX_CHANNEL_UM:.0f} um",
                 bool(channels) and max(channels) <= MAX_CHANNEL_UM + 1e-3,
                 " ".join(f"{channel:.2f}" for channel in channels) + f" um (centre column {centre:.2f} um)")


# IR DROP
# The two levels' drops add up, so each rail's sum is held to the block's
# limit. A level whose report gives no drop per rail falls back to its worst
# rail, which is the larger figure.
def level_drops(path):
    with open(need(path)) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "not run", "error"):
        fail(f"{path} has no IR drop result")
    drops = {}
    for key, value in check.get("figures", {}).items():
        match = re.match(r"ir_drop_pct_(\w+)$", key)
        if match:
            drops[match.group(1)] = float(value)
    for item in check.get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        net = item.get("name", "").split("/")[-1]
        if match and net and net not in drops:
            drops[net] = float(match.group(1))
    worst = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if not drops and worst is None:
        fail(f"{path} gives no IR drop figure")
    nets = {os.path.basename(name).split(".")[0]
            for name in glob.glob(os.path.join(os.path.dirname(path), "ir", "*.voltage.csv"))}
    for net in nets - set(drops):
        if worst is None:
            fail(f"{path} gives no drop for {net}")
        drops[net] = float(worst)
    return drops


def check_ir(report, shard_report, top_report):
    shard = level_drops(shard_report)
    top = level_drops(top_report)
    rails = sorted(set(shard) | set(top))
    for rail in rails:
        if rail not in shard or rail not in top:
            fail(f"rail {rail} has a drop at one level only")
        total = shard[rail] + top[rail]
        report.check(f"static IR drop on {rail}, shard and top together, at most {MAX_IR_DROP_PCT:.0f}%",
                     total <= MAX_IR_DROP_PCT, f"{total:.2f}% (shard {shard[rail]:.2f}%, top {top[rail]:.2f}%)")


# FROZEN OUTLINE
def outline_record(shard, top, shard_path, top_path):
    pins = {}
    for name, pin in sorted(shard["pins"].items()):
        pins[name.replace("\\", "")] = {
            "layer": pin["layer"],
            "shape": microns(shard, pin["shape"]) if pin["shape"] else None,
            "at": microns(shard, pin["at"]) if pin["at"] else None,
            "orient": pin["orient"],
        }
    return {
        "note": OUTLINE_NOTE,
        "sources": {"udr_shard": shard_path, "udr_shim": top_path},
        "udr_shard": {"die": microns(shard, shard["die"]), "core": microns(shard, core_box(shard)), "pins": pins},
        "udr_shim": {"die": microns(top, top["die"]), "core": microns(top, core_box(top))},
    }


# One line a pin keeps the record short and its diffs readable.
def dump_record(record):
    pins = record["udr_shard"]["pins"]
    shard = {key: value for key, value in record["udr_shard"].items() if key != "pins"}
    lines = [f' "note": {json.dumps(record["note"])},',
             f' "sources": {json.dumps(record["sources"])},',
             f' "udr_shim": {json.dumps(record["udr_shim"])},',
             f' "udr_shard": {json.dumps(shard)[:-1]}, "pins": {{']
    lines += [f'  {json.dumps(name)}: {json.dumps(pin)},' for name, pin in pins.items()]
    lines[-1] = lines[-1].rstrip(",")
    return "{\n" + "\n".join(lines) + "\n }}\n}\n"


def compare_outline(report, record, frozen):
    for level in ("udr_shard", "udr_shim"):
        for key in ("die", "core"):
            now = record[level][key]
            then = frozen.get(level, {}).get(key)
            report.check(f"{level} {key} as frozen", now == then, f"{now} (frozen {then})")
    now = record["udr_shard"]["pins"]
    then = frozen.get("udr_shard", {}).get("pins", {})
    moved = sorted(name for name in set(now) | set(then) if now.get(name) != then.get(name))
    report.check("shard pins as frozen", not moved and bool(then),
                 f"{len(now)} pins, {len(moved)} changed" + (f", first {moved[:5]}" if moved else ""))


# FLAT TIMING
# Each mode and corner was timed flat in a session of its own. Each level's own
# sign-off figures stand beside the flat ones; the top's own leave out the
# paths inside the shards.
def level_figures(path):
    with open(need(path)) as file:
        return json.load(file).get("figures", {})


def check_flat(report, results, shard_report, top_report):
    shard = level_figures(shard_report)
    top = level_figures(top_report)
    print(f"{'mode':6} {'corner':6} {'check':6} {'flat':>9} {'top':>9} {'shard':>9}")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            with open(need(os.path.join(results, f"{mode}_{corner}.tsv"))) as file:
                rows = [line.rstrip("\n").split("\t") for line in file]
            flat = dict(zip(rows[0], rows[1])) if len(rows) == 2 else None
            if flat is None:
                fail(f"no result in {mode}_{corner}.tsv")
            for check in ("setup", "hold"):
                slack = float(flat[f"{check}_ns"])
                key = f"{check}_slack_{mode}_{corner}_ns"
                own = [level.get(key) for level in (top, shard)]
                if own[0] is None:
                    fail(f"{top_report} has no figure {key}")
                print(f"{mode:6} {corner:6} {check:6} {slack:9.3f} {own[0]:9.3f} "
                      f"{own[1] if own[1] is not None else float('nan'):9.3f}")
                report.check(f"flat {check} slack, {mode} {corner}", slack >= 0.0,
                             f"{slack:.3f} ns (top alone {own[0]:.3f} ns)")


# POWER
# Power at the typical corner on the bench's workload, from each level's
# sign-off report. The top's figure holds its shards as macros. A faster
# build may draw more power, but its cells may not take more energy for each
# core cycle than those of the build it was made from. Macros are left out
# of that bar, since their power is assumed.
POWER_FIGURES = ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "switching_power_mw",
                 "internal_power_mw")


def check_power(report, levels, period, base_period):
    print(f"{'level':10} {'figure':20} {'build':>10} {'base':>10} {'ratio':>7}")
    for level, path, base_path in levels:
        figures = level_figures(path)
        base = level_figures(base_path)
        for key in POWER_FIGURES:
            if key not in figures or key not in base:
                fail(f"no figure {key} in {path if key not in figures else base_path}")
            ratio = figures[key] / base[key] if base[key] else float("nan")
            print(f"{level:10} {key:20} {figures[key]:10.3f} {base[key]:10.3f} {ratio:7.3f}")
    for level, path, base_path in levels:
        figures = level_figures(path)
        base = level_figures(base_path)
        energy = (figures["power_mw"] - figures["macro_power_mw"]) * period
        base_energy = (base["power_mw"] - base["macro_power_mw"]) * base_period
        report.check(f"{level} cells' energy for each core cycle, at most the base build's",
                     energy <= base_energy, f"{energy / 1000.0:.2f} pJ against {base_energy / 1000.0:.2f} pJ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", choices=["slvt", "utilization", "channels", "ir", "outline", "flat", "power"])
    parser.add_argument("--shard-def")
    parser.add_argument("--top-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--shard-report")
    parser.add_argument("--top-report")
    parser.add_argument("--results", help="folder of the flat timing sessions")
    parser.add_argument("--record", help="the frozen outline file")
    parser.add_argument("--write", action="store_true", help="write the record instead of comparing")
    parser.add_argument("--min-utilization", type=float, default=MIN_SHARD_UTILIZATION_PCT)
    parser.add_argument("--base-shard-report", help="the shard report of the build compared against")
    parser.add_argument("--base-top-report", help="the top report of the build compared against")
    parser.add_argument("--period-ps", type=float)
    parser.add_argument("--base-period-ps", type=float)
    args = parser.parse_args()

    report = Report()
    if args.target == "ir":
        check_ir(report, args.shard_report, args.top_report)
        report.finish()
    if args.target == "flat":
        check_flat(report, args.results, args.shard_report, args.top_report)
        report.finish()
    if args.target == "power":
        if not args.period_ps or not args.base_period_ps:
            fail("power needs --period-ps and --base-period-ps")
        check_power(report, [("udr_shard", args.shard_report, args.base_shard_report),
                             ("udr_shim", args.top_report, args.base_top_report)],
                    args.period_ps, args.base_period_ps)
        report.finish()

    shard = read_def(args.shard_def)
    print(f"shard layout {args.shard_def}")
    if args.target == "utilization":
        check_utilization(report, shard, read_sizes(args.lef), args.min_utilization)
        report.finish()

    top = read_def(args.top_def)
    print(f"top layout {args.top_def}")
    if args.target == "slvt":
        check_slvt(report, shard, top)
    elif args.target == "channels":
        check_channels(report, top, shard)
    elif args.target == "outline":
        record = outline_record(shard, top, args.shard_def, args.top_def)
        if args.write:
            with open(args.record, "w") as file:
                file.write(dump_record(record))
            print(f"wrote {args.record}: {len(record['udr_shard']['pins'])} shard pins")
        else:
            with open(need(args.record)) as file:
                compare_outline(report, record, json.load(file))
    report.finish()


if __name__ == "__main__":
    main()
