import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--hold-model", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"hold arcs: unbalanced group at offset {start}")


def hold_groups(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"hold arcs: no pin {pin}")
    end = group_end(text, start)
    groups = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        begin = start + match.start()
        finish = group_end(text, begin)
        if re.search(r"timing_type : hold_\w+;", text[begin:finish]):
            groups.append((begin, finish))
    return groups


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{", text):
        body = text[match.end():group_end(text, match.start())]
        found[match.group(1)] = body
    return found


# Only the hold groups of the listed pins are replaced. A template of the
# second model is matched by its axes, and added under a new name where the
# first model has none alike.
model = open(args.model).read()
hold_model = open(args.hold_model).read()
model_templates = templates(model)
hold_templates = templates(hold_model)
by_body = {body: name for name, body in model_templates.items()}
added = []
renamed = {}
for name, body in hold_templates.items():
    if body not in by_body:
        by_body[body] = f"hold_{name}"
        added.append(f"  lu_table_template(hold_{name}) {{{body}\n")
    renamed[name] = by_body[body]

pins = open(args.pins).read().split()
replaced = 0
for pin in pins:
    old = hold_groups(model, pin)
    new = hold_groups(hold_model, pin)
    if len(old) != len(new):
        sys.exit(f"hold arcs: {pin} has {len(old)} hold arcs against {len(new)}")
    for (begin, finish), (new_begin, new_finish) in reversed(list(zip(old, new))):
        group = re.sub(r"\((\w+)\) \{", lambda match: f"({renamed.get(match.group(1), match.group(1))}) {{",
                       hold_model[new_begin:new_finish])
        model = model[:begin] + group + model[finish:]
        replaced += 1
if not replaced:
    sys.exit("hold arcs: no hold arc replaced")
if added:
    first = re.search(r"\n\s*lu_table_template\(", model)
    if not first:
        sys.exit("hold arcs: no template in the model")
    model = model[:first.start() + 1] + "".join(added) + model[first.start() + 1:]
with open(args.out, "w") as file:
    file.write(model)
print(f"hold arcs: {replaced} hold arcs of {len(pins)} data inputs taken from {args.hold_model}")
