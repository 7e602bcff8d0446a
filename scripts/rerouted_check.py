#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    sys.exit("rerouted: " + message)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="sign-off report.json of the metal-only revision")
parser.add_argument("--list", required=True, help="the route's list: route, trim or move NET, a move with its reason")
parser.add_argument("--changes", required=True, help="the held route's report of the nets whose wires changed")
args = parser.parse_args()

# SIGN-OFF
try:
    frozen = json.load(open(args.report))["checks"]["frozen"]
    rerouted = frozen["figures"]["nets_rerouted"]["value"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no nets_rerouted figure in {args.report}: {error}")
if not isinstance(rerouted, int):
    fail(f"nets_rerouted in {args.report} is {rerouted!r}")

# ROUTE LIST
kinds = {}
reasons = {}
for number, line in enumerate(open(args.list), 1):
    words = line.split(None, 2)
    if not words:
        continue
    if words[0] in ("route", "trim") and len(words) == 2:
        kinds.setdefault(words[1], set()).add(words[0])
    elif words[0] == "move" and len(words) == 3:
        kinds.setdefault(words[1], set()).add("move")
        reasons[words[1]] = words[2].strip()
    else:
        fail(f"{args.list}:{number}: unread line: {line.rstrip()}")
if not kinds:
    fail(f"{args.list} lists no net")

# CHANGED WIRES
changed = []
header = None
for number, line in enumerate(open(args.changes), 1):
    match = re.match(r"nets: \d+ at the start, \d+ now, (\d+) changed \((\d+) not listed\)$", line.strip())
    if match:
        header = (int(match.group(1)), int(match.group(2)))
        continue
    words = line.split()
    if len(words) >= 2 and words[1] in ("route", "trim", "move", "route+trim", "trim+move", "route+move"):
        changed.append(words[0])
if header is None:
    fail(f"no count of changed nets in {args.changes}")
if header[0] != len(changed):
    fail(f"{args.changes} counts {header[0]} changed nets and lists {len(changed)}")
if header[1] != 0:
    fail(f"{args.changes}: {header[1]} changed nets are not in the list")
outside = [name for name in changed if name not in kinds]
if outside:
    fail(f"changed nets outside the list: {' '.join(outside)}")
unchanged = [name for name, kind in kinds.items() if kind & {"route", "trim"} and name not in changed]
if unchanged:
    fail(f"listed nets whose wires did not change: {' '.join(unchanged)}")

moved = [name for name in changed if kinds[name] == {"move"}]
patched = len(changed) - len(moved)
print(f"rerouted: sign-off {rerouted} nets; the patch changed {patched} and {len(moved)} held nets moved")
for name in moved:
    print(f"rerouted: {name} moved: {reasons[name]}")
if rerouted != len(changed):
    fail(f"sign-off counts {rerouted} rerouted nets, the held route {len(changed)}")
print("rerouted: PASS")
