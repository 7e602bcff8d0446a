import argparse
import hashlib
import json
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--signoff", action="append", default=[])
parser.add_argument("--judged", action="append", default=[])
parser.add_argument("--flat", required=True)
parser.add_argument("--made", action="append", default=[])
parser.add_argument("--allow-stale", action="store_true")
parser.add_argument("files", nargs="+")
args = parser.parse_args()


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def fail(lines):
    for line in lines:
        print(f"hand-off: {line}")
    sys.exit(1)


files = [entry.split("=", 1) for entry in args.files]
made = dict(entry.split("=", 1) for entry in args.made)
judged = [entry.split("=", 1) for entry in args.judged]

# SOURCES
missing = [source for _, source in files if not os.path.isfile(source)]
missing += [path for _, path in judged if not os.path.isfile(path)]
missing += [f"{folder}/report.json" for folder in args.signoff
            if not os.path.isfile(f"{folder}/report.json")]
if missing:
    fail([f"missing {path}" for path in missing])

# AS SIGNED OFF
# Every shipped file and layout that a sign-off run read must be the one it
# judged, or the reports would describe another layout. Each level's own
# layouts must be among its inputs.
stale = []
hashes = {}
for folder in args.signoff:
    inputs = json.load(open(f"{folder}/report.json"))["inputs"]
    for path in [path for level, path in judged if level == folder]:
        if path not in inputs:
            stale.append(f"{path} is not among the inputs of {folder}")
    for path in dict.fromkeys([source for _, source in files] + [path for _, path in judged]):
        if path in inputs:
            hashes.setdefault(path, digest(path))
            if hashes[path] != inputs[path]:
                stale.append(f"{path} differs from the file that {folder} judged")

# The flat timing run reads the sign-off runs' netlists and parasitics and
# records no checksums, so it has to be younger than both.
for folder in args.signoff:
    for name in ("layout/final.v", "parasitics/SS.spef"):
        path = f"{folder}/{name}"
        if not os.path.isfile(path):
            fail([f"missing {path}"])
        for _, source in files:
            if source.startswith(args.flat + "/") and os.path.getmtime(source) < os.path.getmtime(path):
                stale.append(f"{source} is older than {path}")

# EXTRACTION RULES
for folder in args.signoff:
    log = f"{folder}/parasitics/SS.log"
    if not os.path.isfile(log):
        fail([f"missing {log}"])
    found = re.search(r"Reading extraction model file (\S+) \.\.\.", open(log).read())
    if not found:
        fail([f"{log} names no extraction rules"])
    if os.path.realpath(found.group(1)) != os.path.realpath(args.rules):
        fail([f"{folder} extracted with {found.group(1)}, not {args.rules}"])

if stale and not args.allow_stale:
    fail(stale + ["rerun sign-off on these layouts, or set HANDOFF_ALLOW_STALE=1 to ship them marked"])

# COPY
partial = f"{args.work}/partial"
shutil.rmtree(partial, ignore_errors=True)
for target, source in files:
    path = f"{partial}/{target}"
    os.makedirs(os.path.dirname(path), exist_ok=True)
    shutil.copyfile(source, path)

width = max(len(target) for target, _ in files) + 2
with open(f"{partial}/MANIFEST", "w") as manifest:
    for target, source in files:
        manifest.write(f"{target:<{width}}{made.get(target, source)}\n")
    if stale:
        manifest.write("\nNot as signed off:\n")
        for line in stale:
            manifest.write(f"{line}\n")

shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
os.rename(partial, args.out)

for line in stale:
    print(f"hand-off: STALE {line}")
print(f"hand-off: {len(files)} files in {args.out}")
