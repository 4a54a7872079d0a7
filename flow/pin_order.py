#!/usr/bin/env python3
import argparse
import re
import sys


def signal_pins(path, header):
    """The DEF's figure named by header, and each signal pin's name and statement."""
    text = open(path).read()
    figure = re.search(header, text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not figure or not section:
        sys.exit(f"pin_order: no {header} or no PINS section in {path}")
    pins = []
    for statement in section.group(1).split(";"):
        name = re.search(r"- (\S+)", statement)
        if name and not re.search(r"\+ USE (POWER|GROUND)", statement):
            pins.append((name.group(1).replace("\\", ""), statement))
    return figure, pins


def edge_orders(path):
    """Signal pins of a DEF by edge, each edge in order of position along it."""
    die, pins = signal_pins(path, r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)")
    width, height = int(die.group(1)), int(die.group(2))
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, statement in pins:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            sys.exit(f"pin_order: pin {name} is not placed in {path}")
        x, y = int(place.group(1)), int(place.group(2))
        distance = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distance, key=distance.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [pin for _, pin in sorted(pins)] for edge, pins in edges.items()}


def pin_places(path):
    """Layer, centre and size in um of each signal pin of a DEF, by name."""
    units, pins = signal_pins(path, r"UNITS DISTANCE MICRONS (\d+)")
    dbu = int(units.group(1))
    places = {}
    for name, statement in pins:
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", statement)
        if not shape or not place:
            sys.exit(f"pin_order: pin {name} has no shape or is not placed upright in {path}")
        x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))
        x, y = int(place.group(1)), int(place.group(2))
        places[name] = (shape.group(1), (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu,
                        (x1 - x0) / dbu, (y1 - y0) / dbu)
    return places


def read_places(path):
    """Pin places from a file of this script."""
    places = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"pin_order: line not understood in {path}: {line.strip()}")
        places[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    return places


def read_order(path):
    """Pins by edge, in order, from a file of this script."""
    wanted = {"west": [], "east": [], "south": [], "north": []}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in wanted:
            sys.exit(f"pin_order: line not understood in {path}: {line.strip()}")
        wanted[fields[0]].append(fields[1])
    return wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the DEF whose pin order is written or compared")
    parser.add_argument("--compare", metavar="ORDER", help="fail unless the DEF's order equals this file's")
    parser.add_argument("--places", action="store_true", help="write each pin's layer, centre and size instead")
    args = parser.parse_args()

    if args.places:
        print(f"# signal pins with layer, centre x and y, width and height in um, written by")
        print(f"# flow/pin_order.py --places from {args.def_file}")
        for name, (layer, x, y, width, height) in sorted(pin_places(args.def_file).items()):
            print(f"{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}")
        return

    orders = edge_orders(args.def_file)
    if not args.compare:
        print(f"# signal pins by edge in order along it (south to north, west to east), written by")
        print(f"# flow/pin_order.py from {args.def_file}")
        for edge, pins in orders.items():
            for pin in pins:
                print(f"{edge} {pin}")
        return

    wanted = read_order(args.compare)
    misses = 0
    for edge in wanted:
        same = orders[edge] == wanted[edge]
        misses += not same
        detail = ""
        if not same:
            first = next((index for index, (got, want) in enumerate(zip(orders[edge], wanted[edge])) if got != want),
                         min(len(orders[edge]), len(wanted[edge])))
            detail = f", first difference at {first}"
        print(f"{'pass' if same else 'MISS'}  pins: {edge} edge, {len(orders[edge])} pins, order of {args.compare}{detail}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
