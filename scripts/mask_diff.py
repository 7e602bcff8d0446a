import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

# Revision B may change metal and via masks from M1 up. V0 and everything
# under it belong to the base layers. Marker layers (cell outlines, text and
# DRC markers) are made by no mask, so they are reported but do not fail. A
# layer that the kit doesn't name fails like a base layer, since nothing
# shows that it is metal.
METAL = re.compile(r"^(M[1-9]|V[1-9])\b")
MARKER = re.compile(r"^(BOUNDARY|TEXT|SRAMDRC|DIEAREA|Die Area|COMP)\b")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# LAYER NAMES
# The kit's layer properties name every drawn layer ("19 / 0 M1 drawing").
# The technology's LEF/DEF map, which the GDS writer uses, adds the layers
# that the properties leave out.
def layer_names(lyt_path):
    if not os.path.isfile(lyt_path):
        fail(f"missing input {lyt_path}")
    names = {}
    technology = tree.parse(lyt_path).getroot()
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            names[(int(layer), int(datatype))] = name
    properties = technology.findtext("layer-properties_file")
    if not properties:
        fail(f"{lyt_path} names no layer properties file")
    lyp_path = os.path.join(os.path.dirname(lyt_path), properties)
    if not os.path.isfile(lyp_path):
        fail(f"missing input {lyp_path}")
    for entry in tree.parse(lyp_path).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        fail(f"no layer names in {lyt_path} or {lyp_path}")
    return names


def layer_class(name):
    if name is None:
        return "unnamed"
    if METAL.match(name):
        return "metal"
    if MARKER.match(name):
        return "marker"
    return "base"


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}); give --top")
        top = tops[0]
    layers = {(info.layer, info.datatype): index
              for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    return layout, top, layers


def texts(top, index):
    if index is None:
        return set()
    found = set()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found.add((text.string, text.x, text.y))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the earlier layout")
    parser.add_argument("after", help="GDS of the later layout")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--top", help="top cell, where a file has more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="report to write as well")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    before, before_top, before_layers = read_gds(args.before, args.top)
    after, after_top, after_layers = read_gds(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    area_unit = before.dbu * before.dbu

    # PER LAYER
    # Both tops go layer by layer into one deep store, which keeps their cell
    # hierarchies rather than flattening the whole block.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(set(before_layers) | set(after_layers)):
        index_before = before_layers.get(key)
        index_after = after_layers.get(key)
        region_before = db.Region(before_top.begin_shapes_rec(index_before), store) \
            if index_before is not None else db.Region()
        region_after = db.Region(after_top.begin_shapes_rec(index_after), store) \
            if index_after is not None else db.Region()
        difference = (region_before ^ region_after).flatten().merged()
        labels = texts(before_top, index_before) ^ texts(after_top, index_after)
        name = names.get(key)
        rows.append({
            "layer": f"{key[0]}/{key[1]}",
            "name": name or "-",
            "class": layer_class(name),
            "area": difference.area() * area_unit,
            "polygons": difference.count(),
            "labels": len(labels),
            "box": difference.bbox(),
            "only": "before" if index_after is None else ("after" if index_before is None else ""),
        })

    # REPORT
    lines = [f"masks of {before_top.name}: {args.before} against {args.after}",
             "",
             f"{'layer':8} {'name':22} {'class':7} {'xor_um2':>12} {'polygons':>9} {'labels':>7}  result"]
    for row in rows:
        changed = row["polygons"] > 0 or row["labels"] > 0
        if not changed:
            result = "same"
        elif row["class"] == "base":
            result = "BASE LAYER CHANGED"
        elif row["class"] == "unnamed":
            result = "UNNAMED LAYER CHANGED"
        else:
            result = "differs"
        if changed and not row["box"].empty():
            box = row["box"]
            result += (f" in ({box.left * before.dbu:.2f} {box.bottom * before.dbu:.2f})"
                       f" ({box.right * before.dbu:.2f} {box.top * before.dbu:.2f})")
        if row["only"]:
            result += f", only in the {row['only']} file"
        lines.append(f"{row['layer']:8} {row['name'][:22]:22} {row['class']:7} {row['area']:12.4f} "
                     f"{row['polygons']:9d} {row['labels']:7d}  {result}")

    changed = [row for row in rows if row["polygons"] > 0 or row["labels"] > 0]
    named = {row["layer"]: row["layer"] if row["name"] == "-" else f"{row['name']} ({row['layer']})" for row in rows}
    refused = [row for row in changed if row["class"] in ("base", "unnamed")]
    lines.append("")
    lines.append(f"{len(changed)} of {len(rows)} layers differ: "
                 + (", ".join(named[row["layer"]] for row in changed) if changed else "none"))
    if refused:
        lines.append("FAIL  base or unnamed layers changed, so the change is not metal-only: "
                     + ", ".join(f"{named[row['layer']]} {row['area']:.4f} um2" for row in refused))
    else:
        lines.append("PASS  no base layer changed")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
