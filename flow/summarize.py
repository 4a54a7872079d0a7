#!/usr/bin/env python3
import pathlib
import re
import sys

reports, synth, log = (pathlib.Path(arg) for arg in sys.argv[1:4])


def number(path, pattern):
    match = re.search(pattern, path.read_text())
    if not match:
        sys.exit(f"summarize: no figure in {path}")
    return float(match.group(1))


setup = number(reports / "setup_worst.rpt", r"worst slack max (-?[\d.]+)")
tns = number(reports / "setup_tns.rpt", r"tns max (-?[\d.]+)")
hold = number(reports / "hold_worst.rpt", r"worst slack min (-?[\d.]+)")
area = number(reports / "design_area.rpt", r"Design area ([\d.]+) um")
overflow = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", log.read_text())
final = re.search(r"GRT-9010\] .* by (\d+) tracks|GRT-\d+\] .*no overflow", log.read_text())
if not overflow:
    sys.exit("summarize: no global route overflow in the log")
mix = (reports / "vt_mix.rpt").read_text()
slvt = re.search(r"^SLVT\t(\d+)\t([\d.]+)%", mix, re.M)
total = re.search(r"^total\t(\d+)", mix, re.M)

print(f"setup WNS at SS    {setup:.1f} ps")
print(f"setup TNS at SS    {tns:.1f} ps")
print(f"hold worst (ideal) {hold:.1f} ps")
print(f"cell area          {area:.0f} um2")
print(f"cells              {total.group(1)}, SLVT {slvt.group(1)} ({slvt.group(2)}%)")
print(f"route overflow     {overflow[-1]} tracks after global route")

print("worst paths (slack ps, logic depth, startpoint, endpoint)")
text = (reports / "worst_paths.rpt").read_text()
for block in text.split("Startpoint: ")[1:21]:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = re.search(r"(-?[\d.]+)\s+slack", block).group(1)
    lines = block.split("data arrival time")[0].splitlines()
    cells = [line for line in lines if re.match(r"\s+\d+\s+-?[\d.]+\s+-?[\d.]+ [v^] \S+/\S+ \(", line)]
    depth = max(len(cells) - (0 if "(input port)" in block.splitlines()[0] else 1), 0)
    print(f"  {slack:>8}  {depth:3d}  {start}  {end}")
