#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# list_prefix.py  Exhaustive check that list sizes 9 to 16 agree
# ----------------------------------------------------------------------------

import argparse
import itertools
import sys
from multiprocessing import Pool
from pathlib import Path

import ldec_model as model

ROOT      = Path(__file__).resolve().parents[1]
CODEWORDS = ROOT / "tests/cases/codewords.hex"

MAGNITUDE_MAX = 16

# Representative LRP positions: LRP j on position 4j in the even class or 4j + 1 in the odd class. The hard
# decision sets positions 20 and 21 to give each class its parity.
EVEN_SPARE = 20
ODD_SPARE  = 21


# ----------------------------------------------------------------------------
# Parity classes
# ----------------------------------------------------------------------------

def representative_lrps(classes):
    return [4 * j + ((classes >> j) & 1) for j in range(model.LRP_COUNT)]


def parity_valid(hard, lrps):
    return frozenset(pattern for pattern in range(model.PATTERN_COUNT)
                     if model.even_parity(model.pattern_word(hard, lrps, pattern)) == 0
                     and model.odd_parity(model.pattern_word(hard, lrps, pattern)) == 0)


# Both parity checks depend only on the class of each LRP and the parity of the hard decision in each class,
# so these 32 x 4 cases cover every codeword. A list of more than 8 entries needs 16 parity-valid patterns.
# The positions only name the bits, so one placement of the LRPs stands for each set of patterns.
def large_parity_sets():
    sets = {}
    for classes in range(1 << model.LRP_COUNT):
        lrps = representative_lrps(classes)
        for even, odd in itertools.product((0, 1), repeat=2):
            valid = parity_valid((even << EVEN_SPARE) | (odd << ODD_SPARE), lrps)
            if len(valid) not in (0, 8, 16):
                raise SystemExit(f"list_prefix: {len(valid)} parity-valid patterns for classes {classes:05b}")
            if len(valid) == 16 and classes not in (0, (1 << model.LRP_COUNT) - 1):
                raise SystemExit(f"list_prefix: 16 parity-valid patterns with LRPs in both classes ({classes:05b})")
            if len(valid) == 16:
                sets.setdefault(valid, lrps)
    return sorted(sets.items(), key=lambda item: sorted(item[0]))


# ----------------------------------------------------------------------------
# Orders of the patterns
# ----------------------------------------------------------------------------

def candidate(lrps, magnitudes, pattern):
    return model.Candidate(pattern, model.pattern_word(0, lrps, pattern), model.pattern_metric(magnitudes, lrps,
                                                                                                pattern))


def ordered(patterns, lrps, magnitudes):
    entries = []
    for pattern in sorted(patterns):
        entries = model.insert_entry(entries, candidate(lrps, magnitudes, pattern))
    return entries


# LRP j has the j-th smallest magnitude, so the metrics are those of an ascending tuple. Only the order of
# the sorted list decides whether a prefix holds every minimum, so one tuple stands for each order.
def distinct_orders(patterns, lrps):
    orders = {}
    tuples = 0
    for ascending in itertools.combinations_with_replacement(range(MAGNITUDE_MAX + 1), model.LRP_COUNT):
        magnitudes = [0] * model.POSITIONS
        for j, position in enumerate(lrps):
            magnitudes[position] = ascending[j]
        tuples += 1
        order = tuple(entry.pattern for entry in ordered(patterns, lrps, magnitudes))
        orders.setdefault(order, magnitudes)
    return orders, tuples


# ----------------------------------------------------------------------------
# Prefix check
# ----------------------------------------------------------------------------

def minima(entries):
    return [model.position_minima(entries, position) for position in range(model.POSITIONS)]


# Every valid set of 10 to 16 patterns of one parity set under one order
def check_order(job):
    order, lrps, magnitudes, smallest = job
    checked  = 0
    failing  = 0
    examples = []
    for count in range(10, len(order) + 1):
        for chosen in itertools.combinations(order, count):
            entries = ordered(chosen, lrps, magnitudes)
            full    = minima(entries)
            for size in range(smallest, model.LIST_DEPTH):
                if minima(entries[:size]) != full:
                    failing += 1
                    if len(examples) < 2:
                        examples.append((size, [entry.pattern for entry in entries]))
                    break
            checked += 1
    return checked, failing, examples


def check_codewords(smallest):
    lists      = 0
    full_lists = 0
    failures   = 0
    for line in CODEWORDS.read_text().split():
        llrs    = model.unpack_llrs(int(line, 16))
        entries = model.sorted_list(llrs)
        lists += 1
        full_lists += len(entries) == model.LIST_DEPTH
        reference = model.combine(entries, model.SCALE_MAX, model.SAT_MAX, model.LIST_DEPTH)
        for size in range(smallest, model.LIST_DEPTH):
            if model.combine(entries, model.SCALE_MAX, model.SAT_MAX, size) != reference:
                failures += 1
                break
    return lists, full_lists, failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that list sizes N to 16 give identical outputs")
    parser.add_argument("--smallest", type=int, default=9, help="smallest list size expected to match 16")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    options = parser.parse_args()

    parity_sets = large_parity_sets()
    print(f"list_prefix: {len(parity_sets)} sets of 16 parity-valid patterns, each with all five LRPs in one class")

    jobs = []
    for patterns, lrps in parity_sets:
        orders, tuples = distinct_orders(patterns, lrps)
        print(f"list_prefix: {tuples} magnitude tuples give {len(orders)} orders of {len(patterns)} patterns")
        for order, magnitudes in orders.items():
            jobs.append((order, list(lrps), magnitudes, options.smallest))

    with Pool(options.jobs) as pool:
        results = pool.map(check_order, jobs)
    checked  = sum(result[0] for result in results)
    failing  = sum(result[1] for result in results)
    examples = [example for result in results for example in result[2]]
    print(f"list_prefix: {checked} lists of 10 to 16 entries checked against list sizes {options.smallest} to 16, "
          f"{failing} differ")
    for size, patterns in examples[:5]:
        print(f"list_prefix: list size {size} differs from 16 for the list of patterns {patterns}")

    lists, full_lists, differing = check_codewords(options.smallest)
    print(f"list_prefix: {lists} codewords of tests/cases ({full_lists} with 16 entries), {differing} differ")

    if failing or differing:
        print(f"list_prefix: FAIL, list sizes {options.smallest} to 16 do not always agree")
        return 1
    print(f"list_prefix: PASS, list sizes {options.smallest} to 16 give identical outputs for every codeword")
    return 0


if __name__ == "__main__":
    sys.exit(main())
