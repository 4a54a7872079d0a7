#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of the standard cells")
    parser.add_argument("--min-rvt", type=float, help="percent of the standard cells")
    args = parser.parse_args()

    count = collections.Counter()
    unknown = collections.Counter()
    text = open(args.netlist).read()
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign") or PHYSICAL.match(master):
            continue
        suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if suffix and suffix.group(1) in FLAVOURS:
            count[FLAVOURS[suffix.group(1)]] += 1
        else:
            unknown[master] += 1
    total = sum(count.values())
    if not total:
        sys.exit("check_vt_share: no ASAP7 standard cells in the netlist")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:5} {count[flavour]:7d}  {100.0 * count[flavour] / total:5.1f}%")
    print(f"cells {total:7d}, not counted: {dict(unknown)}")
    misses = []
    share = 100.0 * count["SLVT"] / total
    if share > args.max_slvt:
        misses.append(f"SLVT {share:.1f}% of the standard cells, at most {args.max_slvt:.0f}%")
    checks = 1
    if args.min_rvt is not None:
        checks += 1
        share = 100.0 * count["RVT"] / total
        if share < args.min_rvt:
            misses.append(f"RVT {share:.1f}% of the standard cells, at least {args.min_rvt:.0f}%")
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{checks - len(misses)} passed, {len(misses)} failed")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
