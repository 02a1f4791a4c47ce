# ----------------------------------------------------------------------------
# ldec_model.py  Bit-exact reference model of the list decoder
# ----------------------------------------------------------------------------

from typing import NamedTuple

# ----------------------------------------------------------------------------
# Sizes and register defaults
# ----------------------------------------------------------------------------

POSITIONS      = 24
LLR_BITS       = 5
RESULT_BITS    = 6
LRP_COUNT      = 5
PATTERN_COUNT  = 1 << LRP_COUNT
LIST_DEPTH     = 16
RUN_LIMIT      = 3

LLR_MIN        = -(1 << (LLR_BITS - 1))
LLR_MAX        = (1 << (LLR_BITS - 1)) - 1

SCALE_DEFAULT     = 8
SAT_DEFAULT       = 31
LIST_SIZE_DEFAULT = 16

SCALE_MAX      = 15
SAT_MAX        = 31

EVEN_MASK      = 0x555555
ODD_MASK       = 0xAAAAAA

LLR_WORD_BITS    = POSITIONS * LLR_BITS
RESULT_WORD_BITS = POSITIONS * RESULT_BITS
EMPTY_BIT        = RESULT_WORD_BITS


class Candidate(NamedTuple):
    pattern: int
    word:    int
    metric:  int


# ----------------------------------------------------------------------------
# Port encodings
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    low  = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} bits two's complement")
    return value & ((1 << bits) - 1)


def pack_fields(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * index)
    return word


def unpack_fields(word, bits, count):
    mask = (1 << bits) - 1
    return [to_signed((word >> (bits * index)) & mask, bits) for index in range(count)]


def pack_llrs(llrs):
    if len(llrs) != POSITIONS:
        raise ValueError(f"expected {POSITIONS} LLRs, got {len(llrs)}")
    return pack_fields(llrs, LLR_BITS)


def unpack_llrs(word):
    if not 0 <= word < (1 << LLR_WORD_BITS):
        raise ValueError("LLR word wider than 120 bits")
    return unpack_fields(word, LLR_BITS, POSITIONS)


def pack_results(results):
    if len(results) != POSITIONS:
        raise ValueError(f"expected {POSITIONS} results, got {len(results)}")
    return pack_fields(results, RESULT_BITS)


def unpack_results(word):
    if not 0 <= word < (1 << RESULT_WORD_BITS):
        raise ValueError("result word wider than 144 bits")
    return unpack_fields(word, RESULT_BITS, POSITIONS)


def pack_output(empty, results):
    return (int(bool(empty)) << EMPTY_BIT) | pack_results(results)


def unpack_output(word):
    empty   = (word >> EMPTY_BIT) & 1
    results = unpack_results(word & ((1 << RESULT_WORD_BITS) - 1))
    return empty, results


# ----------------------------------------------------------------------------
# Register fields
# ----------------------------------------------------------------------------

def scale_field(data):
    return data & 0xF


def sat_field(data):
    return data & 0x1F


def list_size_field(data):
    value = data & 0x1F
    if value == 0:
        return 1
    if value > LIST_DEPTH:
        return LIST_DEPTH
    return value


# ----------------------------------------------------------------------------
# Hard decision and reliability
# ----------------------------------------------------------------------------

def check_llrs(llrs):
    if len(llrs) != POSITIONS:
        raise ValueError(f"expected {POSITIONS} LLRs, got {len(llrs)}")
    for value in llrs:
        if not LLR_MIN <= value <= LLR_MAX:
            raise ValueError(f"LLR {value} outside {LLR_MIN}..{LLR_MAX}")


def hard_decision(llrs):
    return [1 if value < 0 else 0 for value in llrs]


def hard_word(llrs):
    return bits_to_word(hard_decision(llrs))


def magnitudes(llrs):
    return [abs(value) for value in llrs]


def least_reliable_positions(mags):
    order = sorted(range(POSITIONS), key=lambda position: (mags[position], position))
    return order[:LRP_COUNT]


# ----------------------------------------------------------------------------
# Test patterns
# ----------------------------------------------------------------------------

def bits_to_word(bits):
    word = 0
    for position, bit in enumerate(bits):
        word |= (bit & 1) << position
    return word


def word_to_bits(word):
    return [(word >> position) & 1 for position in range(POSITIONS)]


def flip_mask(lrps, pattern):
    mask = 0
    for j, position in enumerate(lrps):
        if (pattern >> j) & 1:
            mask |= 1 << position
    return mask


def pattern_word(hard, lrps, pattern):
    return hard ^ flip_mask(lrps, pattern)


def pattern_metric(mags, lrps, pattern):
    metric = 0
    for j, position in enumerate(lrps):
        if (pattern >> j) & 1:
            metric += mags[position]
    return metric


# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

def longest_run(word):
    longest = 0
    run     = 0
    for position in range(POSITIONS):
        if (word >> position) & 1:
            run += 1
            longest = max(longest, run)
        else:
            run = 0
    return longest


def meets_run_limit(word):
    return longest_run(word) <= RUN_LIMIT


def even_parity(word):
    return bin(word & EVEN_MASK).count("1") & 1


def odd_parity(word):
    return bin(word & ODD_MASK).count("1") & 1


def is_valid(word):
    return meets_run_limit(word) and even_parity(word) == 0 and odd_parity(word) == 0


# ----------------------------------------------------------------------------
# Candidates and sorted list
# ----------------------------------------------------------------------------

def candidate_set(hard, mags, lrps):
    return [Candidate(pattern, pattern_word(hard, lrps, pattern), pattern_metric(mags, lrps, pattern))
            for pattern in range(PATTERN_COUNT)]


def candidates(llrs):
    check_llrs(llrs)
    mags = magnitudes(llrs)
    return candidate_set(hard_word(llrs), mags, least_reliable_positions(mags))


def insert_entry(entries, entry):
    # A new entry goes after every entry of equal metric, and the 17th entry falls off
    slot = len(entries)
    while slot > 0 and entries[slot - 1].metric > entry.metric:
        slot -= 1
    updated = entries[:slot] + [entry] + entries[slot:]
    return updated[:LIST_DEPTH]


def sort_valid(entries):
    kept = []
    for entry in entries:
        if is_valid(entry.word):
            kept = insert_entry(kept, entry)
    return kept


def sorted_list(llrs):
    return sort_valid(candidates(llrs))


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------

def check_config(scale, sat, list_size):
    if not 0 <= scale <= SCALE_MAX:
        raise ValueError(f"scale {scale} outside 0..{SCALE_MAX}")
    if not 0 <= sat <= SAT_MAX:
        raise ValueError(f"saturation {sat} outside 0..{SAT_MAX}")
    if not 1 <= list_size <= LIST_DEPTH:
        raise ValueError(f"list size {list_size} outside 1..{LIST_DEPTH}")


def position_minima(entries, position):
    metric_zero = None
    metric_one  = None
    for entry in entries:
        if (entry.word >> position) & 1:
            if metric_one is None or entry.metric < metric_one:
                metric_one = entry.metric
        else:
            if metric_zero is None or entry.metric < metric_zero:
                metric_zero = entry.metric
    return metric_zero, metric_one


def scale_and_saturate(difference, scale, sat):
    magnitude = (abs(difference) * scale) >> 3
    limited   = min(magnitude, sat)
    return -limited if difference < 0 else limited


def position_result(metric_zero, metric_one, scale, sat):
    if metric_zero is None:
        return -sat
    if metric_one is None:
        return sat
    return scale_and_saturate(metric_one - metric_zero, scale, sat)


def combine(entries, scale, sat, list_size):
    check_config(scale, sat, list_size)
    used = entries[:min(list_size, len(entries))]
    if not used:
        return 1, [0] * POSITIONS
    results = []
    for position in range(POSITIONS):
        metric_zero, metric_one = position_minima(used, position)
        results.append(position_result(metric_zero, metric_one, scale, sat))
    return 0, results


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------

def decode(llrs, scale=SCALE_DEFAULT, sat=SAT_DEFAULT, list_size=LIST_SIZE_DEFAULT):
    return combine(sorted_list(llrs), scale, sat, list_size)


def decode_word(llr_word, scale=SCALE_DEFAULT, sat=SAT_DEFAULT, list_size=LIST_SIZE_DEFAULT):
    empty, results = decode(unpack_llrs(llr_word), scale, sat, list_size)
    return pack_output(empty, results)
