#!/usr/bin/env python3
import re
import sys

# The reference numbers its word registers, and the checker pairs registers by name, so
# each $dff becomes one flip-flop a bit under the name of its cell in the synthesis
# ladder. The flip-flop is the netlist's QN type, which holds the complement of D, and a
# word inverter gives the register's value back.
if len(sys.argv) != 2:
    sys.exit("usage: pair_registers.py LADDER < reference.v > paired.v")

cells = {}
for line in open(sys.argv[1]):
    if line.startswith(("#", "stage\t", "array\t")):
        continue
    source, fate, instance = line.rstrip("\n").split("\t")[:3]
    if fate == "kept":
        cells[source.replace("/", ".")] = instance.replace("/", ".")

text = sys.stdin.read()
register = re.compile(r"\\\$dff\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", re.S)
missing = []


def escaped(name):
    return name if name.startswith("\\") else "\\" + name


def split(match):
    parameters, body = match.groups()
    width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
    if "CLK_POLARITY(1'h1)" not in parameters:
        sys.exit("pair_registers: a register on the falling edge")
    clock = re.search(r"\.CLK\((.*?)\),", body, re.S).group(1).strip()
    data = re.search(r"\.D\((.*?)\),\s*\.Q", body, re.S).group(1).strip()
    state = re.search(r"\.Q\(\s*(\S+)\s*\)", body).group(1)
    name = state.lstrip("\\")
    lines = [
        f"wire [{width - 1}:0] \\{name}$next ;",
        f"wire [{width - 1}:0] \\{name}$complement ;",
        f"assign \\{name}$next = {data} ;",
        f"\\$not #(.A_SIGNED(32'd0), .A_WIDTH(32'd{width}), .Y_WIDTH(32'd{width})) \\{name}$invert "
        f"(.A(\\{name}$complement ), .Y({escaped(state)} ));",
    ]
    for bit in range(width):
        source = name if width == 1 and name in cells else f"{name}[{bit}]"
        if source not in cells:
            missing.append(source)
            continue
        lines.append(f"DFFHQNx1_ASAP7_75t_R \\{cells[source]}  (.CLK({clock} ), .D(\\{name}$next [{bit}]), "
                     f".QN(\\{name}$complement [{bit}]));")
    return "\n  ".join(lines)


text = register.sub(split, text)
if missing:
    sys.exit(f"pair_registers: {len(missing)} register bits have no cell in the ladder, such as {missing[0]}")
sys.stdout.write(text)
