import argparse
import sys
import time
from dataclasses import dataclass, field

import numpy as np

import code_table

SIZE = code_table.SIZE
COLUMNS = code_table.COLUMNS
GROUPS = code_table.GROUPS
CHECKS = code_table.CHECKS
USER_COLUMNS = code_table.USER_COLUMNS
SAMPLE_COLUMN = 111
FIELD_MASK = 0xFFF


def signed_nibble(value):
    value &= 0xF
    return value - 16 if value & 0x8 else value


@dataclass
class Config:
    bounds: tuple = (16, 128, 512)
    thresh_hard: tuple = (2, 2, 3, 3)
    thresh_soft: tuple = (2, 2, 3, 3)
    weights: tuple = (0, 1, 2, 3, 0, 1, 2, 3)
    limit: int = 15
    soft_count: int = 3
    soft_level: int = 32

    @classmethod
    def from_registers(cls, bound_low, bound_high, thresh_hard, thresh_soft, weight_table, decode_ctrl):
        return cls(
            bounds=(bound_low & FIELD_MASK, (bound_low >> 16) & FIELD_MASK, bound_high & FIELD_MASK),
            thresh_hard=tuple(signed_nibble(thresh_hard >> (4 * band)) for band in range(4)),
            thresh_soft=tuple(signed_nibble(thresh_soft >> (4 * band)) for band in range(4)),
            weights=tuple((weight_table >> (2 * entry)) & 0x3 for entry in range(8)),
            limit=decode_ctrl & 0xF,
            soft_count=(decode_ctrl >> 4) & 0xF,
            soft_level=(decode_ctrl >> 16) & FIELD_MASK,
        )

    def registers(self):
        """BOUND_LOW, BOUND_HIGH, THRESH_HARD, THRESH_SOFT, WEIGHT_TABLE, DECODE_CTRL as written over APB."""
        def thresholds(table):
            return sum((value & 0xF) << (4 * band) for band, value in enumerate(table))

        return [
            (self.bounds[0] & FIELD_MASK) | ((self.bounds[1] & FIELD_MASK) << 16),
            self.bounds[2] & FIELD_MASK,
            thresholds(self.thresh_hard),
            thresholds(self.thresh_soft),
            sum((value & 0x3) << (2 * entry) for entry, value in enumerate(self.weights)),
            (self.limit & 0xF) | ((self.soft_count & 0xF) << 4) | ((self.soft_level & FIELD_MASK) << 16),
        ]

    def band(self, weight):
        return sum(weight >= bound for bound in self.bounds)


@dataclass
class Result:
    success: bool = False
    iterations: int = 0
    soft_used: bool = False
    first_soft: int = 0
    final_weight: int = 0
    soft_requested: bool = False
    request_sample: int = 0
    request_weight: int = 0
    samples: list = field(default_factory=list)
    bands: list = field(default_factory=list)
    flips: list = field(default_factory=list)
    after_flips: object = None
    decision: object = None

    def status(self, tag=0, slot=0):
        return ((tag & 0xFF)
                | (slot & 1) << 8
                | int(self.success) << 9
                | (self.iterations & 0xF) << 10
                | int(self.soft_used) << 14
                | (self.first_soft & 0xF) << 15
                | (self.final_weight & FIELD_MASK) << 19
                | int(self.soft_requested) << 31)

    def request_info(self):
        if not self.soft_requested:
            return 0
        return (1
                | (self.request_sample & 0xF) << 4
                | (self.request_weight & FIELD_MASK) << 8
                | (self.samples[0] & FIELD_MASK) << 20)

    def sreq_data(self, tag=0, slot=0):
        return ((tag & 0xFF) | (slot & 1) << 8 | (self.request_sample & 0xF) << 9
                | min(self.request_weight >> 8, 7) << 13)


class Code:
    def __init__(self):
        self.seed, self.row, self.shift = code_table.search()
        self.index = code_table.check_index(self.row, self.shift)

    def syndrome(self, word):
        bank = np.zeros(CHECKS, dtype=np.uint8)
        for column in range(COLUMNS):
            bank[self.index[column]] ^= word[column]
        return bank

    def dense(self):
        return code_table.dense_matrix(self.row, self.shift, range(COLUMNS))


class Encoder:
    def __init__(self, code):
        self.code = code
        parity = code_table.dense_matrix(code.row, code.shift, range(USER_COLUMNS, COLUMNS))
        bits = parity.shape[1]

        # gauss-jordan on [parity | identity], pivots taken in bit order
        work = code_table.pack(np.hstack([parity, np.eye(CHECKS, dtype=np.uint8)]))
        pivots = []
        rank = 0
        one = np.uint64(1)
        for bit in range(bits):
            word, offset = divmod(bit, 64)
            hits = np.flatnonzero((work[rank:, word] >> np.uint64(offset)) & one)
            if hits.size == 0:
                continue
            pivot = rank + hits[0]
            if pivot != rank:
                work[[rank, pivot]] = work[[pivot, rank]]
            others = np.flatnonzero((work[:, word] >> np.uint64(offset)) & one)
            others = others[others != rank]
            work[others] ^= work[rank]
            pivots.append(bit)
            rank += 1
        assert rank == code_table.RANK, rank

        unpacked = np.unpackbits(work.view(np.uint8), axis=1, bitorder="little")
        self.transform = unpacked[:, bits:bits + CHECKS].astype(np.int32)
        self.pivots = np.array(pivots)
        self.free = np.setdiff1d(np.arange(bits), self.pivots)

    def free_positions(self):
        """(column, bit) of the parity positions that the encoder leaves at zero."""
        return [(USER_COLUMNS + int(bit) // SIZE, int(bit) % SIZE) for bit in self.free]

    def encode(self, user):
        word = np.zeros((COLUMNS, SIZE), dtype=np.uint8)
        word[:USER_COLUMNS] = user
        reduced = (self.transform @ self.code.syndrome(word).astype(np.int32)) & 1
        assert not reduced[len(self.pivots):].any(), "user syndrome outside the parity column space"
        parity = np.zeros((COLUMNS - USER_COLUMNS) * SIZE, dtype=np.uint8)
        parity[self.pivots] = reduced[:len(self.pivots)]
        word[USER_COLUMNS:] = parity.reshape(COLUMNS - USER_COLUMNS, SIZE)
        assert not self.code.syndrome(word).any(), "H.c is not zero"
        return word

    def random_word(self, rng):
        return self.encode(rng.integers(0, 2, (USER_COLUMNS, SIZE), dtype=np.uint8))


class Decoder:
    def __init__(self, code):
        self.code = code

    def decode(self, hard, soft0, soft1, config, soft_start=None, run_after=False):
        """Decode one codeword. soft_start is the sample at which the soft phase begins, or None."""
        hard = np.asarray(hard, dtype=np.uint8)
        soft0 = np.asarray(soft0, dtype=np.uint8)
        soft1 = np.asarray(soft1, dtype=np.uint8)
        soft_weight = np.asarray(config.weights, dtype=np.int16)[4 * hard + 2 * soft1 + soft0]
        hard_weight = np.ones((COLUMNS, SIZE), dtype=np.int16)
        limit = max(config.limit, 1)
        result = Result()
        run = 0

        # escalation control
        count = 0

        def sample(index):
            nonlocal count
            weight = int(bank.sum())
            band = config.band(weight)
            result.samples.append(weight)
            result.bands.append(band)
            count = count + 1 if weight >= config.soft_level else 0
            if config.soft_count and not result.soft_requested and count >= config.soft_count:
                result.soft_requested = True
                result.request_sample = index
                result.request_weight = weight
            soft = soft_start is not None and index >= soft_start
            table = config.thresh_soft if soft else config.thresh_hard
            return table[band], soft

        # syndrome pass
        bank = self.code.syndrome(hard)
        decision = hard.copy()
        threshold, soft = sample(0)

        if not bank.any():
            result.success = True
        else:
            for run in range(1, limit + 1):
                if soft and not result.soft_used:
                    result.soft_used = True
                    result.first_soft = run
                weight = soft_weight if soft else hard_weight
                flips = np.zeros(COLUMNS, dtype=np.int64)
                following = None
                for column in range(COLUMNS):
                    flips[column] = self._column(bank, decision, hard, weight, column, threshold)
                    if column == SAMPLE_COLUMN and run < limit:
                        following = sample(run)
                result.flips.append(flips)
                if not bank.any():
                    result.success = True
                    break
                if run == limit:
                    result.final_weight = int(bank.sum())
                    break
                threshold, soft = following
        result.iterations = run

        # iteration after convergence, on copies, to show what its squashed columns would do
        if run_after and result.success and 0 < run < limit:
            threshold, soft = following
            after_bank, after_decision = bank.copy(), decision.copy()
            weight = soft_weight if soft else hard_weight
            result.after_flips = np.array([
                self._column(after_bank, after_decision, hard, weight, column, threshold)
                for column in range(COLUMNS)])

        result.decision = decision
        return result

    def _column(self, bank, decision, hard, weight, column, threshold):
        index = self.code.index[column]
        unsatisfied = bank[index].sum(axis=0, dtype=np.int16)
        differ = decision[column] != hard[column]
        metric = np.where(differ, unsatisfied + weight[column], unsatisfied - weight[column])
        flip = (metric >= threshold).astype(np.uint8)
        if flip.any():
            decision[column] ^= flip
            bank[index] ^= flip
        return int(flip.sum())


def serial_decode(code, hard, soft0, soft1, config, soft_start=None):
    """The decoding rule bit by bit in plain Python, as a cross-check of Decoder."""
    def checks(column, bit):
        return [(4 * group + int(code.row[group, column])) * SIZE + (bit + int(code.shift[group, column])) % SIZE
                for group in range(GROUPS)]

    bank = [0] * CHECKS
    for column in range(COLUMNS):
        for bit in range(SIZE):
            if hard[column, bit]:
                for check in checks(column, bit):
                    bank[check] ^= 1
    decision = hard.astype(int).tolist()
    limit = config.limit if config.limit else 1
    samples, count, request = [], 0, None

    def sample(index):
        nonlocal count, request
        weight = sum(bank)
        samples.append(weight)
        band = int(weight >= config.bounds[0]) + int(weight >= config.bounds[1]) + int(weight >= config.bounds[2])
        count = count + 1 if weight >= config.soft_level else 0
        if config.soft_count != 0 and request is None and count == config.soft_count:
            request = (index, weight)
        soft = soft_start is not None and index >= soft_start
        return (config.thresh_soft if soft else config.thresh_hard)[band], soft

    threshold, soft = sample(0)
    iteration, first_soft = 0, 0
    while sum(bank):
        iteration += 1
        if soft and not first_soft:
            first_soft = iteration
        following = None
        for column in range(COLUMNS):
            for bit in range(SIZE):
                h = int(hard[column, bit])
                if soft:
                    weight = config.weights[4 * h + 2 * int(soft1[column, bit]) + int(soft0[column, bit])]
                else:
                    weight = 1
                unsatisfied = sum(bank[check] for check in checks(column, bit))
                metric = unsatisfied + weight if decision[column][bit] != h else unsatisfied - weight
                if metric >= threshold:
                    decision[column][bit] ^= 1
                    for check in checks(column, bit):
                        bank[check] ^= 1
            if column == SAMPLE_COLUMN and iteration < limit:
                following = sample(iteration)
        if iteration == limit:
            break
        threshold, soft = following
    return dict(success=sum(bank) == 0, iterations=iteration, first_soft=first_soft, final_weight=sum(bank),
                request=request, samples=samples, decision=np.array(decision, dtype=np.uint8))


DEFAULT_REGISTERS = [0x0080_0010, 0x0000_0200, 0x3322, 0x3322, 0xE4E4, 0x0020_003F]


def selftest():
    checks = []

    def check(name, function):
        try:
            passed, detail = function()
        except Exception as error:  # a crash is a failure, not a skip
            passed, detail = False, f"{type(error).__name__}: {error}"
        checks.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")

    code = Code()
    check("no 4-cycle", lambda: (not code_table.four_cycles(code.row, code.shift), f"seed {code.seed}"))
    check("32 columns in every block row",
          lambda: (bool((code_table.row_degrees(code.row) == 32).all()), ""))
    check("column 0 shares its row with columns 126 and 127", lambda: (code_table.wraps(code.row), ""))

    def rank():
        full, parity = code_table.ranks(code.row, code.shift)
        return full == code_table.RANK and parity == code_table.RANK, f"H {full}, parity part {parity}"
    check("rank", rank)

    def header():
        text = code_table.render(code.seed, code.row, code.shift)
        current = code_table.HEADER.exists() and code_table.HEADER.read_text() == text
        return current, "" if current else f"{code_table.HEADER} differs from the generator"
    check("code table header is current", header)

    def registers():
        config = Config.from_registers(*DEFAULT_REGISTERS)
        return config == Config() and config.registers() == DEFAULT_REGISTERS, ""
    check("default registers decode to the default bundle", registers)

    rng = np.random.default_rng(1)
    encoder = Encoder(code)
    words = [encoder.random_word(rng) for _ in range(4)]
    dense = code.dense().astype(np.int32)

    def parity_checks():
        weights = [int(((dense @ word.reshape(-1).astype(np.int32)) & 1).sum()) for word in words]
        return all(weight == 0 for weight in weights), f"syndrome weights {weights}"
    check("H.c = 0 for encoded words", parity_checks)

    decoder = Decoder(code)
    config = Config()
    zeros = np.zeros((COLUMNS, SIZE), dtype=np.uint8)
    ones = np.ones((COLUMNS, SIZE), dtype=np.uint8)

    def clean():
        result = decoder.decode(words[0], ones, ones, config)
        ok = (result.success and result.iterations == 0 and result.final_weight == 0
              and np.array_equal(result.decision, words[0]) and result.samples == [0])
        return ok, f"success {result.success}, iterations {result.iterations}, samples {result.samples}"
    check("clean word succeeds at 0 iterations", clean)

    def few_errors():
        noisy = words[1].copy()
        positions = rng.choice(COLUMNS * SIZE, 6, replace=False)
        noisy.reshape(-1)[positions] ^= 1
        start = time.perf_counter()
        result = decoder.decode(noisy, zeros, zeros, config)
        elapsed = time.perf_counter() - start
        ok = result.success and result.iterations >= 1 and np.array_equal(result.decision, words[1])
        return ok, f"iterations {result.iterations}, samples {result.samples}, {elapsed * 1000:.0f} ms"
    check("word with 6 errors converges", few_errors)

    def too_many():
        noisy = words[2].copy()
        noisy.reshape(-1)[rng.choice(COLUMNS * SIZE, 400, replace=False)] ^= 1
        start = time.perf_counter()
        result = decoder.decode(noisy, zeros, zeros, config)
        elapsed = time.perf_counter() - start
        ok = (not result.success and result.iterations == 15 and result.final_weight > 0
              and result.final_weight == int(code.syndrome(result.decision).sum()) and elapsed < 0.5)
        return ok, f"final weight {result.final_weight}, {elapsed * 1000:.0f} ms for 15 iterations"
    check("word with 400 errors fails with its exact weight", too_many)

    def serial():
        details = []
        ok = True
        cases = [(40, Config(thresh_soft=(1, 2, 2, 3), limit=3, soft_count=1, soft_level=60), 1),
                 (150, Config(bounds=(8, 200, 400), thresh_hard=(3, 2, 3, 2), limit=2, soft_count=2, soft_level=0),
                  None)]
        for errors, setting, start in cases:
            noisy = words[3].copy()
            noisy.reshape(-1)[rng.choice(COLUMNS * SIZE, errors, replace=False)] ^= 1
            soft0 = rng.integers(0, 2, (COLUMNS, SIZE), dtype=np.uint8)
            soft1 = rng.integers(0, 2, (COLUMNS, SIZE), dtype=np.uint8)
            fast = decoder.decode(noisy, soft0, soft1, setting, soft_start=start)
            slow = serial_decode(code, noisy, soft0, soft1, setting, soft_start=start)
            request = (fast.request_sample, fast.request_weight) if fast.soft_requested else None
            ok &= (fast.success == slow["success"] and fast.iterations == slow["iterations"]
                   and fast.first_soft == slow["first_soft"] and fast.final_weight == slow["final_weight"]
                   and request == slow["request"] and fast.samples == slow["samples"]
                   and np.array_equal(fast.decision, slow["decision"]))
            details.append(f"samples {fast.samples}")
        return ok, ", ".join(details)
    check("decoder matches the bit-serial rule", serial)

    failed = checks.count(False)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
