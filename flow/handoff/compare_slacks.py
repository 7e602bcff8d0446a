import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["sdc", "model"])
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--flat", action="append", default=[])
parser.add_argument("--skip", action="append", default=[])
parser.add_argument("--record", action="append", default=[])
parser.add_argument("pairs", nargs="+")
args = parser.parse_args()


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0] != ["kind", "name", "setup", "hold"]:
        sys.exit(f"compare: {path} has no slack table")
    for row in rows[1:]:
        if len(row) != 4:
            sys.exit(f"compare: unparsed line in {path}: {row}")
        kind, name, setup, hold = row
        slacks[(kind, name)] = {"setup": setup, "hold": hold}
    if ("worst", "design") not in slacks:
        sys.exit(f"compare: {path} has no worst slack")
    return slacks


def value(text):
    return None if text == "-" else float(text)


# Every pair is LABEL=REFERENCE:CHECKED. For the constraints both sides must
# agree within the limit either way. For a model only its optimism counts:
# a slack above the block's, or a check that the model leaves out. A record
# pair is compared the same way, but what it has over the limit is listed
# without failing the check.
lines = []
failed = []
noted = []
for pair, judged in [(pair, True) for pair in args.pairs] + [(pair, False) for pair in args.record]:
    over = failed if judged else noted
    label, paths = pair.split("=", 1)
    reference_path, checked_path = paths.split(":", 1)
    reference = read_slacks(reference_path)
    checked = read_slacks(checked_path)
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    optimistic = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = 0
    for key, sides in reference.items():
        kind, name = key
        if kind == "clock" or (args.kind == "model" and kind != "port"):
            continue
        if f"{label.split('.')[0]}:{name}" in args.skip:
            continue
        if key not in checked:
            over.append(f"{label}: {kind} {name} missing from {checked_path}")
            continue
        for side in ("setup", "hold"):
            expected = value(sides[side])
            found = value(checked[key][side])
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                if args.kind == "model" and found is not None:
                    continue
                over.append(f"{label}: {side} at {name} is {checked[key][side]}, against {sides[side]}")
                continue
            compared += 1
            difference = found - expected
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, name)
            if difference > optimistic[side][0]:
                optimistic[side] = (difference, name)
            if args.kind == "sdc" and abs(difference) > args.limit:
                over.append(f"{label}: {side} at {name} differs by {difference:+.3f} ps")
            if args.kind == "model" and difference > args.limit:
                over.append(f"{label}: {side} at {name} optimistic by {difference:+.3f} ps")
    if not compared:
        failed.append(f"{label}: nothing compared")
    shown = worst if args.kind == "sdc" else optimistic
    lines.append(f"{label:<24}{compared:>6}  setup {shown['setup'][0]:+8.3f} {shown['setup'][1]:<28}"
                 f"hold {shown['hold'][0]:+8.3f} {shown['hold'][1]}")
    if args.kind == "sdc":
        lines.append(f"{'':<30}worst setup {reference[('worst', 'design')]['setup']} and "
                     f"{checked[('worst', 'design')]['setup']} ps, hold {reference[('worst', 'design')]['hold']} "
                     f"and {checked[('worst', 'design')]['hold']} ps")

# The flat timing run of the hand-off, for comparison only.
for entry in args.flat:
    label, path = entry.split("=", 1)
    with open(path) as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if len(rows) != 2 or rows[0][:4] != ["mode", "corner", "setup_ns", "hold_ns"]:
        sys.exit(f"compare: {path} is no flat timing result")
    lines.append(f"{label:<24}hand-off flat timing: setup {float(rows[1][2]) * 1000:.1f} ps, "
                 f"hold {float(rows[1][3]) * 1000:.1f} ps")

heading = "constraints resolved against plain" if args.kind == "sdc" else "model against block, optimism"
with open(args.report, "w") as report:
    report.write(f"{heading}, limit {args.limit} ps\n")
    report.write("\n".join(lines) + "\n")
    for line in noted:
        report.write(f"RECORD {line}\n")
    for line in failed:
        report.write(f"FAIL {line}\n")
    report.write(("FAIL" if failed else "PASS") + "\n")

print("\n".join(lines))
if noted:
    print(f"RECORD {len(noted)} differences over {args.limit} ps in record pairs, not judged, see {args.report}")
for line in failed[:20]:
    print(f"FAIL {line}")
if failed:
    print(f"FAIL {len(failed)} differences over {args.limit} ps, see {args.report}")
    sys.exit(1)
print(f"PASS {args.kind} within {args.limit} ps")
