#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|DFF)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def sections(path):
    """Components and nets of a DEF: cells by name, and each net's pins and wiring."""
    cells = {}
    nets = {}
    special = []
    part = None
    entry = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                part = word
                continue
            if word == "END":
                part = None
                continue
            if part is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if part == "SPECIALNETS":
                special.append(text)
                continue
            fields = text.split()
            if part == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not place:
                    sys.exit(f"check_eco: component line not understood: {text[:120]}")
                cells[fields[1]] = (fields[2], int(place.group(2)), int(place.group(3)), place.group(4))
            else:
                cut = text.find(" + ")
                pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", text[:cut] if cut >= 0 else text)))
                wiring = text[cut:] if cut >= 0 else ""
                nets[fields[1]] = (pins, wiring)
    if not cells or not nets:
        sys.exit(f"check_eco: {path} has no components or no nets")
    return cells, nets, special


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def box(cell, sizes, units):
    master, x, y, orient = cell
    if master not in sizes:
        sys.exit(f"check_eco: no LEF size for {master}")
    width, height = sizes[master]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, rows):
    """Whether box a is covered by the union of the boxes of its row."""
    spans = sorted((r[0], r[2]) for r in rows.get(a[1], ()) if a[3] <= r[3])
    edge = a[0]
    for left, right in spans:
        if left <= edge < right:
            edge = right
        if edge >= a[2]:
            return True
    return edge >= a[2]


def wire_boxes(wiring):
    """Boxes of a net's wiring in database units: each straight piece, and each via point."""
    boxes = []
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", wiring)[1:]:
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            point = (x, y)
            start = last if last else point
            boxes.append((min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
            last = point
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-nets", type=int, required=True)
    parser.add_argument("--changed", help="file to list the boxes, in um, of added cells and changed wiring")
    parser.add_argument("--timing", action="append", default=[], help="worst slacks of one corner, by mode")
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--modes", nargs="+", default=[])
    args = parser.parse_args()

    units_line = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.eco).read(4096))
    if not units_line:
        sys.exit("check_eco: no UNITS line in the ECO DEF")
    units = int(units_line.group(1))
    sizes = macro_sizes(args.lef)
    start_cells, start_nets, start_special = sections(args.start)
    eco_cells, eco_nets, eco_special = sections(args.eco)
    misses = []
    checks = 0

    def logic(cells):
        return {name: cell for name, cell in cells.items() if not FILL.match(cell[0])}

    start_logic = logic(start_cells)
    eco_logic = logic(eco_cells)

    # cells added, none a register
    checks += 1
    added = sorted(set(eco_logic) - set(start_logic))
    for name in added:
        print(f"added    {name:24} {eco_logic[name][0]:24} ( {eco_logic[name][1]} {eco_logic[name][2]} ) {eco_logic[name][3]}")
    if len(added) > args.max_cells:
        misses.append(f"cells: {len(added)} added, at most {args.max_cells}")
    checks += 1
    registers = [name for name in added if SEQUENTIAL.match(eco_logic[name][0])]
    if registers:
        misses.append(f"cells: {len(registers)} added registers ({', '.join(registers[:5])})")

    # start cells kept in place; a master may change only between threshold flavours
    checks += 1
    removed = sorted(set(start_logic) - set(eco_logic))
    moved = [name for name in start_logic if name in eco_logic and start_logic[name][1:] != eco_logic[name][1:]]
    resized = []
    for name in start_logic:
        if name in eco_logic and start_logic[name][0] != eco_logic[name][0]:
            before, after = start_logic[name][0], eco_logic[name][0]
            if FLAVOUR.sub("", before) != FLAVOUR.sub("", after):
                misses.append(f"cells: {name} changed from {before} to {after}, not a threshold flavour")
            resized.append(name)
            print(f"swapped  {name:24} {before} to {after}")
    if removed or moved:
        misses.append(f"cells: {len(removed)} start cells removed ({', '.join(removed[:5])}), "
                      f"{len(moved)} moved ({', '.join(moved[:5])})")

    # fill removed only where a new cell stands, and new fill only in the room left there
    checks += 1
    start_fill = {(c[0], c[1], c[2], c[3]) for c in start_cells.values() if FILL.match(c[0])}
    eco_fill = {(c[0], c[1], c[2], c[3]) for c in eco_cells.values() if FILL.match(c[0])}
    added_boxes = [box(eco_logic[name], sizes, units) for name in added]
    gone = [box(cell, sizes, units) for cell in start_fill - eco_fill]
    new = [box(cell, sizes, units) for cell in eco_fill - start_fill]
    stray = [item for item in gone if not any(overlaps(item, cell) for cell in added_boxes)]
    gone_rows = {}
    for item in gone:
        gone_rows.setdefault(item[1], []).append(item)
    outside = [item for item in new if not inside(item, gone_rows)]
    print(f"fill     {len(gone)} removed, {len(new)} placed, {len(start_fill & eco_fill)} kept")
    if stray:
        misses.append(f"fill: {len(stray)} fill cells removed where no new cell stands, first at {stray[0][:2]}")
    if outside:
        misses.append(f"fill: {len(outside)} fill cells placed outside the room of removed fill, first at {outside[0][:2]}")

    # nets rerouted: new nets, and nets whose wiring changed
    checks += 1
    rerouted = sorted(name for name, net in eco_nets.items() if name not in start_nets or start_nets[name][1] != net[1])
    repinned = sorted(name for name, net in eco_nets.items() if name in start_nets and start_nets[name][0] != net[0])
    for name in rerouted:
        print(f"rerouted {name}{'  (pins changed)' if name in repinned else ''}")
    if len(rerouted) > args.max_nets:
        misses.append(f"nets: {len(rerouted)} rerouted, at most {args.max_nets}")
    lost = sorted(set(start_nets) - set(eco_nets))
    if lost:
        misses.append(f"nets: {len(lost)} start nets are gone ({', '.join(lost[:5])})")

    if args.changed:
        with open(args.changed, "w") as handle:
            for name in added:
                handle.write("cell %s %.3f %.3f %.3f %.3f\n" % (name, *(v / units for v in box(eco_logic[name], sizes, units))))
            for name in rerouted:
                for wiring in (start_nets.get(name, ((), ""))[1], eco_nets[name][1]):
                    for item in wire_boxes(wiring):
                        handle.write("wire %s %.3f %.3f %.3f %.3f\n" % (name, *(v / units for v in item)))

    # supply wiring untouched
    checks += 1
    if start_special != eco_special:
        misses.append("supplies: the special nets differ")

    # setup and hold met in every mode at every corner
    checks += 1
    found = {}
    for path in args.timing:
        for line in open(path):
            fields = line.split()
            if len(fields) != 7 or fields[0] != "timing" or fields[3] != "setup" or fields[5] != "hold":
                sys.exit(f"check_eco: timing line not understood in {path}: {line.strip()}")
            found[(fields[1], fields[2])] = (float(fields[4]), float(fields[6]))
    for corner in args.corners:
        for mode in args.modes:
            if (corner, mode) not in found:
                misses.append(f"timing: no slack for {mode} at {corner}")
                continue
            setup, hold = found[(corner, mode)]
            print(f"timing   {corner:3} {mode:6} setup {setup:7.1f} ps, hold {hold:7.1f} ps")
            if setup < 0 or hold < 0:
                misses.append(f"timing: {mode} at {corner} misses, setup {setup:.1f} ps, hold {hold:.1f} ps")
    if not args.corners or not args.modes:
        misses.append("timing: no corners or modes to judge")

    print(f"cells added {len(added)}, swapped {len(resized)}, removed {len(removed)}, moved {len(moved)}; "
          f"nets rerouted {len(rerouted)}, of which {len(repinned)} with changed pins")
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"check_eco: {checks - len(misses) if len(misses) <= checks else 0} passed, {len(misses)} failed")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
