import argparse
import pathlib
import sys

import numpy as np

# the search starts at SEED and moves on one seed at a time until a draw has no 4-cycle, has column 0
# in one row with columns 126 and 127 in some group, and gives rank 2045 for H and its parity part.
# from 2045 it stops at 2053: the wrap rule rejects 2045 to 2047 and 2050 to 2052, the rank 2048 and 2049
SEED = 2045

GROUPS = 4
ROWS_PER_GROUP = 4
COLUMNS = 128
SIZE = 128
CHECKS = GROUPS * ROWS_PER_GROUP * SIZE
USER_COLUMNS = 112
RANK = CHECKS - (GROUPS - 1)

ROOT = pathlib.Path(__file__).resolve().parent.parent
HEADER = ROOT / "rtl" / "ldpc_code_table.svh"


def draw(seed):
    rng = np.random.default_rng(seed)
    row = np.zeros((GROUPS, COLUMNS), dtype=np.int64)
    shift = np.zeros((GROUPS, COLUMNS), dtype=np.int64)
    per_row = COLUMNS // ROWS_PER_GROUP
    for group in range(GROUPS):
        row[group] = rng.permutation(np.repeat(np.arange(ROWS_PER_GROUP), per_row))

    # greedy shifts, each group against the groups before it
    shift[0] = rng.integers(0, SIZE, COLUMNS)
    for group in range(1, GROUPS):
        for column in range(COLUMNS):
            banned = np.zeros(SIZE, dtype=bool)
            for other in range(column):
                if row[group, other] != row[group, column]:
                    continue
                for earlier in range(group):
                    if row[earlier, other] == row[earlier, column]:
                        delta = shift[earlier, column] - shift[earlier, other]
                        banned[(shift[group, other] + delta) % SIZE] = True
            allowed = np.flatnonzero(~banned)
            if allowed.size == 0:
                return None
            shift[group, column] = rng.choice(allowed)
    return row, shift


def wraps(row):
    return any(row[g, 0] == row[g, COLUMNS - 1] == row[g, COLUMNS - 2] for g in range(GROUPS))


def four_cycles(row, shift):
    found = []
    for a in range(GROUPS):
        for b in range(a + 1, GROUPS):
            for j in range(COLUMNS):
                for k in range(j + 1, COLUMNS):
                    if row[a, j] != row[a, k] or row[b, j] != row[b, k]:
                        continue
                    if (shift[a, j] - shift[a, k]) % SIZE == (shift[b, j] - shift[b, k]) % SIZE:
                        found.append((a, b, j, k))
    return found


def row_degrees(row):
    return np.array([[np.count_nonzero(row[g] == r) for r in range(ROWS_PER_GROUP)] for g in range(GROUPS)])


def check_index(row, shift):
    """Flat check index of bit i of column j in group g, shape (COLUMNS, GROUPS, SIZE)."""
    bits = np.arange(SIZE)
    base = (ROWS_PER_GROUP * np.arange(GROUPS)[:, None] + row) * SIZE
    return (base.T[:, :, None] + (bits[None, None, :] + shift.T[:, :, None]) % SIZE).astype(np.int64)


def dense_matrix(row, shift, columns):
    columns = list(columns)
    index = check_index(row, shift)
    matrix = np.zeros((CHECKS, len(columns) * SIZE), dtype=np.uint8)
    bits = np.arange(SIZE)
    for position, column in enumerate(columns):
        for group in range(GROUPS):
            matrix[index[column, group], position * SIZE + bits] = 1
    return matrix


def pack(matrix):
    packed = np.packbits(matrix, axis=1, bitorder="little")
    pad = (-packed.shape[1]) % 8
    if pad:
        packed = np.pad(packed, ((0, 0), (0, pad)))
    return np.ascontiguousarray(packed).view(np.uint64)


def gf2_rank(matrix, order=None):
    work = pack(matrix)
    if order is None:
        order = range(matrix.shape[1])
    rank = 0
    one = np.uint64(1)
    for column in order:
        word, bit = divmod(column, 64)
        hits = np.flatnonzero((work[rank:, word] >> np.uint64(bit)) & one)
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            work[[rank, pivot]] = work[[pivot, rank]]
        work[rank + hits[1:]] ^= work[rank]
        rank += 1
        if rank == work.shape[0]:
            break
    return rank


def ranks(row, shift):
    parity = dense_matrix(row, shift, range(USER_COLUMNS, COLUMNS))
    parity_rank = gf2_rank(parity)
    if parity_rank != RANK:
        return None, parity_rank

    # parity columns first, so only the three dependent rows see the user part
    full = dense_matrix(row, shift, range(COLUMNS))
    order = list(range(USER_COLUMNS * SIZE, COLUMNS * SIZE)) + list(range(USER_COLUMNS * SIZE))
    return gf2_rank(full, order), parity_rank


def search(seed=SEED, verbose=False):
    """Draw tables from seed upward and keep the first that meets every rule."""
    while True:
        table = draw(seed)
        if table is None:
            reason = "no shift free of 4-cycles"
        elif not wraps(table[0]):
            reason = "column 0 shares no row with both 126 and 127"
        else:
            full_rank, parity_rank = ranks(*table)
            if full_rank == RANK and parity_rank == RANK:
                if verbose:
                    print(f"seed {seed}: rank {full_rank}, parity rank {parity_rank}, taken")
                return seed, table[0], table[1]
            reason = f"parity rank {parity_rank}"
        if verbose:
            print(f"seed {seed}: {reason}")
        seed += 1


def render(seed, row, shift):
    def block(name, width, values):
        lines = [f"localparam logic [{width - 1}:0] {name} [{GROUPS}][{COLUMNS}] = '{{"]
        for group in range(GROUPS):
            entries = [f"{width}'d{value}" for value in values[group]]
            chunks = [", ".join(entries[i:i + 16]) for i in range(0, COLUMNS, 16)]
            body = ",\n    ".join(chunks)
            tail = "," if group < GROUPS - 1 else ""
            lines.append(f"  '{{{body}}}{tail}")
        lines.append("};")
        return "\n".join(lines)

    return "\n".join([
        "// generated by model/code_table.py, do not edit",
        f"// seed {seed}, indexed [group][column]",
        block("CODE_ROW", 2, row),
        "",
        block("CODE_SHIFT", 7, shift),
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the header with a fresh run, write nothing")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    seed, row, shift = search(verbose=args.verbose)
    text = render(seed, row, shift)
    if args.check:
        if not HEADER.exists() or HEADER.read_text() != text:
            print(f"{HEADER} is missing or stale")
            return 1
        print(f"{HEADER} matches seed {seed}")
        return 0
    HEADER.write_text(text)
    print(f"seed {seed}, wrote {HEADER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
