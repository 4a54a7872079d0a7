#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

MARGIN = 64
APB_CHAIN = 15
FLIP = str.maketrans("01", "10")


class CheckError(Exception):
    pass


def read_chains(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "length", "first", "last"]:
        raise CheckError(f"{path}: no chain table header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, length = int(fields[0]), int(fields[1])
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} listed twice")
        if length == 0:
            raise CheckError(f"{path}:{number}: chain {chain} is empty")
        chains[chain] = length
    return chains


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s*\[(\d+):0\]\s*{port}\s*;", text, re.M)
        if not match:
            raise CheckError(f"{path}: no {port} port")
        widths[port] = int(match.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        raise CheckError(f"{path}: scan_in and scan_out differ in width")
    flops = len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", text, re.M))
    return widths["scan_in"], flops


def chain_bits(chain, count):
    # alternating bits, a walking one, a walking zero, then random bits seeded by chain
    bits = [index % 2 for index in range(32)]
    bits += [0] * 24 + [1] + [0] * 24
    bits += [1] * 24 + [0] + [1] * 24
    draw = random.Random(1000 + chain)
    bits += [draw.randrange(2) for _ in range(count - len(bits))]
    return bits[:count]


def stimulus(arguments):
    chains = read_chains(arguments.chains)
    width, flops = read_netlist(arguments.netlist)
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing or extra:
        raise CheckError(f"chains missing from the report: {missing}, without a port: {extra}")
    if sum(chains.values()) != flops:
        raise CheckError(f"the report holds {sum(chains.values())} flops, the netlist {flops} scan flops")

    longest = max(chains.values())
    cycles = 2 * (longest + MARGIN)
    streams = [chain_bits(chain, cycles) for chain in range(width)]
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "response.txt").unlink(missing_ok=True)
    with open(folder / "stimulus.hex", "w") as out:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(width))
            out.write(f"{word:0{(width + 3) // 4}x}\n")
    with open(folder / "chains.txt", "w") as out:
        for chain in range(width):
            out.write(f"{chain} {chains[chain]}\n")
    print(f"scan stimulus: {width} chains, {flops} scan flops, longest {longest}, {cycles} cycles")


def seen_length(sent, seen, least):
    # smallest delay and inversion that explain every known sample after it
    for delay in range(1, len(seen) - least + 1):
        plain = sent[: len(seen) - delay]
        for inverted, expected in ((False, plain), (True, plain.translate(FLIP))):
            if seen[delay:] == expected:
                return delay, inverted
    return None, None


def compare(arguments):
    folder = pathlib.Path(arguments.out)
    chains = {}
    for line in (folder / "chains.txt").read_text().splitlines():
        chain, length = line.split()
        chains[int(chain)] = int(length)
    width = len(chains)
    response_file = folder / "response.txt"
    if not response_file.is_file():
        raise CheckError(f"{response_file} was not written")
    response = response_file.read_text().split()
    words = (folder / "stimulus.hex").read_text().split()
    cycles = len(words)
    if len(response) != cycles + 1:
        raise CheckError(f"{len(response)} response words for {cycles} stimulus words")
    for number, word in enumerate(response):
        if len(word) != width or set(word) - set("01xzXZ"):
            raise CheckError(f"response word {number} '{word}' cannot be parsed")

    least = max(chains.values()) + MARGIN
    failures = 0
    print(f"{'chain':>5}  {'clock':8}  {'report':>6}  {'seen':>6}  {'parity':6}  result")
    for chain in range(width):
        sent = "".join(str((int(word, 16) >> chain) & 1) for word in words)
        seen = "".join(word[width - 1 - chain].lower() for word in response)
        length = chains[chain]
        delay, inverted = seen_length(sent, seen, least)
        clock = "apb_clk" if chain == APB_CHAIN else "core_clk"
        if delay is None:
            expected = sent[: max(len(seen) - length, 0)]
            if length % 2:
                expected = expected.translate(FLIP)
            wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != expected[cycle - length]]
            unknown = sum(1 for bit in seen[length:] if bit in "xz")
            result = f"FAIL: no length up to {len(seen) - least} fits"
            if wrong:
                result += f", {len(wrong)} of {len(seen) - length} samples wrong at the report's length"
                result += f" ({unknown} unknown), first at cycle {wrong[0]}"
            print(f"{chain:>5}  {clock:8}  {length:>6}  {'none':>6}  {'':6}  {result}")
            failures += 1
            continue
        parity = "odd" if inverted else "even"
        problems = []
        if delay != length:
            problems.append(f"length {delay}, report {length}")
        if inverted != bool(length % 2):
            problems.append(f"{parity} inversion for {length} stages")
        result = "FAIL: " + ", ".join(problems) if problems else "pass"
        failures += bool(problems)
        print(f"{chain:>5}  {clock:8}  {length:>6}  {delay:>6}  {parity:6}  {result}")

    if failures:
        print(f"scan-sim: {failures} of {width} chains FAIL")
        return 1
    print(f"scan-sim: all {width} chains pass, {sum(chains.values())} flops, {cycles} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("stimulus")
    first.add_argument("--chains", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    second = steps.add_parser("compare")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "stimulus":
            stimulus(arguments)
            return 0
        return compare(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"scan-sim: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
