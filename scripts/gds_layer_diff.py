#!/usr/bin/env python3
"""Area of BASE xor CHANGED on every GDS layer of the flattened top cell."""

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 3
TILE_UM = 20.0
DEFAULT_LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                        "platforms/asap7/KLayout/asap7.lyp")


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            names[(int(source.group(1)), int(source.group(2)))] = name.strip()
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{path}: {len(tops)} top cells, name one with --top")
        top_name = tops[0].name
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path}: no cell {top_name}")
    return layout, top


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Labels have no area, so they are compared as a set of strings and places.
def texts(top, index):
    if index is None:
        return set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        super().__init__()
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def compare(base_path, changed_path, top_name, names):
    base, base_top = read_layout(base_path, top_name)
    changed, changed_top = read_layout(changed_path, top_name or base_top.name)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {base.dbu} and {changed.dbu}")

    # Flat xor in tiles, all layers in one pass. Each tile's area is clipped to the
    # tile, so shapes that cross a tile edge count once.
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = base.dbu
    base_layers = layers(base)
    changed_layers = layers(changed)
    keys = sorted(set(base_layers) | set(changed_layers))
    sums = {}
    for key in keys:
        suffix = f"{key[0]}_{key[1]}"
        for prefix, top, indexes in (("base", base_top, base_layers), ("changed", changed_top, changed_layers)):
            processor.input(prefix + suffix, top.begin_shapes_rec(indexes[key]) if key in indexes else db.Region())
        sums[key] = AreaSum()
        processor.output("xor" + suffix, sums[key])
        processor.queue(f"_output(xor{suffix}, (base{suffix} ^ changed{suffix}).area(_tile.bbox))")
    processor.execute("layer xor")

    rows = []
    for key in keys:
        area = sums[key].total * base.dbu * base.dbu
        label_changes = len(texts(base_top, base_layers.get(key)) ^ texts(changed_top, changed_layers.get(key)))
        rows.append({
            "layer": key[0],
            "datatype": key[1],
            "name": names.get(key, ""),
            "xor_area_um2": area,
            "text_changes": label_changes,
            "status": "changed" if area > 0 or label_changes else "same",
        })
    return {"base": base_path, "changed": changed_path, "top": base_top.name, "layers": rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top")
    parser.add_argument("--json")
    parser.add_argument("--layer-properties", default=DEFAULT_LAYER_PROPERTIES)
    args = parser.parse_args()
    try:
        names = layer_names(args.layer_properties)
        result = compare(args.base, args.changed, args.top, names)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"gds_layer_diff: error: {error}", file=sys.stderr)
        return 2

    print(f"gds_layer_diff: {result['base']} against {result['changed']}, top cell {result['top']}")
    print(f"{'layer':<9} {'name':<18} {'xor um2':>14} {'texts':>6}  status")
    for row in result["layers"]:
        layer = f"{row['layer']}/{row['datatype']}"
        print(f"{layer:<9} {row['name']:<18} {row['xor_area_um2']:>14.6f} {row['text_changes']:>6}  {row['status']}")
    changed = [f"{row['layer']}/{row['datatype']}" for row in result["layers"] if row["status"] == "changed"]
    print(f"changed layers: {' '.join(changed) if changed else 'none'}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=2)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
