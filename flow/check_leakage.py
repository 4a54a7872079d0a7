#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_report(path):
    figures = {}
    text = pathlib.Path(path).read_text()
    for key in ("database", "parasitics", "activity"):
        match = re.search(rf"^{key} (\S+)$", text, re.M)
        if match:
            figures[key] = match.group(1)
    match = re.search(r"^pins (\d+) annotated (\d+)$", text, re.M)
    if match:
        figures["pins"], figures["annotated"] = int(match.group(1)), int(match.group(2))
    number = r"([-+0-9.eE]+)"
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}", text, re.M)
        if match:
            figures[group] = [float(value) for value in match.groups()]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("closed")
    parser.add_argument("recovered")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of the cell pins")
    args = parser.parse_args()

    reports = {"closed": read_report(args.closed), "recovered": read_report(args.recovered)}
    misses = []
    checks = 0
    for name, figures in reports.items():
        checks += 1
        missing = [key for key in ("database", "activity", "pins", "annotated") + GROUPS if key not in figures]
        if missing:
            misses.append(f"{name}: no {', '.join(missing)} in the report")
            continue
        share = 100.0 * figures["annotated"] / max(figures["pins"], 1)
        if share < args.min_annotated:
            misses.append(f"{name}: activity on {share:.1f}% of the cell pins, at least {args.min_annotated:.0f}%")
    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        print(f"{checks - len(misses)} passed, {len(misses)} failed")
        sys.exit(1)

    closed, recovered = reports["closed"], reports["recovered"]
    print(f"{'figure (TT, workload)':32} {'closed':>10} {'recovered':>10}")
    for label, group, column in (("leakage, all (mW)", "Total", 2), ("leakage, macros (mW)", "Macro", 2),
                                 ("power, all (mW)", "Total", 3)):
        print(f"{label:32} {1e3 * closed[group][column]:10.4f} {1e3 * recovered[group][column]:10.4f}")
    cells = {name: 1e3 * (figures["Total"][2] - figures["Macro"][2]) for name, figures in reports.items()}
    print(f"{'leakage, standard cells (mW)':32} {cells['closed']:10.4f} {cells['recovered']:10.4f}")
    for name, figures in reports.items():
        print(f"{name}: {figures['database']}, activity {figures['activity']} on "
              f"{figures['annotated']} of {figures['pins']} cell pins")

    checks += 2
    if closed["activity"] != recovered["activity"]:
        misses.append(f"activity differs: {closed['activity']} and {recovered['activity']}")
    if cells["recovered"] >= cells["closed"]:
        misses.append(f"standard-cell leakage {cells['recovered']:.4f} mW after recovery, not below "
                      f"{cells['closed']:.4f} mW")
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{checks - len(misses)} passed, {len(misses)} failed")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
