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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a seed")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--columns", type=int, default=30)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--border", type=float, default=0.6)
    args = parser.parse_args()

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


if __name__ == "__main__":
    main()
