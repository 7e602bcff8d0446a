#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import shutil
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from banned_cells import BANNED_FAMILIES, classify, read_lef_sizes  # noqa: E402

CAP_SCALE = 1.12
SCALED_LEVELS = range(1, 8)  # M1 to M7
LAYER_NAMES = {level: "M%d" % level for level in range(1, 10)}
LAYER_NAMES[10] = "Pad"
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
LAYER_RC = "setRC.tcl"
RULES = "rcx_patterns.rules"
BAN_LIST = "banned_cells.txt"
BAN_TCL = "banned_cells.tcl"
TOLERANCE = 1e-6

RULE_TEXT = textwrap.fill(
    "Banned cells: every fractional-drive (xp) cell whose function also comes at x1 or above in the same "
    "Vt flavour, and every drive of the 333 functions %s and %s. A name without a drive (FILLER, TAPCELL, "
    "TAPCELL_WITH_FILLER) is never banned and never counts as a larger drive, so FILLERxp5, the HB*xp67 "
    "hold buffers and the other xp cells without a whole drive stay legal."
    % (", ".join(BANNED_FAMILIES[:-1]), BANNED_FAMILIES[-1]), 78)


class KitError(Exception):
    pass


# LAYER RC
SET_LAYER_RC = re.compile(r"^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)\s*$")
SET_WIRE_RC = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$")
SET_VIA_RC = re.compile(r"^set_layer_rc -via (V\d+) -resistance (\S+)\s*$")


def read_layer_rc(path):
    """Return (line index, name, resistance, capacitance, scaled) for every RC command."""
    rows = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = SET_LAYER_RC.match(text)
        if match:
            level = int(match[1][1:])
            rows.append((index, match[1], float(match[2]), float(match[3]), level in SCALED_LEVELS))
            continue
        match = SET_WIRE_RC.match(text)
        if match:
            # Both wire estimates are averages of M2 to M7.
            rows.append((index, "wire " + match[1], float(match[2]), float(match[3]), True))
            continue
        match = SET_VIA_RC.match(text)
        if match:
            rows.append((index, match[1], float(match[2]), None, False))
            continue
        raise KitError("%s:%d: unparsed line: %s" % (path, index + 1, text))
    if not rows:
        raise KitError("%s: no RC commands" % path)
    return lines, rows


def scale_layer_rc(source, target):
    lines, rows = read_layer_rc(source)
    for index, _, _, capacitance, scaled in rows:
        if scaled:
            words = lines[index].split()
            words[words.index("-capacitance") + 1] = "%.6E" % (capacitance * CAP_SCALE)
            lines[index] = " ".join(words)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


# EXTRACTION RULES
# OpenRCX rules: a "Metal N KIND ..." header names the wire's own routing
# level N, then each "DIST count C width W" table has C rows of
# "spacing coupling fringe resistance". Columns 1 and 2 are capacitances in
# OVER, UNDER, OVERUNDER and DIAGUNDER tables. RESOVER tables hold only
# spacings and a resistance, so nothing in them is scaled.
METAL_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?$")
FIXED_LINES = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d.\s]+|"
                         r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:[\d.\s]*|END DIST)$")
DIST_HEADER = re.compile(r"^DIST count (\d+) width (\S+)$")
CAP_COLUMNS = (1, 2)


def read_rules(path):
    """Return the lines and one record per data row: (line index, level, table, words)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    rows = []
    level = table = None
    remaining = 0
    for index, line in enumerate(lines):
        text = line.strip()
        if remaining:
            words = text.split()
            if len(words) != 4:
                raise KitError("%s:%d: expected four numbers: %s" % (path, index + 1, text))
            for word in words:
                float(word)
            rows.append((index, level, table, words))
            remaining -= 1
            continue
        if not text:
            continue
        match = METAL_HEADER.match(text)
        if match:
            level = int(match[1])
            table = text[len("Metal %s " % match[1]):]
            continue
        match = DIST_HEADER.match(text)
        if match:
            if level is None:
                raise KitError("%s:%d: table before any Metal header" % (path, index + 1))
            remaining = int(match[1])
            continue
        if FIXED_LINES.match(text):
            continue
        raise KitError("%s:%d: unparsed line: %s" % (path, index + 1, text))
    if remaining:
        raise KitError("%s: last table is short by %d rows" % (path, remaining))
    if not rows:
        raise KitError("%s: no tables" % path)
    return lines, rows


def has_capacitance(level, table):
    return level in SCALED_LEVELS and not table.startswith("RESOVER")


def scale_rules(source, target):
    lines, rows = read_rules(source)
    for index, level, table, words in rows:
        if has_capacitance(level, table):
            for column in CAP_COLUMNS:
                value = float(words[column])
                if value != 0.0:
                    words[column] = "%.9g" % (value * CAP_SCALE)
            lines[index] = " ".join(words)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


# BANNED CELLS
def banned_cells(kit):
    return sorted(classify(read_lef_sizes([os.path.join(kit, lef) for lef in CELL_LEFS])))


def write_ban_list(kit, copy):
    names = banned_cells(kit)
    with open(os.path.join(copy, BAN_LIST), "w") as handle:
        handle.write("".join(name + "\n" for name in names))
    with open(os.path.join(copy, BAN_TCL), "w") as handle:
        handle.write("set kit_banned_cells {\n%s}\n" % "".join("    %s\n" % name for name in names))
    return names


# VERIFY
def ratio_failure(where, term, before, after, expected):
    if before == 0.0:
        if after != 0.0:
            return "%s: %s %g -> %g, expected 0" % (where, term, before, after)
        return None
    ratio = after / before
    if abs(ratio - expected) > TOLERANCE * expected:
        return "%s: %s %g -> %g, ratio %.4f, expected %.2f" % (where, term, before, after, ratio, expected)
    return None


def verify_layer_rc(kit, copy):
    _, before = read_layer_rc(os.path.join(kit, LAYER_RC))
    _, after = read_layer_rc(os.path.join(copy, LAYER_RC))
    failures = []
    if [row[1] for row in before] != [row[1] for row in after]:
        return ["%s: the RC commands differ from the kit's" % LAYER_RC]
    for old, new in zip(before, after):
        where = "%s %s" % (LAYER_RC, old[1])
        failures.append(ratio_failure(where, "resistance", old[2], new[2], 1.0))
        if old[3] is not None:
            failures.append(ratio_failure(where, "capacitance", old[3], new[3], CAP_SCALE if old[4] else 1.0))
    return [failure for failure in failures if failure]


def verify_rules(kit, copy):
    before_lines, before = read_rules(os.path.join(kit, RULES))
    after_lines, after = read_rules(os.path.join(copy, RULES))
    failures = []
    if len(before_lines) != len(after_lines) or len(before) != len(after):
        return ["%s: %d lines and %d rows, the kit has %d and %d"
                % (RULES, len(after_lines), len(after), len(before_lines), len(before))]
    data_lines = {row[0] for row in before}
    for index, (old, new) in enumerate(zip(before_lines, after_lines)):
        if index not in data_lines and old != new:
            failures.append("%s:%d: header differs: %s" % (RULES, index + 1, new.strip()))
    for (index, level, table, old), (_, _, _, new) in zip(before, after):
        where = "%s:%d Metal %d %s" % (RULES, index + 1, level, table)
        expected = CAP_SCALE if has_capacitance(level, table) else 1.0
        for column, term in enumerate(("spacing", "coupling", "fringe", "resistance")):
            failures.append(ratio_failure(where, term, float(old[column]), float(new[column]),
                                          expected if column in CAP_COLUMNS else 1.0))
    return [failure for failure in failures if failure]


def verify_other_files(kit, copy):
    failures = []
    skipped = {LAYER_RC, RULES}
    for root, folders, files in os.walk(kit):
        for name in folders + files:
            source = os.path.join(root, name)
            relative = os.path.relpath(source, kit)
            target = os.path.join(copy, relative)
            if relative in skipped:
                continue
            if os.path.islink(source):
                if not os.path.islink(target) or os.readlink(target) != os.readlink(source):
                    failures.append("%s: link differs from the kit's" % relative)
            elif os.path.isdir(source):
                if not os.path.isdir(target):
                    failures.append("%s: folder missing" % relative)
            elif not os.path.isfile(target):
                failures.append("%s: missing" % relative)
            elif not filecmp.cmp(source, target, shallow=False):
                failures.append("%s: differs from the kit's" % relative)
    return failures


def verify_ban_list(kit, copy):
    path = os.path.join(copy, BAN_LIST)
    if not os.path.isfile(path):
        return ["%s: missing" % BAN_LIST]
    with open(path) as handle:
        listed = handle.read().split()
    if listed != banned_cells(kit):
        return ["%s: differs from the rule applied to the kit's cell LEFs" % BAN_LIST]
    return []


def verify(kit, copy):
    failures = []
    for check in (verify_layer_rc, verify_rules, verify_other_files, verify_ban_list):
        try:
            failures += check(kit, copy)
        except (KitError, OSError, ValueError) as error:
            failures.append("%s: %s" % (check.__name__, error))
    return failures


# REPORT
def layer_rc_table(kit, copy):
    _, before = read_layer_rc(os.path.join(kit, LAYER_RC))
    _, after = read_layer_rc(os.path.join(copy, LAYER_RC))
    lines = ["Layer RC (%s), capacitance in the platform's units" % LAYER_RC,
             "  %-12s %12s %12s %12s %7s" % ("layer", "resistance", "cap before", "cap after", "ratio")]
    for old, new in zip(before, after):
        if old[3] is None:
            lines.append("  %-12s %12.4E %12s %12s %7s" % (old[1], old[2], "-", "-", "-"))
        else:
            lines.append("  %-12s %12.4E %12.5E %12.5E %7.3f" % (old[1], old[2], old[3], new[3], new[3] / old[3]))
    return lines


def rules_table(kit, copy):
    _, before = read_rules(os.path.join(kit, RULES))
    _, after = read_rules(os.path.join(copy, RULES))
    summary = {}
    for (_, level, table, old), (_, _, _, new) in zip(before, after):
        entry = summary.setdefault(level, {"tables": set(), "rows": 0, "terms": [0, 0], "ratios": [], "first": None})
        if table.startswith("RESOVER"):
            continue
        entry["tables"].add(table)
        entry["rows"] += 1
        for position, column in enumerate(CAP_COLUMNS):
            if float(old[column]) != 0.0:
                entry["terms"][position] += 1
                entry["ratios"].append(float(new[column]) / float(old[column]))
        if table == "OVER 0" and entry["first"] is None:
            entry["first"] = (old, new)
    lines = ["Extraction rules (%s), capacitance tables only; a row is spacing, coupling, fringe, resistance" % RULES,
             "  %-5s %6s %5s %8s %7s %13s  %s" % ("layer", "tables", "rows", "coupling", "fringe", "ratio",
                                                "first row of OVER 0, coupling and fringe before -> after")]
    for level in sorted(summary):
        entry = summary[level]
        ratios = entry["ratios"] or [1.0]
        first = "-"
        if entry["first"]:
            old, new = entry["first"]
            first = "%s %s -> %s %s" % (old[1], old[2], new[1], new[2])
        lines.append("  %-5s %6d %5d %8d %7d %6.3f-%6.3f  %s" % (
            LAYER_NAMES.get(level, str(level)), len(entry["tables"]), entry["rows"], entry["terms"][0],
            entry["terms"][1], min(ratios), max(ratios), first))
    return lines


def ban_table(names):
    by_vt = {}
    for name in names:
        vt = name.rsplit("_", 1)[1]
        by_vt.setdefault(vt, []).append(name.split("_ASAP7")[0])
    lines = [RULE_TEXT, "", "%d banned cells, %s" % (
        len(names), ", ".join("%d %s" % (len(cells), vt) for vt, cells in sorted(by_vt.items())))]
    for vt, cells in sorted(by_vt.items()):
        lines.append("  %s: %s" % (vt, " ".join(cells)))
    return lines


# MAIN
def build(kit, out):
    copy = os.path.join(out, os.path.basename(os.path.normpath(kit)))
    work = copy + ".new"
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(out, exist_ok=True)
    shutil.copytree(kit, work, symlinks=True)
    for root, folders, files in os.walk(work):
        for name in folders + files:
            path = os.path.join(root, name)
            if not os.path.islink(path):
                os.chmod(path, os.stat(path).st_mode | 0o200)
    scale_layer_rc(os.path.join(kit, LAYER_RC), os.path.join(work, LAYER_RC))
    scale_rules(os.path.join(kit, RULES), os.path.join(work, RULES))
    names = write_ban_list(kit, work)

    failures = verify(kit, work)
    if failures:
        return failures, []
    if os.path.exists(copy):
        shutil.rmtree(copy)
    os.rename(work, copy)

    report = ["Kit update of %s in %s" % (kit, copy), ""]
    report += ban_table(names) + [""]
    report += layer_rc_table(kit, copy) + [""]
    report += rules_table(kit, copy) + [""]
    report.append("verified: every M1 to M7 capacitance term is %.2f times the kit's, "
                  "every other value and file is the kit's" % CAP_SCALE)
    with open(os.path.join(out, "kit_update.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return [], report


def main():
    parser = argparse.ArgumentParser(description="Apply the kit's late library update to a copy of the kit.")
    parser.add_argument("--kit", required=True, help="installed platform folder")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="build the updated copy under this folder")
    action.add_argument("--verify", metavar="COPY", help="only compare an existing copy with the kit")
    args = parser.parse_args()

    try:
        if args.verify:
            failures = verify(args.kit, args.verify)
            report = []
        else:
            failures, report = build(args.kit, args.out)
    except (KitError, OSError, ValueError) as error:
        print("kit_update.py: %s" % error, file=sys.stderr)
        return 1

    if failures:
        for failure in failures[:20]:
            print("FAIL %s" % failure)
        if len(failures) > 20:
            print("FAIL ... and %d more" % (len(failures) - 20))
        print("kit_update.py: %d values or files differ from the update" % len(failures))
        return 1
    print("\n".join(report) if report else "verified: %s is the updated kit" % args.verify)
    return 0


if __name__ == "__main__":
    sys.exit(main())
