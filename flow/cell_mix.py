#!/usr/bin/env python3
import collections
import os
import pathlib
import re
import sys

# Counts the cells of a gate netlist by threshold flavour, from the ASAP7 name suffix.
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
lef = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
size = {}
for flavour in ("R", "L", "SL"):
    macro = None
    for line in (lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef").read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            size[macro] = float(words[1]) * float(words[3])
count = collections.Counter()
area = collections.Counter()
other = collections.Counter()
cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(", re.M)
text = open(sys.argv[1]).read()
for match in cell.finditer(text):
    name = match.group(1)
    if name in ("module", "input", "output", "wire", "assign"):
        continue
    suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
    if suffix and suffix.group(1) in flavours:
        count[flavours[suffix.group(1)]] += 1
        area[flavours[suffix.group(1)]] += size.get(name, 0.0)
    else:
        other[name] += 1
total = sum(count.values())
if not total:
    sys.exit("cell_mix: no ASAP7 cells found")
print("flavour\tcells\tshare\tarea_um2")
for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
    print(f"{flavour}\t{count[flavour]}\t{100.0 * count[flavour] / total:.1f}%\t{area[flavour]:.1f}")
print(f"total\t{total}\t100.0%\t{sum(area.values()):.1f}")
for name, number in sorted(other.items()):
    print(f"other {name}\t{number}")
