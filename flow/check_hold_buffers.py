#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_netlist  # noqa: E402

HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_")
SRAM_INPUTS = re.compile(r"^(wd_in|addr_in|we_in|ce_in)")
FLOP = re.compile(r"^(SDFH|DFFHQN)x\d_ASAP7_75t_")
OUTPUTS = ("Y", "QN", "Q", "GCLK")
CLASSES = ("scan shift", "ports", "SRAM inputs", "functional")
RULE = """class of a hold buffer, by the run of buffers and inverters it stands in
  scan shift   the run ends on an SI pin of a scan flop
  ports        else, it starts at an input port or ends at an output port
  SRAM inputs  else, it ends on an SRAM input pin
  functional   else, it runs from a register or gate to register or gate pins"""


def read_places(path):
    text = pathlib.Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("check_hold_buffers: the DEF has no COMPONENTS section")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(4)) / dbu, int(match.group(5)) / dbu)
    return places


def read_macro_pins(path, master):
    # bus pins of the SRAMs are written as concatenations, most significant bit first
    macros = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(rf"^\s*{master}\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(2), re.S):
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = value.strip().lstrip("\\")
        macros[match.group(1).lstrip("\\")] = pins
    return macros


def read_ports(path):
    text = pathlib.Path(path).read_text()
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = direction
    return ports


def classify(holds, instances, net_pins, ports, sram_nets):
    def port_of(net):
        return ports.get(net) or ports.get(re.sub(r"\[\d+\]$", "", net))

    classes = {}
    for name in holds:
        pins = instances[name][1]
        ends, seen, todo = set(), set(), [pins.get("Y", "")]
        while todo:
            net = todo.pop()
            if net in seen or not net:
                continue
            seen.add(net)
            if port_of(net) == "output":
                ends.add("output")
            if net in sram_nets:
                ends.add("sram")
            for load, pin in net_pins.get(net, []):
                master, load_pins = instances[load]
                if pin in OUTPUTS:
                    continue
                if BUFFER.match(master) and pin == "A":
                    todo.append(load_pins.get("Y", ""))
                elif pin == "SI" and FLOP.match(master):
                    ends.add("scan")
                else:
                    ends.add("pin")
        start, net = None, pins.get("A", "")
        for _ in range(256):
            drivers = [load for load, pin in net_pins.get(net, []) if pin in OUTPUTS]
            if not drivers:
                start = "input" if port_of(net) == "input" else None
                break
            master, driver_pins = instances[drivers[0]]
            if not BUFFER.match(master):
                start = "cell"
                break
            net = driver_pins.get("A", "")
        if start is None or not ends:
            classes[name] = None
        elif "scan" in ends:
            classes[name] = "scan shift"
        elif start == "input" or "output" in ends:
            classes[name] = "ports"
        elif "sram" in ends:
            classes[name] = "SRAM inputs"
        else:
            classes[name] = "functional"
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", default="fakeram7_64x256")
    parser.add_argument("--max-buffers", type=int, required=True, help="hold buffers allowed in the whole block")
    args = parser.parse_args()

    instances, net_pins = read_netlist(args.netlist)
    places = read_places(args.def_file)
    misses = []

    holds = {name for name, (master, _) in instances.items() if HOLD.match(name)}
    unplaced = sorted(name for name in holds if name not in places)
    if unplaced:
        misses.append(f"{len(unplaced)} hold buffers are not placed, first {unplaced[:3]}")

    # chains of buffers in front of each SRAM input
    macros = read_macro_pins(args.netlist, args.macro)
    if not macros:
        misses.append(f"no instance of {args.macro} in the netlist")
    per_pin = collections.Counter()
    at_srams = set()
    for macro, pins in macros.items():
        for pin, net in pins.items():
            if not SRAM_INPUTS.match(pin):
                continue
            count = 0
            for _ in range(64):
                drivers = [(name, port) for name, port in net_pins.get(net, []) if port in ("Y", "QN", "Q")]
                if len(drivers) != 1:
                    break
                driver, _ = drivers[0]
                master, driver_pins = instances[driver]
                if not BUFFER.match(master):
                    break
                if driver in holds:
                    count += 1
                    at_srams.add(driver)
                net = driver_pins["A"]
            per_pin[(macro, pin)] = count

    # where the SRAM hold buffers stand
    boxes = {macro: places[macro] for macro in macros if macro in places}
    zones = collections.Counter()
    for name in at_srams:
        if name not in places:
            continue
        _, x, y = places[name]
        zone = "band"
        for macro, (_, mx, my) in boxes.items():
            if my <= y <= my + 46.8 and mx - 16 <= x <= mx + 33.25 + 16:
                zone = "channel"
        zones[zone] += 1

    # classes of the hold buffers
    sram_nets = {net for pins in macros.values() for pin, net in pins.items() if SRAM_INPUTS.match(pin)}
    classes = classify(holds, instances, net_pins, read_ports(args.netlist), sram_nets)
    loose = sorted(name for name, group in classes.items() if group is None)
    if loose:
        misses.append(f"{len(loose)} hold buffers with no driver or no load, first {loose[:3]}")
    counts = collections.Counter(classes.values())

    inputs = len(per_pin)
    buffered = sum(1 for count in per_pin.values() if count)
    print(f"hold buffers in the block      {len(holds)}")
    print(f"hold buffers before SRAM pins  {len(at_srams)}")
    print(f"SRAM inputs                    {inputs}")
    print(f"SRAM inputs with hold buffers  {buffered}")
    if per_pin:
        print(f"most on one SRAM input         {max(per_pin.values())}")
    for zone in ("channel", "band"):
        print(f"SRAM hold buffers in the {zone:8} {zones[zone]}")
    print()
    print(RULE)
    for group in CLASSES:
        print(f"  {group:12} {counts[group]:6}")
    print(f"  {'unclassed':12} {counts[None]:6}")
    print(f"  {'total':12} {sum(counts.values()):6}")
    print()
    if len(holds) > args.max_buffers:
        misses.append(f"{len(holds)} hold buffers, over the {args.max_buffers} planned")
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{1 if not misses else 0} passed, {1 if misses else 0} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
