#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

SIGNAL_VIAS = {21, 25, 35, 45, 55, 65, 75}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The LEF paths in the .lyt count from the DEF's folder, so they are replaced by
    # absolute ones and the DEF is read from its own folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 2
    out = os.path.abspath(args.out)
    gds_files = [os.path.abspath(path) for path in args.gds]
    os.chdir(os.path.dirname(os.path.abspath(args.def_file)))

    layout = db.Layout()
    layout.read(os.path.basename(args.def_file), options)
    top = layout.top_cell()

    # cell layouts
    library = db.Layout()
    for path in gds_files:
        library.read(path)
    allowed = re.compile(args.allow_empty)
    missing = []
    for cell in list(layout.each_cell()):
        # via cells come with their shapes, and only the macros are left empty by the reader
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        source = library.cell(cell.name)
        if source is None:
            if not allowed.search(cell.name):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

    # the top must keep its signal vias, as shapes or as via cells
    via_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in SIGNAL_VIAS]
    via_cells = {cell.cell_index() for cell in layout.each_cell()
                 if cell.is_empty() is False and any(not cell.shapes(index).is_empty() for index in via_layers)
                 and cell.name.startswith("VIA")}
    vias = sum(top.shapes(index).size() for index in via_layers)
    vias += sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)
    # Every via of the signal routes must arrive, on top of those of the grid.
    with open(os.path.basename(args.def_file)) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    section = text[start:text.find("\nEND NETS", start)] if start >= 0 else ""
    routed_vias = sum(1 for name in re.findall(r"\) ([A-Za-z]\w*)", section) if name not in ("RECT", "MASK", "NEW"))
    if routed_vias == 0:
        sys.exit("stream_gds: the DEF has no routed signal vias")
    if vias < routed_vias:
        sys.exit(f"stream_gds: {vias} via shapes in the GDS top, fewer than the DEF's {routed_vias} signal vias")

    layout.write(out)
    print(f"stream_gds: {out}, {vias} via shapes in {top.name} for {routed_vias} routed vias, "
          f"{sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()
