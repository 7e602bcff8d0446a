#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def fail(message):
    sys.exit("signed off: " + message)


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, metavar="FOLDER")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

report = os.path.join(args.signoff, "report.json")
try:
    inputs = json.load(open(report))["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"no inputs in {report}: {error}")

# The run names each input as the checkout saw it, under build/, so a build
# folder given by another path is matched on its level, folder and file.
for path in args.files:
    if not os.path.isfile(path):
        fail(f"missing {path}")
    tail = "/".join(os.path.normpath(path).split(os.sep)[-3:])
    judged = [name for name in inputs if name == path or name.endswith("/" + tail)]
    if not judged:
        fail(f"{path} is not among the inputs of {args.signoff}")
    if digest(path) not in [inputs[name] for name in judged]:
        fail(f"{path} differs from the file that {args.signoff} judged")
    print(f"signed off: {path} as judged by {args.signoff}")
