#!/usr/bin/env python3
"""Hold a placed design and its floorplan settings to the floorplan targets."""

import argparse
import json
import math
import re
import sys

# the specification's targets
UTILIZATION_TARGET_PCT = {"ats_slice": 58.0, "ats_arrival": 62.0}
UTILIZATION_TOLERANCE = 0.02  # of the target
# outline fixed at RTL freeze: die width and height, core corners, in um
FIXED_OUTLINE = {
    "ats_slice": ((136.944, 185.0), (1.08, 1.08, 135.864, 183.92)),
    "ats_arrival": ((80.352, 185.0), (1.08, 1.08, 79.272, 183.92)),
    "ats_top": ((667.872, 225.18), (2.16, 2.16, 665.712, 223.02)),
}
TOP_LAYER = {"ats_slice": "M6", "ats_arrival": "M6", "ats_top": "M7"}
MAX_CHANNEL_UM = 12.0
PARTITION_ORDER = ["u_slice0", "u_slice1", "u_arrival", "u_slice2", "u_slice3"]
NORTH_PORTS = re.compile(r"^(core_clk|axi_clk|core_rst_n|axi_rst_n|scan_.*|s_axi_.*|cfg_.*|ctrl.*|evt_.*)$")
LANE_PORT = re.compile(r"^(arr|rel|drop|lane)(\d)_")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
EDGE_TOLERANCE_UM = 0.5
LOGIC_ROOM_UM = 10.0


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def overlaps(self, other, slack=1e-6):
        return (self.x0 < other.x1 - slack and other.x0 < self.x1 - slack
                and self.y0 < other.y1 - slack and other.y0 < self.y1 - slack)

    def contains(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def grown(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)


def read_lefs(paths):
    """Sites and masters: size, class and the edge that holds most signal pins."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin_use = None
        pin_rects = []
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END":
                        site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": []}
                    pin_rects = []
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin_use = "SIGNAL"
                    pin_rects = []
                elif words[0] == "USE" and pin_use is not None:
                    pin_use = words[1]
                elif words[0] == "RECT" and pin_use is not None:
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    pin_rects.append(Box(*numbers[-4:]))
                elif words[0] == "END" and len(words) > 1:
                    if pin_use is not None and words[1] not in ("PORT",):
                        if pin_use in ("SIGNAL", "CLOCK") and pin_rects:
                            masters[name]["pins"].append(pin_rects[0])
                        pin_use = None
                    if words[1] == name:
                        name = None
    for master in masters.values():
        master["pin_side"] = pin_side(master)
    return masters, sites


def pin_side(master):
    """Edge of the unrotated master (west, east, south, north) that holds most signal pins."""
    if not master["pins"]:
        return None
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for rect in master["pins"]:
        distances = {
            "west": rect.x0,
            "east": master["width"] - rect.x1,
            "south": rect.y0,
            "north": master["height"] - rect.y1,
        }
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


# Where an unrotated edge ends up under each DEF orientation
ORIENTED_SIDE = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
}


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": [], "pins": [], "blockages": [], "wire_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = Box(*numbers[:4])
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11])
                    design["rows"].append((words[2], x, y, count_x, count_y, step_x))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.split())
            statement = ""
    scale = design["units"]
    design["die"] = Box(design["die"].x0 / scale, design["die"].y0 / scale, design["die"].x1 / scale, design["die"].y1 / scale)
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2])
                component["y"] = float(words[index + 3])
                component["orient"] = words[index + 5]
        design["components"].append(component)
    elif section == "PINS" and words[0] == "-":
        pin = {"name": words[1], "layer": None, "placed": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER") and pin["placed"] is None:
                pin["placed"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"].append(pin)
    elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
        numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
        soft = "+" in words and ("SOFT" in words or "PARTIAL" in words)
        design["blockages"].append({"box": numbers[:4], "soft": soft})
    elif section in ("NETS", "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and re.match(r"^M\d+$", words[index + 1]):
                design["wire_layers"].add((section, words[index + 1]))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'}: {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_number(layer):
    return int(layer[1:]) if layer and re.match(r"^M\d+$", layer) else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    with open(args.settings) as text:
        settings = json.load(text)
    scale = design["units"]
    report = Report()
    die = design["die"]

    # core: the rows' extent
    unknown_sites = sorted({row[0] for row in design["rows"]} - set(sites))
    if not design["rows"] or unknown_sites:
        report.check("rows", False, f"the DEF has no rows or rows of unknown sites {unknown_sites}")
        return 1
    row_boxes = []
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        row_boxes.append(Box(x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + sites[site][1]))
    core = Box(min(b.x0 for b in row_boxes), min(b.y0 for b in row_boxes), max(b.x1 for b in row_boxes), max(b.y1 for b in row_boxes))

    # The DEF keeps no core box, so the rows must start at the fixed core's corner and
    # fill it with whole sites and rows.
    (die_width, die_height), fixed_core = FIXED_OUTLINE[args.level]
    report.check("die", die.x0 == 0 and die.y0 == 0 and abs(die.x1 - die_width) < 0.5 / scale and abs(die.y1 - die_height) < 0.5 / scale,
                 f"{die.x1 - die.x0:.3f} x {die.y1 - die.y0:.3f} um, fixed at {die_width:.3f} x {die_height:.3f} um")
    site_width, site_height = sites[design["rows"][0][0]]
    expected = Box(fixed_core[0], fixed_core[1],
                   fixed_core[0] + math.floor((fixed_core[2] - fixed_core[0]) / site_width + 1e-6) * site_width,
                   fixed_core[1] + math.floor((fixed_core[3] - fixed_core[1]) / site_height + 1e-6) * site_height)
    corners = ((core.x0, expected.x0), (core.y0, expected.y0), (core.x1, expected.x1), (core.y1, expected.y1))
    report.check("core", all(abs(found - wanted) < 0.5 / scale for found, wanted in corners),
                 f"rows from ({core.x0:.3f}, {core.y0:.3f}) to ({core.x1:.3f}, {core.y1:.3f}) um, "
                 f"the fixed core holds them from ({expected.x0:.3f}, {expected.y0:.3f}) to ({expected.x1:.3f}, {expected.y1:.3f}) um")

    # placed instances
    macros = []
    cells = []
    unknown = set()
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if component["status"] is None:
            box = None
        else:
            x, y = component["x"] / scale, component["y"] / scale
            width, height = master["width"], master["height"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = Box(x, y, x + width, y + height)
        entry = dict(component, box=box, area=master["width"] * master["height"], master_info=master)
        if master["class"].startswith("BLOCK"):
            macros.append(entry)
        else:
            cells.append(entry)
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF view" + (f": {sorted(unknown)[:5]}" if unknown else ""))
    unplaced = [cell["name"] for cell in cells + macros if cell["box"] is None]
    report.check("placement", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

    # utilization on both bases
    core_area = core.area()
    macro_area = sum(macro["area"] for macro in macros)
    # spare cells and their ties are counted apart from the function's cells
    spares = [cell for cell in cells if cell["name"].startswith("spare_")]
    spare_area = sum(cell["area"] for cell in spares)
    logic_area = sum(cell["area"] for cell in cells
                     if not cell["master"].startswith(PHYSICAL_ONLY) and not cell["name"].startswith("spare_"))
    tap_area = sum(cell["area"] for cell in cells if cell["master"].startswith("TAPCELL"))
    free_area = core_area - macro_area
    placed_pct = 100.0 * logic_area / free_area
    signoff_pct = 100.0 * (logic_area + tap_area + macro_area) / core_area
    start_area = float(settings.get("start_cell_area_um2", 0.0))
    start_pct = 100.0 * (start_area + spare_area) / free_area
    row_area = sum(box.area() for box in row_boxes)
    print(f"check_floorplan: spares: {len(spares)} cells and ties, {spare_area:.1f} um2, "
          f"{100.0 * spare_area / free_area:.2f}% of the core less macros")
    print(f"check_floorplan: utilization: start with spares {start_pct:.1f}% and placed {placed_pct:.1f}% of the core less macros, "
          f"{100.0 * logic_area / row_area:.1f}% of the rows; "
          f"sign-off basis (cells, taps and macros over the core) {signoff_pct:.1f}%; "
          f"core {core.x1 - core.x0:.2f} x {core.y1 - core.y0:.2f} um in a die of {die.x1 - die.x0:.2f} x {die.y1 - die.y0:.2f} um")
    target = UTILIZATION_TARGET_PCT.get(args.level)
    if target is not None:
        tolerance = UTILIZATION_TOLERANCE * target
        report.check("utilization", abs(start_pct - target) <= tolerance,
                     f"start with spares {start_pct:.2f}% against {target:.0f}% +- {tolerance:.2f}")
        report.check("utilization basis", start_area > 0 and logic_area >= start_area,
                     f"placed cells {logic_area:.0f} um2, synthesized with scan {start_area:.0f} um2")

    # routing layers
    top = TOP_LAYER[args.level]
    signal_layers = settings.get("signal_layers", [""])[0]
    flow_top = signal_layers.split("-")[-1] if signal_layers else ""
    report.check("top routing layer", flow_top == top, f"the flow routes signals on {signal_layers or 'nothing'}, the specification's top layer is {top}")
    high_pins = [pin["name"] for pin in design["pins"] if not pin["special"] and layer_number(pin["layer"]) > layer_number(top)]
    report.check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top}" + (f", first {high_pins[0]}" if high_pins else ""))
    high_wires = sorted({layer for section, layer in design["wire_layers"] if section == "NETS" and layer_number(layer) > layer_number(top)})
    report.check("wire layers", not high_wires, f"signal wires above {top}: {high_wires or 'none'}")

    # pin sides and order
    signal_pins = [pin for pin in design["pins"] if not pin["special"]]
    misplaced = []
    south = []
    for pin in signal_pins:
        if pin["placed"] is None:
            misplaced.append(pin["name"] + " (unplaced)")
            continue
        x, y = pin["placed"][0] / scale, pin["placed"][1] / scale
        side = "north" if NORTH_PORTS.match(pin["name"]) else "south"
        edge = die.y1 if side == "north" else die.y0
        if abs(y - edge) > EDGE_TOLERANCE_UM:
            misplaced.append(f"{pin['name']} ({x:.1f}, {y:.1f})")
        elif side == "south":
            south.append((x, pin["name"]))
    report.check("pin sides", not misplaced, f"{len(misplaced)} pins off their edge" + (f", first {misplaced[0]}" if misplaced else ""))
    south.sort()
    south_names = [name for _, name in south]
    if "south_pins" in settings:
        report.check("pin order", south_names == settings["south_pins"],
                     "south pins west to east as the flow's settings list them" if south_names == settings["south_pins"]
                     else f"first difference at {next((a, b) for a, b in zip(south_names + [''], settings['south_pins'] + ['']) if a != b)}")
    port_centers = {}
    for x, name in south:
        match = LANE_PORT.match(name)
        if match:
            port_centers.setdefault(match.group(1), {}).setdefault(int(match.group(2)), []).append(x)
    out_of_order = []
    for prefix, ports in port_centers.items():
        means = [sum(ports[port]) / len(ports[port]) for port in sorted(ports)]
        if means != sorted(means):
            out_of_order.append(prefix)
    buses = {}
    for x, name in south:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), x))
    for bus, bits in buses.items():
        positions = [x for _, x in sorted(bits)]
        if positions != sorted(positions):
            out_of_order.append(bus)
    report.check("port order", not out_of_order, "lanes in port order and buses in bit order west to east" if not out_of_order else f"out of order: {out_of_order[:5]}")

    # macros: inside the core, pins toward the logic, halos kept free
    halo = float(settings.get("macro_halo_um", 0.0))
    facing_wrong = []
    outside = []
    for macro in macros:
        box = macro["box"]
        if box is None:
            continue
        if not (die.x0 <= box.x0 and box.x1 <= die.x1 and die.y0 <= box.y0 and box.y1 <= die.y1):
            outside.append(macro["name"])
        side = ORIENTED_SIDE.get(macro["orient"], {}).get(macro["master_info"]["pin_side"])
        if side is None:
            continue
        center_x, center_y = (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2
        probe = {"west": (box.x0 - 1.0, center_y), "east": (box.x1 + 1.0, center_y),
                 "south": (center_x, box.y0 - 1.0), "north": (center_x, box.y1 + 1.0)}[side]
        blocked = not core.contains(*probe) or any(other is not macro and other["box"] and other["box"].contains(*probe) for other in macros)
        room = {"west": probe[0] - core.x0, "east": core.x1 - probe[0], "south": probe[1] - core.y0, "north": core.y1 - probe[1]}[side]
        for other in macros:
            other_box = other["box"]
            if other is macro or other_box is None:
                continue
            if side in ("west", "east") and other_box.y0 < center_y < other_box.y1:
                gap = box.x0 - other_box.x1 if side == "west" else other_box.x0 - box.x1
            elif side in ("south", "north") and other_box.x0 < center_x < other_box.x1:
                gap = box.y0 - other_box.y1 if side == "south" else other_box.y0 - box.y1
            else:
                continue
            if gap >= 0:
                room = min(room, gap)
        if blocked or room < LOGIC_ROOM_UM:
            facing_wrong.append(f"{macro['name']} ({side}, {room:.1f} um)")
    report.check("macros inside", not outside, f"{len(outside)} macros outside the die")
    report.check("macro orientation", not facing_wrong,
                 f"{len(macros)} macros with their pins toward at least {LOGIC_ROOM_UM:.0f} um of logic" if not facing_wrong else f"facing no logic: {facing_wrong[:4]}")

    in_halo = []
    if halo > 0:
        halo_boxes = [macro["box"].grown(halo) for macro in macros if macro["box"]]
        for cell in cells:
            if cell["box"] and any(cell["box"].overlaps(box) for box in halo_boxes):
                in_halo.append(cell["name"])
    report.check("macro keep-outs", not in_halo, f"{len(in_halo)} cells within {halo:.1f} um of a macro" + (f", first {in_halo[0]}" if in_halo else ""))

    hard = [Box(*(value / scale for value in blockage["box"])) for blockage in design["blockages"] if not blockage["soft"]]
    in_blockage = [cell["name"] for cell in cells
                   if cell["box"] and cell["status"] != "FIXED" and any(cell["box"].overlaps(box) for box in hard)]
    report.check("placement keep-outs", not in_blockage, f"{len(in_blockage)} cells in {len(hard)} placement blockages" + (f", first {in_blockage[0]}" if in_blockage else ""))
    reserves = settings.get("reserve_boxes", [])
    if reserves:
        missing = []
        for text in reserves:
            box = Box(*(float(value) for value in text.split()))
            if not any(abs(box.x0 - other.x0) < 0.01 and abs(box.y0 - other.y0) < 0.01 for other in hard):
                missing.append(text)
        reserved = sum(Box(*(float(value) for value in text.split())).area() for text in reserves)
        report.check("spare sites", not missing, f"{len(reserves)} reserved boxes, {reserved:.0f} um2 free for late changes" + (f", missing {missing[0]}" if missing else ""))

    # partitions in the top: order and channels
    if args.level == "ats_top":
        partitions = sorted((macro for macro in macros if macro["name"] in PARTITION_ORDER), key=lambda macro: macro["box"].x0)
        names = [macro["name"] for macro in partitions]
        report.check("partition order", names == PARTITION_ORDER, f"west to east {names}")
        channels = [right["box"].x0 - left["box"].x1 for left, right in zip(partitions, partitions[1:])]
        widest = max(channels) if channels else 0.0
        report.check("channels", channels and widest <= MAX_CHANNEL_UM and min(channels) >= 0,
                     f"channels {', '.join(f'{gap:.2f}' for gap in channels)} um, at most {MAX_CHANNEL_UM:.0f}")

    print(f"check_floorplan: {args.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
