#!/usr/bin/env python3
import argparse
import pathlib
import sys


def read_flow(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"hold_compare: line not understood in {path}: {line}")
        slacks[fields[0]] = float(fields[1])
    return slacks


def read_signoff(path):
    """Hold slack in ps of each endpoint from the sign-off's timing table of one mode and corner."""
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            if len(fields) < 6:
                sys.exit(f"hold_compare: line not understood in {path}: {line}")
            endpoint, slack = fields[5], float(fields[4]) * 1000
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint slacks of flow/hold_ends.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--below", type=float, default=50.0, help="compare ends where either side is under this slack, ps")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    if not flow or not signoff:
        sys.exit("hold_compare: an empty table")
    common = sorted(set(flow) & set(signoff))
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    print(f"endpoints: {len(flow)} in the flow, {len(signoff)} in sign-off, {len(common)} in both")
    print(f"only in the flow: {len(only_flow)} {only_flow[:3]}")
    print(f"only in sign-off: {len(only_signoff)} {only_signoff[:3]}")
    if not common:
        sys.exit("hold_compare: no endpoint in both tables")

    near = [end for end in common if min(flow[end], signoff[end]) < args.below]
    differences = sorted(((flow[end] - signoff[end], end) for end in near), reverse=True)
    worst_flow = min(common, key=lambda end: flow[end])
    worst_signoff = min(common, key=lambda end: signoff[end])
    print(f"worst hold: flow {flow[worst_flow]:.1f} ps at {worst_flow}, sign-off {signoff[worst_signoff]:.1f} ps at {worst_signoff}")
    print(f"ends under {args.below:.0f} ps on either side: {len(near)}")
    print("flow less sign-off, ps, largest first (positive: the flow reads more hold slack than sign-off)")
    for difference, end in differences[:10]:
        print(f"  {difference:+7.2f}  flow {flow[end]:7.2f}  sign-off {signoff[end]:7.2f}  {end}")
    values = [difference for difference, _ in differences]
    overall = max((flow[end] - signoff[end], end) for end in common)
    print(f"largest difference over all {len(common)} ends {overall[0]:+.2f} ps at {overall[1]} "
          f"(flow {flow[overall[1]]:.2f}, sign-off {signoff[overall[1]]:.2f})")
    print(f"largest difference {values[0]:+.2f} ps, smallest {values[-1]:+.2f} ps, "
          f"mean {sum(values) / len(values):+.2f} ps over {len(values)} ends")
    print(f"hold margin to keep: {max(0.0, values[0]):.1f} ps")


if __name__ == "__main__":
    main()
