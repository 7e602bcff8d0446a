#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# An ASAP7 cell name is a function, a drive (x1, x2p67, xp33) and a Vt suffix.
CELL_NAME = re.compile(r"^(?P<function>.+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<tag>[A-Za-z]*)_(?P<suffix>ASAP7_\w+)$")
BANNED_FAMILIES = ("AOI333", "OAI333", "AO333", "OA333")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise SystemExit("banned_cells.py: no cells in %s" % " ".join(paths))
    return sizes


def drive_value(drive):
    return float("0." + drive[1:]) if drive.startswith("p") else float(drive.replace("p", "."))


def classify(cells):
    """Map each banned cell to its replacement, or None where no variant is allowed."""
    families = {}
    for name in cells:
        match = CELL_NAME.match(name)
        if match:
            # A letter after the drive (BUFx12f, ICGx4DC) keeps the cell in its function's family.
            key = (match["function"], match["suffix"])
            families.setdefault(key, []).append((drive_value(match["drive"]), name))
    banned = {}
    for (function, suffix), members in families.items():
        if function in BANNED_FAMILIES:
            for _, name in members:
                banned[name] = None
            continue
        allowed = sorted(member for member in members if member[0] >= 1.0)
        if not allowed:
            continue
        for drive, name in members:
            if drive < 1.0:
                banned[name] = allowed[0][1]
    return banned


def count_instances(path, cells):
    counts = Counter()
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
            if match.group(1) in cells:
                counts[match.group(1)] += 1
    else:
        for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", text, re.M):
            if match.group(1) in cells:
                counts[match.group(1)] += 1
    if not counts:
        raise SystemExit("banned_cells.py: no kit cell instances in %s" % path)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count instances of cells that the kit update bans.")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF of the kit (repeat)")
    parser.add_argument("--max", type=int, default=None, help="fail if more banned instances than this")
    parser.add_argument("designs", nargs="+", help="netlists (.v) or DEF files")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        banned = classify(sizes)
        total = 0
        for path in args.designs:
            counts = count_instances(path, sizes)
            rows = sorted((cell, count) for cell, count in counts.items() if cell in banned)
            found = sum(count for _, count in rows)
            growth = 0.0
            print("%s: %d banned of %d instances" % (path, found, sum(counts.values())))
            if rows:
                print("  %-28s %7s  %-28s %10s" % ("cell", "count", "replacement", "growth um2"))
            for cell, count in rows:
                replacement = banned[cell]
                if replacement is None:
                    print("  %-28s %7d  %-28s %10s" % (cell, count, "(none allowed)", "-"))
                    continue
                extra = count * (sizes[replacement] - sizes[cell])
                growth += extra
                print("  %-28s %7d  %-28s %10.3f" % (cell, count, replacement, extra))
            print("  area growth %.3f um2" % growth)
            total += found
    except OSError as error:
        print("banned_cells.py: %s" % error, file=sys.stderr)
        return 1

    if args.max is not None and total > args.max:
        print("banned_cells.py: %d banned instances, at most %d allowed" % (total, args.max), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
