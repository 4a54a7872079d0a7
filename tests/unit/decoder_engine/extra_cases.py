"""Vector sets for corners of the decode schedule, written by the reference model into a build folder."""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
from ldpc_model import Config  # noqa: E402


def cases(bench, rng, config, errors):
    found = []
    for count in errors:
        found.append(bench.finish(bench.random_case(rng, count), config))
    return found


def main():
    target = pathlib.Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)
    make_vectors.CASES = target
    bench = make_vectors.Bench()
    rng = np.random.default_rng(4242)

    # a single iteration, requests at every sample 0, zero syndromes among them
    single = Config(limit=1, soft_count=1, soft_level=0)
    make_vectors.write_set("single", single, cases(bench, rng, single, [0, 20, 120, 0, 6]))

    # a programmed limit of 0, which acts as 1
    zero = Config(limit=0, soft_count=0)
    make_vectors.write_set("zero_limit", zero, cases(bench, rng, zero, [10, 150, 0]))

    # two iterations, the soft phase possible only in the second, signed thresholds of both kinds
    pair = Config(bounds=(8, 100, 400), thresh_hard=(-2, 1, 3, 4), thresh_soft=(0, 2, 2, 7),
                  weights=(3, 2, 1, 0, 1, 1, 2, 3), limit=2, soft_count=1, soft_level=10)
    make_vectors.write_set("pair", pair, cases(bench, rng, pair, [40, 90, 140, 0, 60, 25]))

    for name in ("single", "zero_limit", "pair"):
        problems = make_vectors.verify_set(bench, name)
        if problems:
            print("\n".join(problems))
            return 1
    print(f"wrote single, zero_limit and pair to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
