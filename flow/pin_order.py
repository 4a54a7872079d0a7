#!/usr/bin/env python3
import argparse
import re
import sys


def edge_orders(path):
    """Signal pins of a DEF by edge, each edge in order of position along it."""
    text = open(path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        sys.exit(f"pin_order: no die or no PINS section in {path}")
    width, height = int(die.group(1)), int(die.group(2))
    edges = {"west": [], "east": [], "south": [], "north": []}
    for statement in section.group(1).split(";"):
        name = re.search(r"- (\S+)", statement)
        if not name or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            sys.exit(f"pin_order: pin {name.group(1)} is not placed in {path}")
        x, y = int(place.group(1)), int(place.group(2))
        distance = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distance, key=distance.get)
        edges[edge].append((y if edge in ("west", "east") else x, name.group(1).replace("\\", "")))
    return {edge: [pin for _, pin in sorted(pins)] for edge, pins in edges.items()}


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
    args = parser.parse_args()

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
