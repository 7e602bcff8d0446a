#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    sys.exit("slack compare: " + message)


def endpoints(path):
    table = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split()[:3] != ["endpoint", "setup_ps", "hold_ps"]:
        fail(f"{path} has no endpoint table")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            table[words[0].replace("\\", "")] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unread line: {line}")
    if not table:
        fail(f"{path} lists no endpoint")
    return table


def worst_paths(path, count):
    with open(path) as file:
        lines = file.read().splitlines()
    paths = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            paths.append((float(words[0]), words[2], words[3]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unread line: {line}")
    if not paths:
        fail(f"{path} lists no path")
    return paths[:count]


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="endpoint table of the earlier revision")
parser.add_argument("--after", required=True, help="endpoint table of the new revision")
parser.add_argument("--paths", type=int, default=10)
args = parser.parse_args()

before = endpoints(args.before)
after = endpoints(args.after)
missing = sorted(set(before) ^ set(after))
if missing:
    fail(f"endpoints in one table only: {' '.join(missing[:5])}")

print(f"{len(after)} endpoints in the fan-out of the changed nets (ps)")
print(f"{'endpoint':58} {'setup before':>12} {'after':>7} {'hold before':>12} {'after':>7}")
for name in sorted(after, key=lambda name: after[name][0]):
    print(f"{name:58} {before[name][0]:12.1f} {after[name][0]:7.1f} {before[name][1]:12.1f} {after[name][1]:7.1f}")
print()
print("worst paths of the level (setup, ps)")
for old, new in zip(worst_paths(args.before + ".worst", args.paths), worst_paths(args.after + ".worst", args.paths)):
    print(f"{old[0]:7.1f} {old[2]:52} | {new[0]:7.1f} {new[2]}")

negative = [name for name, (setup, hold) in after.items() if setup < 0 or hold < 0]
if negative:
    fail(f"{len(negative)} endpoints miss timing after the change: {' '.join(sorted(negative)[:5])}")
print("slack compare: PASS")
