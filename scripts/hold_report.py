#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

INTERFACES = (
    ("north in", r"snd_req_(valid|key|tag)"),
    ("north out", r"snd_req_ready|snd_rsp_"),
    ("south in", r"ack_(valid|key|psn|sack)|rtx_ready"),
    ("south out", r"ack_ready|rtx_(valid|key|psn)"),
    ("APB in", r"apb_p(sel|enable|write|addr|wdata)"),
    ("APB out", r"apb_p(rdata|ready|slverr)"),
    ("scan in", r"scan_in"),
    ("scan out", r"scan_out"),
)


def fail(message):
    sys.exit("hold report: " + message)


def read_rows(path, extra=0):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) == 4 and fields[3] == "unconstrained":
            rows.append(dict(zip(header[:3], fields[:3]), unconstrained=True))
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        for key in header:
            if key.endswith("_ps") and row[key] != "-":
                row[key] = float(row[key])
        rows.append(row)
    return rows


def uncertainty(sdc):
    try:
        match = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)", open(sdc).read())
    except OSError as error:
        fail(f"cannot read {sdc}: {error}")
    if not match:
        fail(f"{sdc}: no hold uncertainty")
    return float(match.group(1))


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


def clock_table(path, required):
    table = {}
    for row in read_rows(path):
        table.setdefault(row["item"], []).append(row)
    for item in required:
        if item not in table:
            fail(f"{path} has no {item.strip()} line")
    return table


# The parts of a hold slack: launch clock, data delay from it, capture clock
# less the pessimism removed, and the library's hold time.
def parts(row, launch, unc):
    if row["launch_pin"] == "-":
        start = row["start_ps"]
    else:
        if row["launch_pin"] not in launch:
            fail(f"no clock arrival for {row['launch_pin']}")
        start = launch[row["launch_pin"]]["early_ps"]
    capture = row["required_ps"] - unc
    return {"launch": start, "data": row["arrival_ps"] - start, "capture": row["capture_ps"],
            "crpr": row["capture_ps"] - capture, "library": row["library_ps"]}


def shard_offsets(results, modes, corners, unc, out):
    lines = []
    table = ["mode\tcorner\tshard\tclass\tendpoints\tworst_diff_ps\tworst_endpoint\tmedian_diff_ps"
             "\talone_worst_ps\tflat_worst_ps\tdiff_at_alone_worst_ps\tflat_start_outside"]
    worst = {"register": None, "port": None, "output": None}
    paths_to = {}
    for mode in modes:
        for corner in corners:
            alone_rows = read_rows(f"{results}/shard_{mode}_{corner}.endpoints.tsv")
            flat_rows = read_rows(f"{results}/flat_{mode}_{corner}.endpoints.tsv")
            outputs = read_rows(f"{results}/flat_{mode}_{corner}.shard_outputs.tsv")
            alone_launch = {row["pin"]: row for row in read_rows(f"{results}/shard_{mode}_{corner}.launch.tsv")}
            flat_launch = {row["pin"]: row for row in read_rows(f"{results}/flat_{mode}_{corner}.launch.tsv")}
            alone_clock = clock_table(f"{results}/shard_{mode}_{corner}.clock.tsv", ["root ", "slew"])
            flat = {row["endpoint"]: row for row in flat_rows}
            shards = sorted({row["shard"] for row in outputs}, key=lambda name: int(re.search(r"\d+", name).group()))
            if not shards:
                fail(f"no shard output in flat_{mode}_{corner}.shard_outputs.tsv")
            flat_outputs = {(row["shard"], row["port"]): row for row in outputs}
            flat_clock = clock_table(f"{results}/flat_{mode}_{corner}.clock.tsv",
                                     ["slew"] + [f"root {shard}" for shard in shards])
            alone_root = alone_clock["root "][0]
            lines.append(f"{mode} {corner}: shard clock pin alone {alone_root['early_ps']:.1f}/"
                         f"{alone_root['late_ps']:.1f} ps (early/late), slew "
                         f"{alone_clock['slew'][0]['early_ps']:.1f}/{alone_clock['slew'][0]['late_ps']:.1f} ps")
            for shard in shards:
                root = flat_clock[f"root {shard}"][0]
                slews = [row for row in flat_clock["slew"] if row["pin"].startswith(shard + "/")]
                if not slews:
                    fail(f"flat_{mode}_{corner}.clock.tsv has no slew at {shard}")
                slew = slews[0]
                lines.append(f"  {shard}: clock pin flat {root['early_ps']:.1f}/{root['late_ps']:.1f} ps, "
                             f"slew {slew['early_ps']:.1f}/{slew['late_ps']:.1f} ps")
                classes = {"register": [], "port": [], "output": []}
                for row in alone_rows:
                    if row["role"] == "output hold":
                        other = flat_outputs.get((shard, row["endpoint"]))
                        kind = "output"
                    else:
                        other = flat.get(f"{shard}/{row['endpoint']}")
                        kind = "register" if "/" in row["start"] else "port"
                    if other is None:
                        fail(f"{mode} {corner}: {shard}/{row['endpoint']} has no flat hold path")
                    classes[kind].append((other["slack_ps"] - row["slack_ps"], row, other))
                for kind, items in classes.items():
                    if not items:
                        continue
                    diff, row, other = min(items, key=lambda item: item[0])
                    alone_worst = min(items, key=lambda item: item[1]["slack_ps"])
                    outside = sum(1 for item in items if not item[2]["start"].startswith(shard + "/"))
                    median = statistics.median(item[0] for item in items)
                    table.append(f"{mode}\t{corner}\t{shard}\t{kind}\t{len(items)}\t{diff:.2f}\t{row['endpoint']}"
                                 f"\t{median:.2f}\t{alone_worst[1]['slack_ps']:.2f}"
                                 f"\t{min(item[2]['slack_ps'] for item in items):.2f}\t{alone_worst[0]:.2f}\t{outside}")
                    if worst[kind] is None or diff < worst[kind][0]:
                        worst[kind] = (diff, mode, corner, shard, row, other)
                    if kind == "register":
                        alone_parts = parts(row, alone_launch, unc)
                        flat_parts = parts(other, flat_launch, unc)
                        delta = {key: flat_parts[key] - alone_parts[key] for key in alone_parts}
                        lines.append(f"    register worst diff {diff:+.2f} ps at {row['endpoint']} (alone "
                                     f"{row['slack_ps']:.2f}, flat {other['slack_ps']:.2f}): launch clock "
                                     f"{delta['launch']:+.2f}, data {delta['data']:+.2f}, capture clock "
                                     f"{delta['capture']:+.2f}, CRPR {delta['crpr']:+.2f}, library "
                                     f"{delta['library']:+.2f} ps")
                        paths_to.setdefault((mode, corner), set()).add(row["endpoint"])
                        paths_to[(mode, corner)].add(alone_worst[1]["endpoint"])
                    else:
                        lines.append(f"    {kind} worst diff {diff:+.2f} ps at {row['endpoint']} (alone "
                                     f"{row['slack_ps']:.2f}, flat {other['slack_ps']:.2f})")
                ranked = sorted(classes["register"] + classes["port"] + classes["output"],
                                key=lambda item: item[1]["slack_ps"])[:10]
                lines.append("    ten worst alone endpoints: diff %+.2f to %+.2f ps" % (
                    min(item[0] for item in ranked), max(item[0] for item in ranked)))
    with open(f"{out}/shard_offsets.tsv", "w") as file:
        file.write("\n".join(table) + "\n")
    for kind, item in worst.items():
        if item:
            lines.append(f"worst {kind} diff over all: {item[0]:+.2f} ps ({item[1]} {item[2]} {item[3]} "
                         f"{item[4]['endpoint']})")
    for (mode, corner), names in sorted(paths_to.items()):
        with open(f"{out}/paths_{mode}_{corner}.txt", "w") as file:
            file.write("\n".join(sorted(names)) + "\n")
    return lines


def port_paths(results, modes, corners, out):
    lines = []
    table = ["port\tinterface\tdirection\tmode\tcorner\tcheck\talone_slack_ps\tflat_slack_ps"
             "\talone_hold_cells_ps\tflat_hold_cells_ps\talone_start\talone_end"]
    groups = {}
    for mode in modes:
        for corner in corners:
            alone = {(row["port"], row["check"]): row for row in read_rows(f"{results}/top_{mode}_{corner}.ports.tsv")}
            flat = {(row["port"], row["check"]): row for row in read_rows(f"{results}/flat_{mode}_{corner}.ports.tsv")}
            if set(alone) != set(flat):
                fail(f"{mode} {corner}: the top alone and flat list different ports")
            for key, row in sorted(alone.items()):
                other = flat[key]
                if row.get("unconstrained") or other.get("unconstrained"):
                    continue
                port, check = key
                name = interface(port)
                table.append(f"{port}\t{name}\t{row['direction']}\t{mode}\t{corner}\t{check}\t{row['slack_ps']:.2f}"
                             f"\t{other['slack_ps']:.2f}\t{row['hold_cells_ps']:.2f}\t{other['hold_cells_ps']:.2f}"
                             f"\t{row['start']}\t{row['endpoint']}")
                group = groups.setdefault((name, mode, corner, check), [])
                group.append((row, other))
            if not any(key[1:3] == (mode, corner) for key in groups):
                fail(f"{mode} {corner}: no constrained port path in the top's tables")
    with open(f"{out}/ports.tsv", "w") as file:
        file.write("\n".join(table) + "\n")

    lines.append("interface   mode  corner check  alone_worst  flat_worst  median_flat_minus_alone  "
                 "hold_cells_on_worst_alone  worst_without_cells  worst_alone_port")
    for (name, mode, corner, check), items in sorted(groups.items()):
        row, other = min(items, key=lambda item: item[0]["slack_ps"])
        flat_worst = min(item[1]["slack_ps"] for item in items)
        median = statistics.median(item[1]["slack_ps"] - item[0]["slack_ps"] for item in items)
        sign = -1 if check == "min" else 1
        without = min(item[0]["slack_ps"] + sign * item[0]["hold_cells_ps"] for item in items)
        lines.append(f"{name:11s} {mode:5s} {corner:6s} {'hold' if check == 'min' else 'setup':6s} "
                     f"{row['slack_ps']:11.2f} {flat_worst:11.2f} {median:+24.2f} {row['hold_cells_ps']:26.2f} "
                     f"{without:20.2f}  {row['port']}")
    return lines


def references(results, modes, corners, out):
    lines = []
    table = ["mode\tcorner\talone_pin\talone_early_ps\talone_mean_ps\tflat_pin\tflat_early_ps\tflat_mean_ps"
             "\talone_register_mean_ps\tflat_register_mean_ps\tinput_hold_offset_ps\toutput_hold_offset_ps"]
    for mode in modes:
        for corner in corners:
            alone = clock_table(f"{results}/top_{mode}_{corner}.clock.tsv", ["reference", "mean"])
            flat = clock_table(f"{results}/flat_{mode}_{corner}.clock.tsv", ["reference", "mean"])
            a = alone["reference"][0]
            f = flat["reference"][0]
            offset = f["early_ps"] - a["early_ps"]
            table.append(f"{mode}\t{corner}\t{a['pin']}\t{a['early_ps']:.2f}\t{a['mean_ps']:.2f}\t{f['pin']}"
                         f"\t{f['early_ps']:.2f}\t{f['mean_ps']:.2f}"
                         f"\t{alone['mean'][0]['mean_ps']:.2f}\t{flat['mean'][0]['mean_ps']:.2f}"
                         f"\t{offset:+.2f}\t{-offset:+.2f}")
            lines.append(f"{mode} {corner}: top alone {a['pin']} early {a['early_ps']:.1f} ps (register mean "
                         f"{alone['mean'][0]['mean_ps']:.1f}); flat {f['pin']} early {f['early_ps']:.1f} ps "
                         f"(register mean {flat['mean'][0]['mean_ps']:.1f}); hold offset inputs {offset:+.1f} ps, outputs {-offset:+.1f} ps")
    with open(f"{out}/references.tsv", "w") as file:
        file.write("\n".join(table) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--shard-sdc", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    unc = uncertainty(arguments.shard_sdc)

    lines = ["SHARD HOLD, FLAT MINUS ALONE"]
    lines += shard_offsets(arguments.results, modes, corners, unc, arguments.results)
    lines += ["", "TOP PORT PATHS"]
    lines += port_paths(arguments.results, modes, corners, arguments.results)
    lines += ["", "PORT REFERENCE"]
    lines += references(arguments.results, modes, corners, arguments.results)
    with open(f"{arguments.results}/summary.txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
