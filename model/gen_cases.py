#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the decoder test vectors in tests/cases
# ----------------------------------------------------------------------------

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import ldec_model as model

CASES_DIR      = Path(__file__).resolve().parent.parent / "tests" / "cases"
CODEWORD_COUNT = 4096
CRAFTED_COUNT  = 64
SEED           = 0x4C44

CONFIGS = [
    ("cfg0", 8,  31, 16),
    ("cfg1", 8,  31, 1),
    ("cfg2", 5,  20, 8),
    ("cfg3", 15, 9,  3),
]

HIGH = 12


# ----------------------------------------------------------------------------
# Codeword builders
# ----------------------------------------------------------------------------

def llrs_from(word, mags):
    llrs = []
    for position in range(model.POSITIONS):
        if (word >> position) & 1:
            if not 1 <= mags[position] <= -model.LLR_MIN:
                raise ValueError(f"bit 1 at {position} needs magnitude 1..16")
            llrs.append(-mags[position])
        else:
            if not 0 <= mags[position] <= model.LLR_MAX:
                raise ValueError(f"bit 0 at {position} needs magnitude 0..15")
            llrs.append(mags[position])
    return llrs


def with_magnitudes(word, base, overrides):
    mags = [base] * model.POSITIONS
    for position, magnitude in overrides.items():
        mags[position] = magnitude
    return llrs_from(word, mags)


def ones(*positions):
    word = 0
    for position in positions:
        word |= 1 << position
    return word


def clip(value):
    return max(model.LLR_MIN, min(model.LLR_MAX, value))


def random_codeword(rng):
    while True:
        word = rng.getrandbits(model.POSITIONS)
        if model.is_valid(word):
            return word


def noisy_llrs(rng, word, amplitude, spread):
    # Integer noise (sum of three uniform draws) keeps the vectors free of floating point
    llrs = []
    for position in range(model.POSITIONS):
        sign  = -1 if (word >> position) & 1 else 1
        noise = sum(rng.randrange(-spread, spread + 1) for _ in range(3))
        llrs.append(clip(sign * amplitude + noise))
    return llrs


def random_noisy(rng):
    word      = random_codeword(rng)
    amplitude = rng.randrange(5, 13)
    spread    = rng.randrange(3, 8)
    return noisy_llrs(rng, word, amplitude, spread)


# ----------------------------------------------------------------------------
# Properties of crafted codewords
# ----------------------------------------------------------------------------

def list_length(llrs):
    return len(model.sorted_list(llrs))


def boundary_tie_matters(llrs):
    mags     = model.magnitudes(llrs)
    lrps     = model.least_reliable_positions(mags)
    boundary = mags[lrps[-1]]
    tied     = [position for position in range(model.POSITIONS)
                if mags[position] == boundary and position not in lrps[:-1]]
    if len(tied) < 2:
        return False
    swapped = lrps[:-1] + [tied[-1]]
    entries = model.sort_valid(model.candidate_set(model.hard_word(llrs), mags, swapped))
    for _, scale, sat, list_size in CONFIGS:
        if model.combine(entries, scale, sat, list_size) != model.decode(llrs, scale, sat, list_size):
            return True
    return False


def lrp_bit_agreed(llrs):
    entries = model.sorted_list(llrs)
    if len(entries) < 2:
        return False
    lrps = model.least_reliable_positions(model.magnitudes(llrs))
    for position in lrps:
        bits = {(entry.word >> position) & 1 for entry in entries}
        if len(bits) == 1:
            return True
    return False


def search(rng, make, accept, limit=200000):
    for _ in range(limit):
        llrs = make(rng)
        if accept(llrs):
            return llrs
    raise RuntimeError("search for a crafted codeword found none")


def uniform_llrs(rng):
    return [rng.randrange(model.LLR_MIN, model.LLR_MAX + 1) for _ in range(model.POSITIONS)]


def tie_candidate(rng):
    word      = random_codeword(rng)
    mags      = [rng.randrange(7, 16) for _ in range(model.POSITIONS)]
    positions = rng.sample(range(model.POSITIONS), 7)
    for rank, position in enumerate(positions[:4]):
        mags[position] = rank + 1
    for position in positions[4:]:
        mags[position] = 5
    return llrs_from(word, mags)


def dense_candidate(rng):
    word = rng.getrandbits(model.POSITIONS) | rng.getrandbits(model.POSITIONS)
    mags = [rng.randrange(1, 16) for _ in range(model.POSITIONS)]
    return llrs_from(word, mags)


def one_class_candidate(rng):
    word  = random_codeword(rng)
    first = rng.randrange(2)
    lrps  = rng.sample(range(first, model.POSITIONS, 2), model.LRP_COUNT)
    mags  = [rng.randrange(8, 16) for _ in range(model.POSITIONS)]
    for position in lrps:
        mags[position] = rng.randrange(1, 6)
    return llrs_from(word, mags)


def size_candidate(rng):
    make = rng.choice([dense_candidate, one_class_candidate, random_noisy])
    return make(rng)


# ----------------------------------------------------------------------------
# Crafted codewords
# ----------------------------------------------------------------------------

def crafted_cases(rng):
    def exact(size):
        return lambda llrs: list_length(llrs) == size

    def always(llrs):
        return True

    cases = [
        ("all zero",                 [0] * 24,                                            always),
        ("all +15",                  [15] * 24,                                           always),
        ("alternating +15 -16",      [15 if i % 2 == 0 else -16 for i in range(24)],      always),
        ("alternating -16 +15",      [-16 if i % 2 == 0 else 15 for i in range(24)],      always),
        ("alternating +1 -1",        [1 if i % 2 == 0 else -1 for i in range(24)],        always),
        ("ramp -16..7",              [i - 16 for i in range(24)],                         always),
        ("ramp 15..-8",              [15 - i for i in range(24)],                         always),
        ("codeword with one weak error",
                                     with_magnitudes(ones(1, 3, 5, 6, 9, 17, 18, 20, 22), 15,
                                                     {1: 16, 3: 2, 5: 16, 6: 16, 9: 16, 17: 16, 18: 16,
                                                      20: 16, 22: 16}),                    always),
        ("clean codeword, full confidence",
                                     with_magnitudes(ones(0, 2, 7, 9, 13, 14, 16, 19), 15,
                                                     {0: 16, 2: 16, 7: 16, 9: 16, 13: 16, 14: 16, 16: 16,
                                                      19: 16}),                            always),
    ]

    empty = exact(0)
    cases += [
        ("empty: all -16",           [-16] * 24,                                          empty),
        ("empty: all -1",            [-1] * 24,                                           empty),
        ("empty: odd parity, even LRPs",
                                     with_magnitudes(ones(1), HIGH, {0: 1, 2: 2, 4: 3, 6: 4, 8: 5}), empty),
        ("empty: even parity, odd LRPs",
                                     with_magnitudes(ones(0), HIGH, {1: 1, 3: 2, 5: 3, 7: 4, 9: 5}), empty),
        ("empty: both parities, even LRPs",
                                     with_magnitudes(ones(3, 20), HIGH, {10: 2, 12: 2, 14: 2, 16: 2, 18: 2}),
                                                                                          empty),
        ("empty: run of 4 away from LRPs",
                                     with_magnitudes(ones(10, 11, 12, 13), 14, {0: 1, 2: 1, 4: 1, 20: 1, 22: 1}),
                                                                                          empty),
        ("empty: run of 5 and even parity",
                                     with_magnitudes(ones(2, 3, 4, 5, 6), 9,
                                                     {15: 1, 17: 2, 19: 3, 21: 4, 23: 5}),  empty),
        ("empty: run of 4 at the end",
                                     with_magnitudes(ones(20, 21, 22, 23), 15, {8: 1, 9: 1, 10: 1, 11: 1, 12: 1}),
                                                                                          empty),
        ("empty: odd parity at 23, tied even LRPs",
                                     with_magnitudes(ones(23), 15, {0: 3, 2: 3, 4: 3, 6: 3, 8: 3, 10: 3}),
                                                                                          empty),
        ("empty: noisy codeword",    search(rng, random_noisy, empty),                    empty),
        ("empty: noisy codeword",    search(rng, random_noisy, empty),                    empty),
    ]

    cases += [
        ("LRP tie at boundary, hand-made",
                                     with_magnitudes(ones(5, 17), 10, {2: 3, 5: 3, 9: 2, 14: 3, 17: 5, 20: 3, 22: 3}),
                                                                                          boundary_tie_matters),
    ]
    for _ in range(7):
        cases.append(("LRP tie at boundary", search(rng, tie_candidate, boundary_tie_matters), boundary_tie_matters))

    cases += [
        ("LRP bit agreed, run limit, hand-made",
                                     with_magnitudes(ones(4, 5, 6, 11), HIGH, {7: 1, 3: 2, 13: 4, 16: 5, 19: 6}),
                                                                                          lrp_bit_agreed),
    ]
    for _ in range(5):
        cases.append(("LRP bit agreed", search(rng, random_noisy, lrp_bit_agreed), lrp_bit_agreed))

    # Lists of 11, 13, 14 or 15 entries cannot occur, so they are not searched for
    for size in (1, 2, 3, 16):
        for _ in range(4):
            cases.append((f"list of {size}", search(rng, size_candidate, exact(size)), exact(size)))
    for size in (4, 5, 6, 7, 8, 9, 10, 12):
        cases.append((f"list of {size}", search(rng, size_candidate, exact(size)), exact(size)))

    for label, llrs, check in cases:
        if not check(llrs):
            raise RuntimeError(f"crafted codeword '{label}' lacks its property")
    if len(cases) > CRAFTED_COUNT:
        raise RuntimeError(f"{len(cases)} crafted codewords, room for {CRAFTED_COUNT}")
    while len(cases) < CRAFTED_COUNT:
        cases.append(("uniform random LLRs", uniform_llrs(rng), always))
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def all_codewords():
    rng      = random.Random(SEED)
    crafted  = crafted_cases(rng)
    codewords = [llrs for _, llrs, _ in crafted]
    while len(codewords) < CODEWORD_COUNT:
        codewords.append(random_noisy(rng))
    return crafted, codewords


def hex_line(value, digits):
    return f"{value:0{digits}x}\n"


def write_cases(folder):
    crafted, codewords = all_codewords()
    folder.mkdir(parents=True, exist_ok=True)

    with open(folder / "codewords.hex", "w", newline="\n") as stream:
        for llrs in codewords:
            stream.write(hex_line(model.pack_llrs(llrs), 30))

    for name, scale, sat, list_size in CONFIGS:
        with open(folder / f"expected_{name}.hex", "w", newline="\n") as stream:
            for llrs in codewords:
                empty, results = model.decode(llrs, scale, sat, list_size)
                stream.write(hex_line(model.pack_output(empty, results), 37))

    with open(folder / "configs.txt", "w", newline="\n") as stream:
        for name, scale, sat, list_size in CONFIGS:
            stream.write(f"{name} {scale} {sat} {list_size}\n")

    return crafted, codewords


def generated_names():
    return ["codewords.hex"] + [f"expected_{name}.hex" for name, _, _, _ in CONFIGS] + ["configs.txt"]


def print_statistics(crafted, codewords):
    sizes = [list_length(llrs) for llrs in codewords]
    crafted_empty = sum(1 for size in sizes[:len(crafted)] if size == 0)
    total_empty   = sizes.count(0)
    print(f"codewords            {len(codewords)}")
    print(f"empty lists          {total_empty} ({100.0 * total_empty / len(codewords):.1f}%), "
          f"{crafted_empty} of them crafted")
    print("kept-list sizes      size count")
    for size in range(model.LIST_DEPTH + 1):
        print(f"                     {size:4d} {sizes.count(size):5d}")


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(Path(scratch))
        differing = []
        for name in generated_names():
            committed = folder / name
            if not committed.is_file() or not filecmp.cmp(committed, Path(scratch) / name, shallow=False):
                differing.append(name)
    if differing:
        print("differ from the generator: " + " ".join(differing))
        return 1
    print(f"{len(generated_names())} files match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the decoder test vectors.")
    parser.add_argument("--check", action="store_true", help="regenerate in a temporary folder and compare")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder of the vectors")
    arguments = parser.parse_args()

    if arguments.check:
        return check(arguments.out)

    crafted, codewords = write_cases(arguments.out)
    print_statistics(crafted, codewords)
    return 0


if __name__ == "__main__":
    sys.exit(main())
