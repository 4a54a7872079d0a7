import argparse
import re
import sys


def read_ports(netlist, top):
    """Port declarations of the top module, in order: (direction, range, name)."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {top} "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    return ports


def write_wrapper(args):
    ports = read_ports(args.netlist, args.top)
    if not ports:
        sys.exit(f"check_handoff: no ports of {args.top} in {args.netlist}")
    names = [name for _, _, name in ports]
    with open(args.out, "w") as out:
        out.write(f"module {args.top}_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f" {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f" {args.top} u_block (\n    {connections});\n")
        out.write("endmodule\n")


def def_pins(path):
    """Pin name to (direction, set of (layer, x1, y1, x2, y2)) in DBU, from the DEF's PINS section."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else ""
        pending = []
        shapes = set()
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                layer = tokens[index + 1]
                values = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                pending.append((layer, *values))
                index += 10
                continue
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orient != "N":
                    sys.exit(f"check_handoff: pin {name} has orientation {orient}, which this check does not turn")
                for layer, x1, y1, x2, y2 in pending:
                    shapes.add((layer, x + x1, y + y1, x + x2, y + y2))
                pending = []
                index += 6
                continue
            index += 1
        if pending:
            sys.exit(f"check_handoff: pin {name} has shapes without a placement in the DEF")
        old = pins.get(name, ("", set()))
        pins[name] = (direction or old[0], old[1] | shapes)
    return units, die, pins


def lef_pins(path, top, units):
    """Pin name to (direction, set of shapes) in DBU, and the macro's size, from the abstract."""
    pins = {}
    size = None
    name = None
    layer = None
    direction = ""
    shapes = set()
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            name, layer, direction, shapes = words[1], None, "", set()
        elif words[0] == "DIRECTION" and name:
            direction = words[1]
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name:
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            shapes.add((layer, x1, y1, x2, y2))
        elif words[0] == "POLYGON" and name:
            sys.exit(f"check_handoff: pin {name} has a polygon, which this check does not read")
        elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
            pins[name] = (direction, shapes)
            name = None
        elif words[0] == "OBS":
            name = None
    return size, pins


def compare_pins(args, misses):
    units, die, expected = def_pins(args.def_file)
    size, found = lef_pins(args.lef, args.top, units)
    passed = 0
    if size != (die[2] - die[0], die[3] - die[1]):
        misses.append(f"MISS  lef: size {size} against the DEF's die {die}")
    else:
        passed += 1
    for name in sorted(set(expected) - set(found)):
        misses.append(f"MISS  lef: pin {name} of the DEF is missing")
    for name in sorted(set(found) - set(expected)):
        misses.append(f"MISS  lef: pin {name} is not in the DEF")
    for name in sorted(set(expected) & set(found)):
        def_direction, def_shapes = expected[name]
        lef_direction, lef_shapes = found[name]
        if def_direction != lef_direction:
            misses.append(f"MISS  lef: pin {name} is {lef_direction}, {def_direction} in the DEF")
        elif def_shapes != lef_shapes:
            extra = sorted(lef_shapes - def_shapes)[:2]
            lost = sorted(def_shapes - lef_shapes)[:2]
            misses.append(f"MISS  lef: pin {name} shapes differ, LEF only {extra}, DEF only {lost}")
        else:
            passed += 1
    shapes = sum(len(shapes) for _, shapes in expected.values())
    print(f"lef: {passed} of {len(expected) + 1} items agree with the DEF ({len(expected)} pins, {shapes} shapes, and the size)")
    return passed


def read_table(path):
    rows = {}
    for line in open(path):
        interface, port, direction, side, slack = line.split()
        rows[(interface, port, side)] = (direction, None if slack == "none" else float(slack))
    return rows


def compare_timing(args, misses):
    passed = 0
    for corner in args.corners:
        try:
            flat = read_table(f"{args.tables}/flat_{corner}.txt")
            model = read_table(f"{args.tables}/model_{corner}.txt")
        except FileNotFoundError as error:
            misses.append(f"MISS  timing {corner}: no table {error.filename}")
            continue
        if not flat:
            misses.append(f"MISS  timing {corner}: the flat table is empty")
        worst = 0.0
        for key, (direction, flat_slack) in sorted(flat.items()):
            interface, port, side = key
            model_slack = model.get(key, (direction, None))[1]
            what = {("input", "max"): "setup", ("input", "min"): "hold",
                    ("output", "max"): "late clock-to-output", ("output", "min"): "early clock-to-output"}[(direction, side)]
            if flat_slack is None or model_slack is None:
                misses.append(f"MISS  timing {corner}: {interface} {port} {what} has no path, flat {flat_slack}, model {model_slack}")
                continue
            gap = model_slack - flat_slack
            worst = max(worst, abs(gap))
            if abs(gap) > args.tolerance_ps:
                misses.append(f"MISS  timing {corner}: {interface} {port} {what} slack {model_slack:.1f} ps in the Liberty, "
                              f"{flat_slack:.1f} ps flat, {gap:+.1f} ps (at most {args.tolerance_ps:g})")
            else:
                passed += 1
        print(f"timing {corner}: {len(flat)} checks of {len(set(port for _, port, _ in flat))} ports, "
              f"largest gap {worst:.2f} ps (at most {args.tolerance_ps:g})")
    return passed


def compare(args):
    misses = []
    passed = compare_pins(args, misses) + compare_timing(args, misses)
    for line in misses:
        print(line)
    print(f"check_handoff: {passed} passed, {len(misses)} missed")
    print("compared: the LEF's size, pin names, directions, layers and rectangles against the DEF's die and pins; "
          "at each corner, the setup and hold of sample inputs and the late and early clock-to-output of sample "
          "outputs of every interface, timed through the Liberty view and flat on the routed database with fresh "
          "extraction, under the same SDC and derates")
    print(f"tolerance: {args.tolerance_ps:g} ps, since the view's load tables interpolate to within a picosecond, "
          "while a lost derate or another corner's libraries move these arcs by 9 ps and more")
    print("not compared: obstructions, the GDS, the SPEF, the netlist, the SDC's budgets, the reset pins, "
          "ports outside the samples, and the shift mode")
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--tables", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
