#!/usr/bin/env python3
import argparse
import collections
import math
import os
import pathlib
import re
import sys

FLOP = re.compile(r"^(SDFH|DFFHQN)x\d_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_")
ORIENTS = {"R0": "N", "MY": "FN"}
SIDES = [
    ("ingest", r"ing_axis_", "west"),
    ("egress", r"egr_axis_", "east"),
    ("apb", r"apb_", "south"),
    ("soft-read request", r"sreq_", "south"),
    ("clocks", r"(core|apb)_clk$", "south"),
    ("resets", r"(core|apb)_rst_n$", "south"),
    ("scan", r"(scan_|test_mode$)", "south"),
]


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = re.sub(r"\$(\w+)", lambda name: settings[name.group(1)], value)
    return settings


def keepout_square(settings, width, height, dbu):
    """The keep-out of the settings, or for an outline without one the square that it would take."""
    side = round(float(settings["keepout_side"]) * dbu)
    if side == 0:
        row = round(float(settings["row_height"]) * dbu)
        side = -(-height // 3 // row) * row
    return (width - side, height - side, width, height)


def toggle_keepout(path, settings):
    """A copy of a DEF with the keep-out's blockages taken out, or put in where it has none."""
    text = pathlib.Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (int(value) for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    box = "RECT ( %d %d ) ( %d %d )" % keepout_square(settings, width, height, dbu)
    match = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.S | re.M)
    if float(settings["keepout_side"]) > 0:
        if not match:
            raise SystemExit("check_floorplan: the DEF has no BLOCKAGES section")
        kept = [line for line in match.group(2).splitlines(True) if "PLACEMENT" not in line]
        section = f"BLOCKAGES {len(kept)} ;\n" + "".join(kept) + "END BLOCKAGES\n"
        return text[:match.start()] + section + text[match.end():]
    added = [f"    - PLACEMENT {box} ;\n", f"    - LAYER M4 {box} ;\n"]
    if match:
        lines = match.group(2).splitlines(True) + added
        return text[:match.start()] + f"BLOCKAGES {len(lines)} ;\n" + "".join(lines) + "END BLOCKAGES\n" + text[match.end():]
    at = text.index("\nCOMPONENTS ") + 1
    return text[:at] + f"BLOCKAGES {len(added)} ;\n" + "".join(added) + "END BLOCKAGES\n\n" + text[at:]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_layer_pitch(path, layer, dbu):
    match = re.search(rf"LAYER {layer}\b.*?PITCH ([\d.]+)", pathlib.Path(path).read_text(), re.S)
    if not match:
        raise SystemExit(f"check_floorplan: no pitch for {layer} in {path}")
    return round(float(match.group(1)) * dbu)


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def read_def(path, routed=False):
    text = pathlib.Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [(int(x), int(y), int(x) + int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not rows:
        raise SystemExit("check_floorplan: the DEF has no rows")
    design["rows"] = rows

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"check_floorplan: the DEF has no {name} section")
        return match.group(1)

    components = []
    for statement in statements(section("COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components.append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components

    pins = []
    for statement in statements(section("PINS")):
        name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins.append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        })
    design["pins"] = pins

    blockages = []
    for statement in statements(section("BLOCKAGES") if re.search(r"^BLOCKAGES ", text, re.M) else ""):
        match = re.match(r"- (LAYER (\w+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            kind = match.group(2) or "PLACEMENT"
            blockages.append((kind, tuple(int(value) for value in match.group(3, 4, 5, 6))))
    design["blockages"] = blockages

    wires = []
    for statement in statements(section("SPECIALNETS")):
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ \w+ \w+)*((?: \( [-\d* ]+ \))+)(?: (\w+))?", statement):
            layer, width, points, via = match.group(1), int(match.group(2)), match.group(3), match.group(4)
            coords = [tuple(part.split()) for part in re.findall(r"\( ([-\d* ]+) \)", points)]
            resolved = []
            for point in coords:
                x = point[0] if point[0] != "*" else resolved[-1][0]
                y = point[1] if point[1] != "*" else resolved[-1][1]
                resolved.append((int(x), int(y)))
            if len(resolved) >= 2:
                (x1, y1), (x2, y2) = resolved[0], resolved[-1]
                half = width // 2
                wires.append((layer, (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                                      max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))))
            if via:
                x, y = resolved[-1]
                layers = re.match(r"VIA(\d)(\d)", via)
                if layers:
                    for level in layers.groups():
                        wires.append((f"M{level}", (x, y, x, y)))
    design["wires"] = wires

    signal_wires = []
    if routed:
        via_layers = {}
        for name, body in re.findall(r"^- (\S+)(.*?);", section("VIAS"), re.S | re.M) if "\nVIAS " in text else []:
            layers = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", body)
            via_layers[name] = [layers.group(1), layers.group(2)] if layers else sorted(set(re.findall(r"\+ RECT (M\d)", body)))
        for statement in statements(section("NETS")):
            for match in re.finditer(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d* ]+ \))+)(?: (\w+))?(?: RECT \( ([-\d ]+) \))?", statement):
                layer, points, via, rect = match.groups()
                resolved = []
                for point in re.findall(r"\( ([-\d* ]+) \)", points):
                    values = point.split()
                    x = values[0] if values[0] != "*" else resolved[-1][0]
                    y = values[1] if values[1] != "*" else resolved[-1][1]
                    resolved.append((int(x), int(y)))
                xs = [x for x, _ in resolved]
                ys = [y for _, y in resolved]
                if rect:
                    dx1, dy1, dx2, dy2 = (int(value) for value in rect.split())
                    signal_wires.append((layer, (xs[0] + dx1, ys[0] + dy1, xs[0] + dx2, ys[0] + dy2)))
                else:
                    signal_wires.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                if via:
                    x, y = resolved[-1]
                    levels = via_layers.get(via) or [f"M{level}" for level in (re.match(r"VIA(\d)(\d)", via) or re.match("()()", "")).groups() if level]
                    for level in levels:
                        signal_wires.append((level, (x, y, x, y)))
    design["signal_wires"] = signal_wires
    return design


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    body = text.split(");", 1)[1]
    instances = {}
    net_pins = collections.defaultdict(list)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", connections):
            net = net.strip().lstrip("\\")
            pins[pin] = net
            net_pins[net].append((name, pin))
        instances[name] = (master, pins)
    return instances, net_pins


def rect_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = []

    def check(self, condition, item, detail):
        (self.passes if condition else self.misses).append(f"{item}: {detail}")
        return condition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings, then an outline's, read in order")
    parser.add_argument("--chains")
    parser.add_argument("--netlist")
    parser.add_argument("--start-netlist", help="synthesized netlist, for the start utilization")
    parser.add_argument("--routed", action="store_true", help="also check the signal wires of a routed DEF")
    parser.add_argument("--toggle-keepout", metavar="DEF", help="print the DEF with its keep-out toggled, for the self-test")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.toggle_keepout:
        sys.stdout.write(toggle_keepout(args.toggle_keepout, settings))
        return
    if not (args.def_file and args.chains and args.netlist):
        parser.error("--def, --chains and --netlist are needed")
    plane_order = settings["plane_order"].split()
    planes = plane_order[0::2]
    facing = {plane: ORIENTS[orient] for plane, orient in zip(plane_order[0::2], plane_order[1::2])}
    channel_after = settings["channel_after"].split()
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    sizes = read_lef_sizes([platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
                           + [platform / f"{settings['macro_master']}.lef"])
    design = read_def(args.def_file, args.routed)
    result = Checker()
    dbu = design["dbu"]
    x0, y0, width, height = design["die"][0], design["die"][1], design["die"][2], design["die"][3]
    row = round(float(settings["row_height"]) * dbu)
    pin_pitch = read_layer_pitch(platform / "asap7_tech_1x_201209.lef", settings["macro_pin_layer"], dbu)
    site = round(float(settings["site_width"]) * dbu)

    # outline
    result.check(x0 == 0 and y0 == 0, "outline", f"die starts at ({x0}, {y0})")
    frozen = (round(float(settings["die_width"]) * dbu), round(float(settings["die_height"]) * dbu))
    result.check((width, height) == frozen, "outline",
                 f"die {width / dbu:.3f} x {height / dbu:.3f} um, frozen at {frozen[0] / dbu:.3f} x {frozen[1] / dbu:.3f} um")
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row]
    result.check(core == design["die"], "outline", f"rows span {core}, the die outline")
    ratio = width / height
    result.check(abs(ratio - float(settings["aspect_ratio"])) <= 2.0 * site / height, "outline",
                 f"aspect ratio {ratio:.4f}, long edges north and south")
    result.check(height % row == 0 and width % site == 0, "outline", "die on the row and site grid")

    # keep-out
    side = round(float(settings["keepout_side"]) * dbu)
    keepout = (width - side, height - side, width, height)
    if side:
        result.check(side == round(side / row) * row and side >= height / 3, "keep-out",
                     f"side {side / dbu:.3f} um for die height {height / dbu:.3f} um")
        placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
        result.check(keepout in placement, "keep-out", "placement blockage covers the north-east square")
        for layer in settings["keepout_layers"].split():
            boxes = [box for kind, box in design["blockages"] if kind == layer]
            result.check(keepout in boxes, "keep-out", f"routing blockage on {layer}")
    else:
        result.check(not design["blockages"], "keep-out",
                     f"none in this outline, and {len(design['blockages'])} blockages in the DEF {design['blockages'][:2]}")
        obstructions = [box for kind, box in design["blockages"] if kind != "PLACEMENT"]
        result.check(not obstructions, "keep-out", f"{len(obstructions)} routing obstructions")
        corner = keepout_square(settings, width, height, dbu)
        for layer in ("M7", "M8", "M9"):
            over = [box for name, box in design["wires"] if name == layer and rect_overlap(box, corner)]
            result.check(bool(over), "power", f"{len(over)} {layer} straps over the north-east corner")
    inside = [component["name"] for component in design["components"]
              if component["x"] is not None and component["master"] in sizes
              and rect_overlap(keepout, (component["x"], component["y"],
                                         component["x"] + round(sizes[component["master"]][0] * dbu),
                                         component["y"] + round(sizes[component["master"]][1] * dbu)))]
    if side:
        result.check(not inside, "keep-out", f"{len(inside)} cells inside {inside[:5]}")
    unsized = sorted({component["master"] for component in design["components"] if component["master"] not in sizes})
    result.check(not unsized, "cells", f"masters without a LEF size {unsized[:5]}")
    pins_inside = [pin["name"] for pin in design["pins"] if pin["use"] == "SIGNAL" and pin["x"] is not None
                   and keepout[0] <= pin["x"] <= keepout[2] and keepout[1] <= pin["y"] <= keepout[3]]
    if side:
        result.check(not pins_inside, "keep-out", f"{len(pins_inside)} pins inside {pins_inside[:5]}")
    low_layers = set(settings["keepout_layers"].split())
    shapes = [(layer, box) for layer, box in design["wires"] if layer in low_layers
              and box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]]
    if side:
        result.check(not shapes, "keep-out", f"{len(shapes)} supply shapes on M1 to M7 inside {shapes[:3]}")
    for layer in ("M8", "M9") if side else ():
        over = [box for name, box in design["wires"] if name == layer and rect_overlap(box, keepout)]
        result.check(bool(over), "keep-out", f"{len(over)} {layer} straps pass over it")
    if args.routed:
        result.check(bool(design["signal_wires"]), "routing", f"{len(design['signal_wires'])} signal wire and via shapes")
        routed_inside = [(layer, box) for layer, box in design["signal_wires"] if layer in low_layers
                         and box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]]
        if side:
            result.check(not routed_inside, "keep-out", f"{len(routed_inside)} signal wires on M1 to M7 inside {routed_inside[:3]}")
        upper = [(layer, box) for layer, box in design["signal_wires"] if layer in ("M8", "M9")]
        result.check(not upper, "routing", f"{len(upper)} signal wires on M8 or M9 {upper[:3]}")

    # utilization
    keepout_area = side * side / dbu / dbu
    core_area = width * height / dbu / dbu
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                    if c["master"] in sizes and not c["master"].startswith("FILLER"))
    placed = cell_area / (core_area - keepout_area)
    result.check(placed < 0.70, "utilization", f"placed {100 * placed:.1f}% of the core less the keep-out")
    target = float(settings["start_utilization"])
    if args.start_netlist:
        start_instances, _ = read_netlist(args.start_netlist)
        start_area = sum(sizes[master][0] * sizes[master][1] for master, _ in start_instances.values() if master in sizes)
        start = start_area / (core_area - keepout_area)
        result.check(start <= target, "utilization", f"start {100 * start:.2f}% of the frozen core, at most {100 * target:.0f}%")
        if settings["outline_fit"] == "smallest":
            lower_height = height - row
            lower_width = round(float(settings["aspect_ratio"]) * lower_height / site) * site
            lower = start_area / (lower_width * lower_height / dbu / dbu - keepout_area)
            result.check(lower > target, "outline", f"smallest die: one row fewer ({lower_width / dbu:.3f} x "
                         f"{lower_height / dbu:.3f} um) would start at {100 * lower:.2f}%")

    # macros
    macros = [c for c in design["components"] if c["master"] == settings["macro_master"]]
    result.check(len(macros) == 8, "macros", f"{len(macros)} SRAMs")
    rows = {"u_slot0": [], "u_slot1": []}
    macro_width, macro_height = (round(value * dbu) for value in sizes[settings["macro_master"]])
    for macro in macros:
        slot, plane = macro["name"].split(".")[:2]
        result.check(slot in rows and plane in facing, "macros", f"{macro['name']} belongs to a slot row")
        result.check(macro["status"] in ("FIXED", "FIRM"), "macros", f"{macro['name']} is {macro['status']}")
        result.check(macro["orient"] in ("N", "FN"), "macros", f"{macro['name']} in {macro['orient']}, only R0 and MY")
        if slot in rows and plane in facing:
            result.check(macro["orient"] == facing[plane], "macros", f"{macro['name']} faces its channel")
            rows[slot].append(macro)
        box = (macro["x"], macro["y"], macro["x"] + macro_width, macro["y"] + macro_height)
        result.check(0 <= box[0] and box[2] <= width and 0 <= box[1] and box[3] <= height, "macros",
                     f"{macro['name']} inside the core")
        if side:
            result.check(not rect_overlap(box, keepout), "macros", f"{macro['name']} clear of the keep-out")
        for other in macros:
            if other is not macro:
                other_box = (other["x"], other["y"], other["x"] + macro_width, other["y"] + macro_height)
                result.check(not rect_overlap(box, other_box), "macros", f"{macro['name']} clear of {other['name']}")
    for slot, edge in (("u_slot0", 0), ("u_slot1", height - macro_height)):
        members = sorted(rows[slot], key=lambda macro: macro["x"])
        order = [macro["name"].split(".")[1] for macro in members]
        result.check(order == planes, "macros", f"{slot} in x order {order}")
        result.check(all(0 <= edge - macro["y"] < pin_pitch and macro["y"] % pin_pitch == 0 for macro in members), "macros",
                     f"{slot} flush with its edge, on the M4 pin pitch")
        if order == planes:
            result.check(members[0]["x"] == 0, "macros", f"{slot} starts at the west edge")
            for west, east in zip(members, members[1:]):
                gap = (east["x"] - west["x"] - macro_width) / dbu
                names = f"{west['name'].split('.')[1]} and {east['name'].split('.')[1]}"
                if west["name"].split(".")[1] in channel_after:
                    result.check(12.0 <= gap <= 16.0, "macros", f"{slot} channel of {gap:.3f} um between {names}")
                    result.check(east["x"] % site == 0, "macros", f"{slot} {names}: channel on the site grid")
                else:
                    result.check(gap == 0, "macros", f"{slot} {names} abut ({gap:.3f} um apart)")
            for index, macro in enumerate(members):
                # pins on the west edge in R0 and on the east edge in MY
                east_pins = macro["orient"] == "FN"
                neighbour = members[index + 1] if east_pins and index + 1 < len(members) else \
                    members[index - 1] if not east_pins and index > 0 else None
                edge_x = macro["x"] + macro_width if east_pins else macro["x"]
                if neighbour is None:
                    facing_ok = 0 < edge_x < width
                    toward = "the logic" if east_pins else "the die edge"
                else:
                    gap = (neighbour["x"] - edge_x) if east_pins else (edge_x - neighbour["x"] - macro_width)
                    facing_ok = gap >= 12 * dbu
                    toward = f"a gap of {gap / dbu:.3f} um"
                result.check(facing_ok, "macros", f"{macro['name']} has its pins toward {toward}")
            row_end = members[-1]["x"] + macro_width
            longest = len(members) * macro_width + 16 * dbu * len(channel_after)
            result.check(row_end <= longest, "macros", f"{slot} ends at {row_end / dbu:.3f} um")

    # pins
    macro_top = macro_height
    band = (macro_top, height - macro_top)
    south_start = max(macro["x"] + macro_width for macro in rows["u_slot0"]) if rows["u_slot0"] else 0
    for pin in design["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            result.check(False, "pins", f"{pin['name']} is not placed")
            continue
        distances = {"west": pin["x"] - x0, "east": width - pin["x"], "south": pin["y"] - y0, "north": height - pin["y"]}
        edge = min(distances, key=distances.get)
        if distances[edge] > dbu:
            edge = "inside"
        group = next((entry for entry in SIDES if re.match(entry[1], pin["name"])), None)
        if not result.check(group is not None, "pins", f"{pin['name']} belongs to an interface"):
            continue
        name, _, wanted = group
        where = edge == wanted
        if wanted == "west":
            where = where and band[0] <= pin["y"] <= band[1]
        elif wanted == "east":
            where = where and pin["y"] <= keepout[1]
        elif wanted == "south":
            where = where and pin["x"] >= south_start
        result.check(where, "pins", f"{pin['name']} ({name}) on the {edge} edge at ({pin['x']}, {pin['y']})")
        result.check(all(layer in ("M2", "M3", "M4", "M5", "M6", "M7") for layer in pin["layers"]), "routing",
                     f"{pin['name']} on signal layers {pin['layers']}")

    # pin order of an outline that keeps release 1.0's
    order_file = settings.get("pin_order_file", "").strip('"')
    if order_file:
        from pin_order import edge_orders, read_order
        wanted = read_order(pathlib.Path(args.settings[0]).parent / order_file)
        found = edge_orders(args.def_file)
        for edge, pins in wanted.items():
            result.check(found[edge] == pins, "pins", f"{edge} edge: {len(found[edge])} pins in the order of {order_file}")

    # pin places kept from release 1.0
    place_file = settings.get("pin_place_file", "").strip('"')
    if place_file:
        from pin_order import pin_places, read_places
        wanted = read_places(pathlib.Path(args.settings[0]).parent / place_file)
        found = pin_places(args.def_file)
        moved = sorted(name for name in wanted if found.get(name) is None
                       or found[name][0] != wanted[name][0]
                       or any(abs(got - want) > 0.0005 for got, want in zip(found[name][1:], wanted[name][1:])))
        extra = sorted(set(found) - set(wanted))
        result.check(not moved and not extra, "pins",
                     f"{len(found)} pins at the places of {place_file}, {len(moved)} moved {moved[:3]}, "
                     f"{len(extra)} not listed {extra[:3]}")

    # routing layers
    result.check(settings["signal_layers"] == "M2-M7", "routing", f"signal layers {settings['signal_layers']}")
    upper = [pin["name"] for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")
             and set(pin["layers"]) & {"M8", "M9"}]
    result.check(not upper, "routing", f"signal pins on M8 or M9 {upper[:5]}")

    # scan chains, traced in the netlist
    instances, net_pins = read_netlist(args.netlist)

    def driver(net):
        for name, pin in net_pins.get(net, []):
            master = instances[name][0]
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                return name, pin
        return None

    def clock_root(net):
        for _ in range(32):
            if net in ("core_clk", "apb_clk"):
                return net
            found = driver(net)
            if not found:
                return None
            master, pins = instances[found[0]]
            if master.startswith("ICG"):
                net = pins["CLK"]
            elif BUFFER.match(master):
                net = pins["A"]
            else:
                return None
        return None

    def source_register(net):
        for _ in range(4):
            found = driver(net)
            if not found:
                return None
            master, pins = instances[found[0]]
            if FLOP.match(master):
                return found[0]
            if not BUFFER.match(master):
                return None
            net = pins["A"]
        return None

    flops = {name: pins for name, (master, pins) in instances.items() if FLOP.match(master)}
    domain = {name: clock_root(pins.get("CLK", "")) for name, pins in flops.items()}
    unclocked = [name for name, root in domain.items() if root is None]
    result.check(not unclocked, "scan", f"{len(unclocked)} flops with no clock root {unclocked[:3]}")
    first_stages = set()
    for name, pins in flops.items():
        source = source_register(pins.get("D", ""))
        if source and domain.get(source) != domain.get(name):
            first_stages.add(name)
    result.check(bool(first_stages), "scan", f"{len(first_stages)} synchronizer first stages found")

    def reached(net, index):
        # SI pins and the chain's scan_out behind buffers and inverters that repair added
        scan_loads, outputs, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{index}]":
                outputs.append(current)
            for name, pin in net_pins.get(current, []):
                master, pins = instances[name]
                if pin == "SI":
                    scan_loads.append(name)
                elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                    todo.append(pins["Y"])
        return scan_loads, outputs

    chains = {}
    excluded = settings["scan_excluded"].split()
    for index in range(16):
        start = f"scan_in[{index}]"
        members = []
        loads = [(name, pin) for name, pin in net_pins.get(start, [])]
        net = None
        if len(loads) == 1 and BUFFER.match(instances[loads[0][0]][0]):
            net = instances[loads[0][0]][1]["Y"]
        ended = False
        while net is not None and len(members) <= len(flops):
            scan_loads, outputs = reached(net, index)
            if len(scan_loads) + len(outputs) > 1:
                result.check(False, "scan", f"chain {index} forks at {net}")
                break
            if scan_loads:
                members.append(scan_loads[0])
                net = flops[scan_loads[0]].get("QN")
                continue
            ended = bool(outputs)
            break
        result.check(ended and bool(members), "scan", f"chain {index} runs from scan_in to scan_out")
        chains[index] = members

    result.check(len([members for members in chains.values() if members]) == 16, "scan", "16 chains")
    core_lengths = [len(chains[index]) for index in range(15)]
    result.check(max(core_lengths) - min(core_lengths) <= 1, "scan", f"core chain lengths {min(core_lengths)} to {max(core_lengths)}")
    for index, members in chains.items():
        wanted = "apb_clk" if index == 15 else "core_clk"
        wrong = [name for name in members if domain.get(name) != wanted]
        result.check(not wrong, "scan", f"chain {index} holds only {wanted} flops ({len(wrong)} others)")
        if members:
            result.check(members[-1] not in first_stages, "scan", f"chain {index} ends on {members[-1]}")
        reset = [name for name in members if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name)
                                                   for pattern in excluded)]
        result.check(not reset, "scan", f"chain {index} holds no reset synchronizer flop ({len(reset)})")
    stitched = {name for members in chains.values() for name in members}
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    result.check(stitched == scan_flops, "scan", f"{len(stitched)} of {len(scan_flops)} scan flops on chains")
    plain = [name for name, (master, _) in instances.items() if master.startswith("DFFHQN")
             and not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in excluded)]
    result.check(not plain, "scan", f"{len(plain)} plain flops outside the reset synchronizers {plain[:3]}")
    reported = [line.split("\t") for line in pathlib.Path(args.chains).read_text().splitlines()[1:]]
    result.check(len(reported) == 16 and all(int(fields[1]) == len(chains[int(fields[0])]) for fields in reported),
                 "scan", "chain report agrees with the netlist")

    for line in result.passes:
        print(f"pass  {line}")
    for line in result.misses:
        print(f"MISS  {line}")
    print(f"{len(result.passes)} passed, {len(result.misses)} missed")
    sys.exit(1 if result.misses else 0)


if __name__ == "__main__":
    main()
