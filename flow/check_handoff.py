import argparse
import os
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


def compare_pin_sets(expected, found, label, expected_side, found_side, misses):
    """Pin names, directions and shapes found against those expected; returns the pins that agree."""
    passed = 0
    for name in sorted(set(expected) - set(found)):
        misses.append(f"MISS  {label}: pin {name} of the {expected_side} is missing")
    for name in sorted(set(found) - set(expected)):
        misses.append(f"MISS  {label}: pin {name} is not in the {expected_side}")
    for name in sorted(set(expected) & set(found)):
        expected_direction, expected_shapes = expected[name]
        found_direction, found_shapes = found[name]
        if expected_direction != found_direction:
            misses.append(f"MISS  {label}: pin {name} is {found_direction}, {expected_direction} in the {expected_side}")
        elif expected_shapes != found_shapes:
            extra = sorted(found_shapes - expected_shapes)[:2]
            lost = sorted(expected_shapes - found_shapes)[:2]
            misses.append(f"MISS  {label}: pin {name} shapes differ, {found_side} only {extra}, {expected_side} only {lost}")
        else:
            passed += 1
    return passed


def compare_pins(args, misses):
    units, die, expected = def_pins(args.def_file)
    size, found = lef_pins(args.lef, args.top, units)
    passed = 0
    if size != (die[2] - die[0], die[3] - die[1]):
        misses.append(f"MISS  lef: size {size} against the DEF's die {die}")
    else:
        passed += 1
    passed += compare_pin_sets(expected, found, "lef", "DEF", "LEF", misses)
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
          "at each corner of both modes (shift_ before the corner for the shift mode), the setup and hold of sample inputs and the late and early clock-to-output of sample "
          "outputs of every interface, timed through the Liberty view and flat on the routed database with fresh "
          "extraction, under the same SDC and derates")
    print(f"tolerance: {args.tolerance_ps:g} ps, since the view's load tables interpolate to within a picosecond, "
          "while a lost derate or another corner's libraries move these arcs by 9 ps and more")
    print("not compared: obstructions, the GDS, the SPEF, the netlist, the SDC's budgets (make check-handoff-sdc "
          "compares them), the reset pins in the functional mode, and ports outside the samples")
    sys.exit(1 if misses else 0)


def compare_layout_pins(args):
    """Die, pin names, directions, layers and shapes of one layout against another's."""
    misses = []
    units, die, expected = def_pins(args.reference)
    found_units, found_die, found = def_pins(args.def_file)
    passed = 0
    if (found_units, found_die) != (units, die):
        misses.append(f"MISS  outline: die {found_die} at {found_units} units a micron, {die} at {units} in the reference")
    else:
        passed += 1
    passed += compare_pin_sets(expected, found, "pins", "reference", "layout", misses)
    for line in misses:
        print(line)
    shapes = sum(len(shapes) for _, shapes in expected.values())
    print(f"same-pins: {passed} passed, {len(misses)} missed ({len(expected)} pins and {shapes} shapes of "
          f"{args.reference}, and the die, against {args.def_file})")
    sys.exit(1 if misses else 0)


# --- the integration SDCs against the sign-off constraints ---

def tcl_words(command):
    """Split one Tcl command into words; braces and brackets keep their text whole."""
    words, word, depth, index = [], "", 0, 0
    while index < len(command):
        char = command[index]
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
        index += 1
    if depth != 0:
        raise ValueError(f"unbalanced braces or brackets in: {command}")
    if word:
        words.append(word)
    return words


def sdc_commands(path):
    """(line number, command) for each command of an SDC, comments dropped, open braces joined."""
    commands, pending, start = [], "", 0
    for number, line in enumerate(open(path), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        pending += " " + line.strip()
        if pending.count("{") + pending.count("[") == pending.count("}") + pending.count("]"):
            commands.append((start, " ".join(pending.split())))
            pending = ""
    if pending:
        raise ValueError(f"{path}:{start}: command not closed")
    return commands


def port_patterns(word):
    """Patterns of a [get_ports ...] word."""
    match = re.fullmatch(r"\[get_ports \{?([^{}\[\]]*(?:\[\d+\][^{}\[\]]*)*)\}?\]", word)
    if not match:
        raise ValueError(f"not a get_ports word: {word}")
    return match.group(1).split()


def expand_ports(netlist, top):
    """Every port bit of the block: name to direction."""
    bits = {}
    for direction, width, name in read_ports(netlist, top):
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


def match_ports(patterns, bits, where):
    """Port bits named by get_ports patterns; a bus name alone stands for all its bits."""
    found = set()
    for pattern in patterns:
        expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        matched = {bit for bit in bits if re.fullmatch(expression, bit) or re.fullmatch(expression + r"\[\d+\]", bit)}
        if not matched:
            raise ValueError(f"{where}: pattern {pattern} names no port")
        found |= matched
    return found


class SignoffConstraints:
    """The sign-off constraints of one mode, read through their sources: budgets by port bit,
    and the other commands in the plain form that the integration SDC writes."""

    ignored = ("set_driving_cell",)

    def __init__(self, path, bits, apart):
        self.bits = bits
        self.apart = apart
        self.read_apart = []
        self.variables = {}
        self.budgets = {}
        self.static = []
        self.sourced = []
        self.read(path)

    def read(self, path):
        for number, command in sdc_commands(path):
            where = f"{path}:{number}"
            words = tcl_words(command)
            if words[0] == "source":
                target = words[1]
                local = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", target)
                if local and local.group(1) in self.apart:
                    self.read_apart.append(local.group(1))
                elif local:
                    self.read(os.path.join(os.path.dirname(path), local.group(1)))
                else:
                    self.sourced.append(target)
                continue
            if words[0] == "set" and len(words) == 3:
                arrival = re.fullmatch(r"\[at_mean_arrival (\w+)\]", words[2])
                self.variables[words[1]] = ("clock", arrival.group(1)) if arrival else ("text", words[2])
                continue
            if words[0] in self.ignored:
                continue
            words = self.plain(words, where)
            if words[0] in ("set_input_delay", "set_output_delay") and ("-max" in words or "-min" in words):
                self.add_budget(words, where)
            else:
                self.static.append(" ".join(words))

    def plain(self, words, where):
        """Variables substituted, and a clock taken at the mean arrival written as -clock."""
        result = []
        for word in words:
            arrival = re.fullmatch(r"\{\*\}\[at_mean_arrival (\w+)\]", word)
            expanded = re.fullmatch(r"\{\*\}\$(\w+)", word)
            variable = re.fullmatch(r"\$(\w+)", word)
            if arrival:
                result += ["-clock", arrival.group(1)]
            elif expanded or variable:
                name = (expanded or variable).group(1)
                if name not in self.variables:
                    raise ValueError(f"{where}: ${name} is not set")
                kind, value = self.variables[name]
                if expanded and kind != "clock":
                    raise ValueError(f"{where}: {{*}}${name} is not a clock arrival")
                result += ["-clock", value] if kind == "clock" else [value]
            else:
                result.append(word)
        return result

    def add_budget(self, words, where):
        direction = words[0].split("_")[1]
        clock = words[words.index("-clock") + 1]
        side = "max" if "-max" in words else "min"
        value = float(words[words.index(f"-{side}") + 1])
        for bit in match_ports(port_patterns(words[-1]), self.bits, where):
            self.budgets[(bit, direction, side)] = (clock, value)


def view_budgets(path, bits):
    """Budgets of a written integration SDC: each port delay less the mean clock arrival
    that its comment gives. Also the static commands, and the means by clock."""
    static, budgets, means = [], {}, {}
    in_budgets = False
    for line in open(path):
        mean = re.match(r"# (\w+), mean late arrival ([-\d.]+) ps, mean early arrival ([-\d.]+) ps", line)
        if mean:
            means[mean.group(1)] = {"late": float(mean.group(2)), "early": float(mean.group(3))}
        if line.startswith("# port budgets"):
            in_budgets = True
    budget_part = False
    for number, command in sdc_commands(path):
        words = tcl_words(command)
        is_delay = words[0] in ("set_input_delay", "set_output_delay") and ("-max" in words or "-min" in words)
        if not is_delay:
            static.append(" ".join(words))
            continue
        budget_part = True
        direction = words[0].split("_")[1]
        clock = words[words.index("-clock") + 1]
        side = "max" if "-max" in words else "min"
        delay = float(words[words.index(f"-{side}") + 1])
        if clock not in means:
            raise ValueError(f"{path}:{number}: no mean arrival given for {clock}")
        # input: delay = budget + late (max) or early (min) mean; output: delay = budget - early (max) or late (min)
        reference = {("input", "max"): "late", ("input", "min"): "early",
                     ("output", "max"): "early", ("output", "min"): "late"}[(direction, side)]
        offset = means[clock][reference]
        value = delay - offset if direction == "input" else delay + offset
        for bit in match_ports(port_patterns(words[-1]), bits, f"{path}:{number}"):
            budgets[(bit, direction, side)] = (clock, value)
    if not in_budgets or not budget_part:
        raise ValueError(f"{path}: no port budgets")
    return static, budgets, means


def report_means(path):
    """Mean early and late register clock arrival by clock, from a clock report of the views."""
    means = {}
    for line in open(path):
        match = re.match(r"\w+ (\w+)\s+\d+ registers .*mean\s+([-\d.]+)\s+late .*mean\s+([-\d.]+)\s+latency", line)
        if match:
            means[match.group(1)] = {"early": float(match.group(2)), "late": float(match.group(3))}
    if not means:
        raise ValueError(f"{path}: no register arrival line")
    return means


def compare_sdc(args):
    try:
        compare_sdc_files(args)
    except (OSError, ValueError) as error:
        print(f"MISS  sdc: {error}")
        print("check_handoff sdc: the constraints could not be read")
        sys.exit(1)


def compare_sdc_files(args):
    misses, passed = [], 0
    bits = expand_ports(args.netlist, args.top)
    signoff = SignoffConstraints(args.signoff_sdc, bits, args.apart)
    missing = set(args.apart) - set(signoff.read_apart)
    if missing:
        misses.append(f"MISS  sdc: {', '.join(sorted(missing))} not sourced by {args.signoff_sdc}")
    # The integration SDC sources its grade's figures and writes them as variables, which are
    # read as the sign-off constraints' are; it holds no budget and sources nothing else.
    integration_reader = SignoffConstraints(args.integration, bits, [])
    integration = integration_reader.static
    if integration_reader.budgets:
        misses.append(f"MISS  sdc: {args.integration} holds port budgets, which only the views may add")
    if integration_reader.sourced:
        misses.append(f"MISS  sdc: {args.integration} sources {', '.join(integration_reader.sourced)}")
    expected = list(signoff.static)
    for command in args.added:
        expected.append(command)
    for command in sorted(set(expected) | set(integration)):
        have, want = integration.count(command), expected.count(command)
        if have != want:
            misses.append(f"MISS  sdc: '{command}' stands {have} times in the integration SDC, "
                          f"{want} times in the sign-off constraints")
        else:
            passed += 1
    print(f"sdc: {len(set(expected))} commands of the sign-off constraints against the integration SDC "
          f"(sources outside the project, not compared: {', '.join(signoff.sourced) or 'none'}; "
          f"read apart by both: {', '.join(signoff.read_apart)}; "
          f"left out on purpose: {', '.join(SignoffConstraints.ignored)}; added: {len(args.added)})")
    if not signoff.budgets:
        misses.append(f"MISS  sdc: no port budget in {args.signoff_sdc}")
    unbudgeted = match_ports(args.unbudgeted, bits, "--unbudgeted")
    for bit, direction in sorted(bits.items()):
        for side in ("max", "min"):
            if bit not in unbudgeted and (bit, direction, side) not in signoff.budgets:
                misses.append(f"MISS  sdc: {direction} {bit} has no -{side} budget in the sign-off constraints")
    for corner in args.corners:
        view = f"{args.views}/{args.view or args.top}_{args.view_prefix}{corner}.sdc"
        try:
            static, budgets, means = view_budgets(view, bits)
            measured = report_means(f"{args.views}/clocks_{args.view_prefix}{corner}.rpt")
        except (OSError, ValueError) as error:
            misses.append(f"MISS  sdc {args.view_prefix}{corner}: {error}")
            continue
        if static != [command for command in integration]:
            misses.append(f"MISS  sdc {args.view_prefix}{corner}: the commands ahead of the budgets differ from the integration SDC")
        else:
            passed += 1
        for clock in sorted(set(means) | set(measured)):
            for kind in ("early", "late"):
                given, report = means.get(clock, {}).get(kind), measured.get(clock, {}).get(kind)
                if given is None or report is None or abs(given - report) > 0.05:
                    misses.append(f"MISS  sdc {args.view_prefix}{corner}: {clock} mean {kind} arrival {given} ps in the SDC, {report} ps measured")
                else:
                    passed += 1
        worst = 0.0
        for key in sorted(set(signoff.budgets) | set(budgets)):
            bit, direction, side = key
            want, have = signoff.budgets.get(key), budgets.get(key)
            if want is None or have is None:
                misses.append(f"MISS  sdc {args.view_prefix}{corner}: {bit} {direction} -{side} budget {have and round(have[1], 1)} "
                              f"in the view, {want and want[1]} in the sign-off constraints")
                continue
            gap = abs(have[1] - want[1])
            worst = max(worst, gap)
            if have[0] != want[0] or gap > args.tolerance_ps:
                misses.append(f"MISS  sdc {args.view_prefix}{corner}: {bit} {direction} -{side} budget {have[1]:.1f} ps on {have[0]} in the view, "
                              f"{want[1]:.1f} ps on {want[0]} in the sign-off constraints")
            else:
                passed += 1
        print(f"sdc {args.view_prefix}{corner}: {len(signoff.budgets)} port budgets (port bit and side) against the view, "
              f"largest gap {worst:.2f} ps (at most {args.tolerance_ps:g})")
    for line in misses:
        print(line)
    print(f"check_handoff sdc: {passed} passed, {len(misses)} missed")
    print("compared: each command of the sign-off constraints other than the port budgets, written plainly, against the "
          "integration SDC; at each corner, the view SDC's commands ahead of its budgets against the integration SDC, "
          "its mean clock arrivals against the clock report, and each port bit's budget (its delay less the mean "
          "arrival) against the sign-off constraints")
    print(f"not compared: {', '.join(args.apart)}, which the views' sessions read unchanged")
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
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--signoff-sdc", required=True, help="the sign-off constraints of the views' mode")
    sdc.add_argument("--integration", required=True, help="the committed integration SDC")
    sdc.add_argument("--apart", nargs="*", default=[], help="files that the sign-off constraints source and the views' sessions read apart")
    sdc.add_argument("--added", nargs="*", default=[], help="commands that only the integration SDC has")
    sdc.add_argument("--unbudgeted", nargs="*", default=[], help="ports that have no budget: clocks, resets, modes")
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--top", required=True)
    sdc.add_argument("--views", required=True)
    sdc.add_argument("--view", help="the views' name ahead of the mode and corner; default the top's")
    sdc.add_argument("--corners", nargs="+", required=True)
    sdc.add_argument("--view-prefix", default="", help="before the corner in the views' names: shift_ for the shift mode")
    sdc.add_argument("--tolerance-ps", type=float, required=True)
    pins = commands.add_parser("same-pins", help="a layout's die and pins against a reference layout's")
    pins.add_argument("--reference", required=True, help="the reference DEF")
    pins.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
    elif args.command == "same-pins":
        compare_layout_pins(args)
    elif args.command == "sdc":
        compare_sdc(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
