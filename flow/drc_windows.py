#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def window_index(path, columns, rows, width, height, border):
    # A window keeps whole every wire, rail and cell that crosses it, but vias only inside
    # its square and border, so the square is found from the via shapes.
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) in VIA_LAYERS:
            box += top.dbbox_per_layer(layer)
    if box.empty():
        raise SystemExit(f"drc_windows: {path} has no via shapes")
    column = square(box.left, box.right, width / columns, border)
    row = square(box.bottom, box.top, height / rows, border)
    return row * columns + column


def square(low, high, size, border):
    # a window beside a macro has vias on one side only, so the edge nearer its clip line decides
    from_low = round((low + border) / size)
    from_high = round((high - border) / size) - 1
    miss_low = abs(low - (from_low * size - border))
    miss_high = abs(high - ((from_high + 1) * size + border))
    return from_low if miss_low <= miss_high else from_high


def macro_boxes(def_path, master, lef_path):
    """Outlines of the placed instances of one macro, in um, from the DEF and the macro's LEF."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef_path).read(), re.M)
    if not size:
        sys.exit(f"drc_windows: no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for x, y, orient in re.findall(rf"- \S+ {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        turned = orient in ("E", "W", "FE", "FW")
        w, h = (height, width) if turned else (width, height)
        boxes.append((int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h))
    if not boxes:
        sys.exit(f"drc_windows: no {master} in {def_path}")
    return boxes


def inside(square, box):
    return box[0] <= square[0] and box[1] <= square[1] and square[2] <= box[2] and square[3] <= box[3]


def region_map(args, covered):
    """Each window's region: k wholly in the keep-out if the outline has one, m wholly over an SRAM, l the rest."""
    boxes = macro_boxes(args.def_file, args.macro, args.macro_lef)
    size_x, size_y = args.width / args.columns, args.height / args.rows
    regions = {}
    for index in range(args.columns * args.rows):
        row, column = divmod(index, args.columns)
        square = (column * size_x, row * size_y, (column + 1) * size_x, (row + 1) * size_y)
        if args.keepout and inside(square, tuple(args.keepout)):
            regions[index] = "k"
        elif any(inside(square, box) for box in boxes):
            regions[index] = "m"
        else:
            regions[index] = "l"
    names = {"l": "logic and channels", "m": "over an SRAM", "k": "in the keep-out"}
    for kind in "lmk" if args.keepout else "lm":
        total = sum(1 for value in regions.values() if value == kind)
        done = sum(1 for index, value in regions.items() if value == kind and index in covered)
        print(f"{names[kind]}: {done} of {total} windows checked")
    if not args.keepout:
        print("keep-out: none in this outline")
    print("map, north at the top: upper case checked, lower case not; L logic and channels, M over an SRAM"
          + (", K keep-out" if args.keepout else ""))
    for row in reversed(range(args.rows)):
        line = ""
        for column in range(args.columns):
            index = row * args.columns + column
            line += regions[index].upper() if index in covered else regions[index]
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a seed")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--columns", type=int, default=30)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--border", type=float, default=0.6)
    parser.add_argument("--def", dest="def_file", help="with --macro and --macro-lef: a map of the windows by region")
    parser.add_argument("--macro")
    parser.add_argument("--macro-lef")
    parser.add_argument("--changed", help="boxes of an ECO's cells and wires, in um: each window that they touch must be checked")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--keepout", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    outline.add_argument("--no-keepout", action="store_true", help="an outline without a keep-out")
    args = parser.parse_args()
    if args.keepout and not (args.keepout[0] < args.keepout[2] and args.keepout[1] < args.keepout[3]):
        parser.error(f"--keepout {args.keepout} is empty; give --no-keepout for an outline without one")

    covered = set()
    for folder in args.folders:
        paths = sorted(pathlib.Path(folder).glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not paths:
            sys.exit(f"drc_windows: no window layouts in {folder}")
        indices = {window_index(path, args.columns, args.rows, args.width, args.height, args.border) for path in paths}
        if len(indices) != len(paths):
            sys.exit(f"drc_windows: {folder} has {len(paths)} windows on {len(indices)} grid squares")
        new = indices - covered
        covered |= indices
        print(f"{folder}: {len(paths)} windows, {len(new)} new, {len(covered)} of {args.columns * args.rows} together")
    print(f"covered {len(covered)} of {args.columns * args.rows} windows")
    if args.def_file:
        region_map(args, covered)
    if args.changed:
        changed_windows(args, covered)


def changed_windows(args, covered):
    size_x, size_y = args.width / args.columns, args.height / args.rows
    touched = {}
    for line in open(args.changed):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("cell", "wire"):
            sys.exit(f"drc_windows: line not understood in {args.changed}: {line.strip()}")
        x1, y1, x2, y2 = map(float, fields[2:])
        for column in range(int(x1 // size_x), int(x2 // size_x) + 1):
            for row in range(int(y1 // size_y), int(y2 // size_y) + 1):
                touched.setdefault(row * args.columns + column, set()).add(fields[1])
    if not touched:
        sys.exit(f"drc_windows: {args.changed} lists no change")
    missed = 0
    for index in sorted(touched):
        row, column = divmod(index, args.columns)
        state = "checked" if index in covered else "not checked"
        missed += index not in covered
        names = sorted(touched[index])
        print(f"changed window column {column} row {row} ({column * size_x:.1f}, {row * size_y:.1f} um): {state}, "
              f"{len(names)} changed objects ({', '.join(names[:6])}{', ...' if len(names) > 6 else ''})")
    print(f"changed windows: {len(touched) - missed} of {len(touched)} checked")
    for index in sorted(touched):
        if index not in covered:
            row, column = divmod(index, args.columns)
            print(f"MISS  changed window column {column} row {row} was not checked")
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
