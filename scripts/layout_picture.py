#!/usr/bin/env python3
"""Picture of the top's merged GDS for the README, with the partitions outlined and named."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# M2 and M3 show where the standard cells and their wires are. The power mesh above
# would cover the whole die, and the labels of the pins would clutter it.
WIRE_LAYERS = {(20, 0): "#9aa7b8", (30, 0): "#c9cfd8"}
MACRO_LAYER = db.LayerInfo(1001, 0)
PARTITION_LAYER = db.LayerInfo(1002, 0)
LABEL_LAYER = db.LayerInfo(1003, 0)
LABEL_BACK_LAYER = db.LayerInfo(1004, 0)
MARGIN_UM = 6.0
LABEL_SIZE_UM = 10.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_partitions(path, masters):
    """Partition instances of the DEF: name and lower left corner in um."""
    found = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\b(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in masters:
                found[match.group(1)] = (float(match.group(3)) / units, float(match.group(4)) / units)
            if line.startswith("END COMPONENTS"):
                break
    return found


def add_layer(view, info, frame, fill, pattern, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    dbu = layout.dbu

    # partitions by name from the DEF, boxes from the GDS instances at those corners
    partitions = {}
    corners = def_partitions(args.def_file, {"ats_slice", "ats_arrival"})
    for instance in top.each_inst():
        box = instance.bbox()
        for name, (x, y) in corners.items():
            if abs(box.left * dbu - x) < 0.01 and abs(box.bottom * dbu - y) < 0.01:
                partitions[name] = box
    missing = sorted(set(corners) - set(partitions))
    if not corners or missing:
        raise SystemExit(f"layout_picture: partitions not found in {args.gds}: {missing or 'none in the DEF'}")

    # The SRAMs have empty cells in the GDS, so their boxes come from their views.
    sizes = lef_sizes(args.lef)
    macro_shapes = top.shapes(layout.layer(MACRO_LAYER))
    macro_count = 0
    for name, (width, height) in sizes.items():
        cell = layout.cell(name)
        if cell is None:
            continue
        outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
        walk = top.begin_instances_rec()
        walk.targets = [cell.cell_index()]
        while not walk.at_end():
            macro_shapes.insert((walk.trans() * walk.inst_trans()) * outline)
            macro_count += 1
            walk.next()
    if macro_count == 0:
        raise SystemExit("layout_picture: no SRAM instances found")

    # Outlines and names. The names sit on a white box whose size is estimated from the
    # stroke font, which draws a character about 0.7 of its height wide.
    partition_shapes = top.shapes(layout.layer(PARTITION_LAYER))
    label_shapes = top.shapes(layout.layer(LABEL_LAYER))
    back_shapes = top.shapes(layout.layer(LABEL_BACK_LAYER))
    size = round(LABEL_SIZE_UM / dbu)
    for name, box in partitions.items():
        partition_shapes.insert(box)
        label = db.Text(name, db.Trans(box.center() - db.Point()))
        label.size = size
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        label_shapes.insert(label)
        half_width = round(0.35 * size * len(name)) + size // 3
        back_shapes.insert(db.Box(box.center().x - half_width, box.center().y - size, box.center().x + half_width, box.center().y + size))

    # only the wires, the SRAMs, the outlines and the names are shown
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in WIRE_LAYERS
        if key in WIRE_LAYERS:
            properties.frame_color = properties.fill_color = int(WIRE_LAYERS[key][1:], 16)
            properties.dither_pattern = 0
        view.set_layer_properties(node, properties)
        node.next()
    add_layer(view, MACRO_LAYER, 0x8a5a00, 0xe0a030, 0)
    add_layer(view, LABEL_BACK_LAYER, 0xffffff, 0xffffff, 0)
    add_layer(view, LABEL_LAYER, 0x101010, 0x101010, 0, 2)
    add_layer(view, PARTITION_LAYER, 0x1f4e9c, 0x1f4e9c, 1, 3)

    # Only the label layer is visible of the layers that carry text. The SRAM cells are
    # empty, and their names would be drawn unless ghost cells are hidden.
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#101010")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.max_hier()
    die = top.bbox().enlarged(round(MARGIN_UM / dbu))
    view.zoom_box(db.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu))
    height = round(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out}, {args.width} x {height} px, {len(partitions)} partitions, {macro_count} SRAMs")


if __name__ == "__main__":
    main()
