import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

from ldpc_model import CHECKS, COLUMNS, SIZE, USER_COLUMNS, Code, Config, Decoder, Encoder

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
VARIANTS = 16
LINES_PER_WORD = 3 * COLUMNS
LINES_PER_VARIANT = 2 + USER_COLUMNS
ALL_FLIP = COLUMNS * SIZE

# confidence 2 s1 + s0 is the weight under the default weight table. error bits never get 2 or 3,
# because a corrected bit whose weight reaches T flips back at its next visit (E = u + w with u = 0)
ERROR_CONFIDENCE = (0.8, 0.2, 0.0, 0.0)
CLEAN_CONFIDENCE = (0.01, 0.02, 0.07, 0.90)


@dataclass
class Case:
    word: np.ndarray
    hard: np.ndarray
    soft0: np.ndarray
    soft1: np.ndarray
    errors: int
    results: list = None


class Bench:
    def __init__(self):
        self.code = Code()
        self.encoder = Encoder(self.code)
        self.decoder = Decoder(self.code)

    def case(self, rng, positions):
        word = self.encoder.random_word(rng)
        error = np.zeros(COLUMNS * SIZE, dtype=bool)
        error[positions] = True
        confidence = np.where(error,
                              rng.choice(4, error.size, p=ERROR_CONFIDENCE),
                              rng.choice(4, error.size, p=CLEAN_CONFIDENCE))
        hard = (word.reshape(-1) ^ error).astype(np.uint8).reshape(COLUMNS, SIZE)
        soft0 = (confidence & 1).astype(np.uint8).reshape(COLUMNS, SIZE)
        soft1 = (confidence >> 1).astype(np.uint8).reshape(COLUMNS, SIZE)
        return Case(word, hard, soft0, soft1, len(positions))

    def random_case(self, rng, errors):
        return self.case(rng, rng.choice(COLUMNS * SIZE, errors, replace=False))

    def isolated_positions(self, rng, counts):
        """Error positions, no two in one check; counts maps a column range to a number of errors."""
        used = np.zeros(CHECKS, dtype=bool)
        positions = []
        for (first, last), count in counts:
            placed = 0
            while placed < count:
                column = int(rng.integers(first, last + 1))
                bit = int(rng.integers(0, SIZE))
                checks = self.code.index[column][:, bit]
                if used[checks].any():
                    continue
                used[checks] = True
                positions.append(column * SIZE + bit)
                placed += 1
        return np.array(positions)

    def decode(self, case, config, variant, run_after=False):
        start = None if variant == 0 else variant - 1
        return self.decoder.decode(case.hard, case.soft0, case.soft1, config,
                                   soft_start=start, run_after=run_after)

    def finish(self, case, config):
        case.results = [self.decode(case, config, variant) for variant in range(VARIANTS)]
        return case


def band_changes(bands):
    return all(bands[i] != bands[i - 1] for i in range(1, len(bands)))


def attempts(limit=400):
    for attempt in range(limit):
        yield attempt
    raise RuntimeError(f"no draw met the conditions in {limit} attempts")


# vector sets

def workload(bench):
    rng = np.random.default_rng(101)
    config = Config(soft_count=0)
    cases = []
    for _ in attempts():
        case = bench.random_case(rng, int(rng.integers(60, 81)))
        result = bench.decode(case, config, 0)
        if result.success and result.iterations == 4:
            cases.append(bench.finish(case, config))
            if len(cases) == 12:
                return config, cases


def soft(bench):
    rng = np.random.default_rng(202)
    config = Config(soft_count=1)
    cases = []
    for _ in attempts():
        case = bench.random_case(rng, int(rng.integers(100, 151)))
        hard_only = bench.decode(case, config, 0)
        if hard_only.success or hard_only.request_sample > 1:
            continue
        if all(bench.decode(case, config, variant).success for variant in range(3, 9)):
            cases.append(bench.finish(case, config))
            if len(cases) == 8:
                return config, cases


def limit(bench):
    rng = np.random.default_rng(303)
    config = Config(limit=4, soft_count=0)
    longer = Config(limit=15, soft_count=0)
    cases = []

    # two that converge later than iteration 4, two that fail at any limit
    for later in (True, True, False, False):
        for _ in attempts():
            case = bench.random_case(rng, int(rng.integers(70, 91) if later else rng.integers(110, 141)))
            result = bench.decode(case, config, 0)
            if result.success or result.final_weight == 0:
                continue
            if bench.decode(case, longer, 0).success == later:
                cases.append(bench.finish(case, config))
                break
    return config, cases


def dr5(bench):
    rng = np.random.default_rng(505)
    config = Config(bounds=(16, 64, 160), thresh_hard=(2, 3, 2, 3), thresh_soft=(3, 2, 3, 2),
                    limit=4, soft_count=1, soft_level=16)
    cases = []
    for _ in attempts():
        case = bench.random_case(rng, int(rng.integers(50, 81)))
        results = {variant: bench.decode(case, config, variant) for variant in (0, 3, 4, 5, 6, 7, 8)}
        if results[0].iterations != 4 or results[0].request_sample != 0 or not results[0].soft_requested:
            continue
        if results[3].first_soft != 3 or results[4].first_soft != 4:
            continue
        if all(result.success and band_changes(result.bands) for result in results.values()):
            cases.append(bench.finish(case, config))
            if len(cases) == 2:
                return config, cases


def ordinary(bench, rng, config):
    """A codeword that converges in two or more iterations without reaching band 0 before its last sample."""
    for _ in attempts():
        case = bench.random_case(rng, int(rng.integers(30, 61)))
        result = bench.decode(case, config, 0)
        if result.success and result.iterations >= 2 and 0 not in result.bands[:result.iterations]:
            return bench.finish(case, config)


def dr7(bench):
    rng = np.random.default_rng(707)
    config = Config(thresh_hard=(-4, 2, 3, 3), soft_count=0)
    cases = []

    # errors spread so that the last ones sit in the parity columns, past sample k
    for _ in attempts():
        positions = bench.isolated_positions(rng, [((0, 111), int(rng.integers(4, 9))),
                                                   ((112, 127), int(rng.integers(1, 4)))])
        case = bench.case(rng, positions)
        result = bench.decode(case, config, 0, run_after=True)
        k = result.iterations
        if not result.success or k == 0 or k >= config.limit:
            continue
        if result.bands[k] == 0 and 0 not in result.bands[:k] and result.after_flips.sum() == ALL_FLIP:
            cases.append(bench.finish(case, config))
            break

    cases.append(ordinary(bench, rng, config))
    return config, cases


def dr8(bench):
    rng = np.random.default_rng(808)
    config = Config(thresh_hard=(1, 2, 3, 3), soft_count=0)
    cases = []
    for _ in attempts():
        positions = bench.isolated_positions(rng, [((0, 5), int(rng.integers(2, 5))),
                                                   ((6, 127), int(rng.integers(4, 9)))])
        case = bench.case(rng, positions)
        result = bench.decode(case, config, 0, run_after=True)
        if result.success and 0 < result.iterations < config.limit and result.after_flips[:6].sum() > 0:
            cases.append(bench.finish(case, config))
            break

    cases.append(ordinary(bench, rng, config))
    return config, cases


def mixed(bench):
    rng = np.random.default_rng(909)
    config = Config()
    targets = [(1, (5, 16)), (0, (0, 1)), (None, (130, 161)), (3, (30, 51)),
               (6, (60, 91)), (0, (0, 1)), (5, (60, 86)), (None, (180, 221))]
    cases = []
    for iterations, (low, high) in targets:
        for _ in attempts():
            case = bench.random_case(rng, int(rng.integers(low, high)))
            result = bench.decode(case, config, 0)
            if (result.iterations == iterations) if iterations is not None else not result.success:
                if iterations is None or result.success:
                    cases.append(bench.finish(case, config))
                    break
    return config, cases


SETS = {"workload": workload, "soft": soft, "limit": limit, "dr5": dr5, "dr7": dr7, "dr8": dr8, "mixed": mixed}


# file format

def column_hex(column):
    return f"{int.from_bytes(np.packbits(column, bitorder='little').tobytes(), 'little'):032x}"


def write_set(name, config, cases):
    registers = config.registers() + [len(cases), 0]
    (CASES / f"{name}_config.hex").write_text("".join(f"{value:08x}\n" for value in registers))

    lines = []
    for case in cases:
        for plane in (case.hard, case.soft0, case.soft1):
            lines.extend(column_hex(column) for column in plane)
    (CASES / f"{name}_input.hex").write_text("\n".join(lines) + "\n")

    lines = []
    for case in cases:
        for result in case.results:
            lines.append(f"{result.status():032x}")
            lines.append(f"{result.request_info():032x}")
            lines.extend(column_hex(column) for column in result.decision[:USER_COLUMNS])
    (CASES / f"{name}_expect.hex").write_text("\n".join(lines) + "\n")


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if len(line) != digits or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path.name} line {number}: {line!r}")
    return [int(line, 16) for line in lines]


def column_bits(value):
    return np.array([(value >> bit) & 1 for bit in range(SIZE)], dtype=np.uint8)


def verify_set(bench, name):
    """Parse the files of one set and decode them again from the parsed registers."""
    registers = read_hex(CASES / f"{name}_config.hex", 8)
    if len(registers) != 8 or registers[7] != 0:
        return [f"{name}: config has {len(registers)} lines or a non-zero line 7"]
    config = Config.from_registers(*registers[:6])
    count = registers[6]
    words = read_hex(CASES / f"{name}_input.hex", 32)
    expect = read_hex(CASES / f"{name}_expect.hex", 32)
    errors = []
    if len(words) != count * LINES_PER_WORD or len(expect) != count * VARIANTS * LINES_PER_VARIANT:
        return [f"{name}: {len(words)} input and {len(expect)} expect lines for {count} codewords"]
    for number in range(count):
        planes = [np.array([column_bits(value) for value in
                            words[number * LINES_PER_WORD + plane * COLUMNS:][:COLUMNS]])
                  for plane in range(3)]
        for variant in range(VARIANTS):
            start = None if variant == 0 else variant - 1
            result = bench.decoder.decode(*planes, config, soft_start=start)
            base = (number * VARIANTS + variant) * LINES_PER_VARIANT
            columns = [int(column_hex(column), 16) for column in result.decision[:USER_COLUMNS]]
            if expect[base] != result.status() or expect[base + 1] != result.request_info():
                errors.append(f"{name} codeword {number} variant {variant}: status or request info differs")
            if expect[base + 2:base + LINES_PER_VARIANT] != columns:
                errors.append(f"{name} codeword {number} variant {variant}: decided columns differ")
    return errors


# summary

def summarize(bench, name, config, cases):
    registers = " ".join(f"{value:08x}" for value in config.registers())
    print(f"{name}: registers {registers}, {len(cases)} codewords")
    for number, case in enumerate(cases):
        hard_only = case.results[0]
        per_variant = " ".join(
            f"{variant}:{result.iterations if result.success else 'fail'}"
            for variant, result in enumerate(case.results) if variant in (0, 3, 4, 5, 6, 7, 8))
        request = (f"request at sample {hard_only.request_sample} (W {hard_only.request_weight})"
                   if hard_only.soft_requested else "no request")
        print(f"  {number}: {case.errors} errors, samples {hard_only.samples}, bands {hard_only.bands}, "
              f"final weight {hard_only.final_weight}, {request}")
        print(f"     iterations per variant {per_variant}")
        if name == "limit":
            longer = bench.decoder.decode(case.hard, case.soft0, case.soft1, Config(limit=15, soft_count=0))
            print(f"     at L = 15: {longer.iterations if longer.success else 'fail'}, "
                  f"final weight {longer.final_weight}")
        if name == "dr5":
            for variant in (3, 4, 5, 6, 7, 8):
                result = case.results[variant]
                print(f"     variant {variant}: samples {result.samples}, bands {result.bands}, "
                      f"first soft {result.first_soft}")
        if name in ("dr7", "dr8"):
            after = bench.decode(case, config, 0, run_after=True).after_flips
            if after is not None:
                print(f"     flips of the iteration after convergence: columns 0..5 {after[:6].tolist()}, "
                      f"total {int(after.sum())}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="verify the files in tests/cases, write nothing")
    parser.add_argument("sets", nargs="*", default=list(SETS))
    args = parser.parse_args()
    unknown = [name for name in args.sets if name not in SETS]
    if unknown:
        parser.error(f"unknown sets {unknown}, known are {list(SETS)}")

    bench = Bench()
    if not args.check:
        CASES.mkdir(parents=True, exist_ok=True)
        for name in args.sets:
            config, cases = SETS[name](bench)
            write_set(name, config, cases)
            summarize(bench, name, config, cases)

    failed = 0
    for name in args.sets:
        try:
            errors = verify_set(bench, name)
        except (OSError, ValueError) as error:
            errors = [f"{name}: {error}"]
        for line in errors:
            print(line)
        failed += bool(errors)
    print(f"{len(args.sets) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
