# ----------------------------------------------------------------------------
# test_ldec_model.py  Tests of the decoder reference model
# ----------------------------------------------------------------------------

import random
from pathlib import Path

import pytest

import gen_cases
import ldec_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def with_overrides(base, overrides):
    values = [base] * 24
    for position, value in overrides.items():
        values[position] = value
    return values


# ----------------------------------------------------------------------------
# Hand-worked codewords
# ----------------------------------------------------------------------------

CODEWORD_A = with_overrides(10, {2: 3, 5: -3, 9: 2, 14: 3, 17: -5, 20: 3, 22: 3})
CODEWORD_B = with_overrides(12, {3: 2, 4: -12, 5: -12, 6: -12, 7: 1, 11: -12, 13: 4, 16: 5, 19: 6})
CODEWORD_C = with_overrides(12, {0: 1, 1: -12, 2: 2, 4: 3, 6: 4, 8: 5})
CODEWORD_D = [0] * 24


def test_hard_decision_and_magnitudes():
    assert model.hard_decision(CODEWORD_A) == [1 if position in (5, 17) else 0 for position in range(24)]
    assert model.hard_word(CODEWORD_A) == 0x020020
    assert model.word_to_bits(0x020020) == model.hard_decision(CODEWORD_A)
    assert model.bits_to_word([1, 0, 1] + [0] * 21) == 0x000005
    assert model.magnitudes([-16, 15, 0, -1] + [0] * 20)[:4] == [16, 15, 0, 1]
    assert model.hard_decision([0, -1, 1, -16, 15] + [0] * 19)[:5] == [0, 1, 0, 1, 0]


def test_lrps_with_ties():
    assert model.least_reliable_positions(model.magnitudes(CODEWORD_A)) == [9, 2, 5, 14, 20]
    assert model.least_reliable_positions(model.magnitudes(CODEWORD_B)) == [7, 3, 13, 16, 19]
    assert model.least_reliable_positions(model.magnitudes(CODEWORD_D)) == [0, 1, 2, 3, 4]
    assert model.least_reliable_positions([5] * 20 + [0, 0, 0, 0]) == [20, 21, 22, 23, 0]
    assert model.least_reliable_positions(with_overrides(9, {3: 0, 20: 0, 1: 4, 23: 4, 6: 4, 12: 4})) == [3, 20, 1, 6, 12]


def test_pattern_words_and_metrics():
    lrps = [9, 2, 5, 14, 20]
    mags = model.magnitudes(CODEWORD_A)
    hard = model.hard_word(CODEWORD_A)
    assert model.pattern_word(hard, lrps, 0) == 0x020020
    assert model.pattern_word(hard, lrps, 5) == 0x020200
    assert model.pattern_word(hard, lrps, 10) == 0x024024
    assert model.pattern_word(hard, lrps, 31) == 0x124204
    assert model.pattern_metric(mags, lrps, 0) == 0
    assert model.pattern_metric(mags, lrps, 5) == 5
    assert model.pattern_metric(mags, lrps, 31) == 14
    assert model.candidates(CODEWORD_A)[18] == model.Candidate(18, 0x120024, 6)


def test_rejected_for_even_parity():
    word = model.candidates(CODEWORD_A)[2].word
    assert word == 0x020024
    assert model.even_parity(word) == 1
    assert model.odd_parity(word) == 0
    assert model.meets_run_limit(word)
    assert not model.is_valid(word)


def test_rejected_for_odd_parity():
    word = model.candidates(CODEWORD_A)[1].word
    assert word == 0x020220
    assert model.even_parity(word) == 0
    assert model.odd_parity(word) == 1
    assert model.meets_run_limit(word)
    assert not model.is_valid(word)


def test_rejected_for_run_limit():
    word = model.candidates(CODEWORD_B)[3].word
    assert word == 0x0008F8
    assert model.longest_run(word) == 5
    assert model.even_parity(word) == 0
    assert model.odd_parity(word) == 0
    assert not model.is_valid(word)
    assert model.longest_run(model.candidates(CODEWORD_B)[5].word) == 4
    assert not model.is_valid(model.candidates(CODEWORD_B)[5].word)
    assert model.longest_run(0x00000F) == 4
    assert model.longest_run(0x800007) == 3
    assert not model.is_valid(0x00000F)
    assert model.is_valid(0x000000)
    assert model.is_valid(0x00001B)


def test_run_does_not_wrap():
    word = 0xC00003
    assert model.longest_run(word) == 2
    assert model.even_parity(word) == 0
    assert model.odd_parity(word) == 0
    assert model.is_valid(word)


def test_sorted_list_with_equal_metrics():
    entries = model.sorted_list(CODEWORD_A)
    assert [entry.pattern for entry in entries] == [0, 5, 10, 18, 24, 15, 23, 29]
    assert [entry.metric for entry in entries] == [0, 5, 6, 6, 6, 11, 11, 11]
    entries = model.sorted_list(CODEWORD_D)
    assert [entry.pattern for entry in entries] == [0, 5, 10, 17, 20, 27]
    assert [entry.metric for entry in entries] == [0] * 6


def test_sorted_list_of_two():
    entries = model.sorted_list(CODEWORD_B)
    assert [(entry.pattern, entry.metric) for entry in entries] == [(0, 0), (20, 10)]
    assert entries[1].word == 0x082870


def test_insertion_keeps_sixteen():
    entries = []
    for pattern, metric in enumerate([9, 3, 9, 1, 3, 7, 7, 0, 2, 9, 5, 5, 4, 8, 6, 6, 1, 3, 2, 0]):
        entries = model.insert_entry(entries, model.Candidate(pattern, 0, metric))
    assert len(entries) == 16
    assert [entry.pattern for entry in entries] == [7, 19, 3, 16, 8, 18, 1, 4, 17, 12, 10, 11, 14, 15, 5, 6]


def test_combiner_defaults():
    assert model.decode(CODEWORD_A) == (0, with_overrides(31, {2: 6, 5: -5, 9: 5, 14: 6, 17: -31, 20: 6}))
    assert model.decode(CODEWORD_B) == (0, with_overrides(31, {4: -31, 5: -31, 6: -31, 11: -31, 13: 10, 19: 10}))
    assert model.decode(CODEWORD_D) == (0, with_overrides(31, {0: 0, 1: 0, 2: 0, 3: 0, 4: 0}))


def test_combiner_scaled():
    assert model.decode(CODEWORD_A, 5, 20, 8) == (0, with_overrides(20, {2: 3, 5: -3, 9: 3, 14: 3, 17: -20, 20: 3}))
    assert model.decode(CODEWORD_B, 5, 20, 8) == (0, with_overrides(20, {4: -20, 5: -20, 6: -20, 11: -20, 13: 6, 19: 6}))


def test_saturation():
    assert model.decode(CODEWORD_A, 15, 9, 16) == (0, with_overrides(9, {5: -9, 17: -9}))
    assert model.decode(CODEWORD_A, 8, 4, 16) == (0, with_overrides(4, {5: -4, 17: -4}))
    assert model.scale_and_saturate(80, 15, 31) == 31
    assert model.scale_and_saturate(-80, 15, 31) == -31
    assert model.scale_and_saturate(-7, 15, 31) == -13


def test_list_size_one():
    assert model.decode(CODEWORD_A, 8, 31, 1) == (0, with_overrides(31, {5: -31, 17: -31}))
    assert model.decode(CODEWORD_B, 8, 31, 1) == (0, with_overrides(31, {4: -31, 5: -31, 6: -31, 11: -31}))
    assert model.decode(CODEWORD_D, 8, 31, 1) == (0, [31] * 24)


def test_list_size_two_and_three():
    assert model.decode(CODEWORD_A, 8, 31, 2) == (0, with_overrides(31, {5: -5, 9: 5, 17: -31}))
    assert model.decode(CODEWORD_D, 8, 31, 3) == (0, with_overrides(31, {0: 0, 1: 0, 2: 0, 3: 0}))


def test_scale_zero():
    assert model.decode(CODEWORD_A, 0, 31, 16) == (0, with_overrides(31, {2: 0, 5: 0, 9: 0, 14: 0, 17: -31, 20: 0}))


def test_sat_zero():
    assert model.decode(CODEWORD_A, 8, 0, 16) == (0, [0] * 24)
    assert model.decode(CODEWORD_B, 15, 0, 1) == (0, [0] * 24)


def test_empty_list():
    assert model.sorted_list(CODEWORD_C) == []
    assert all(model.odd_parity(entry.word) == 1 for entry in model.candidates(CODEWORD_C))
    assert model.decode(CODEWORD_C) == (1, [0] * 24)
    assert model.decode(CODEWORD_C, 15, 9, 3) == (1, [0] * 24)
    assert model.decode([-16] * 24) == (1, [0] * 24)
    assert model.decode([-1] * 24, 0, 0, 1) == (1, [0] * 24)


# ----------------------------------------------------------------------------
# Encodings and register fields
# ----------------------------------------------------------------------------

def test_llr_packing():
    assert model.pack_llrs([-1] + [0] * 23) == 0x1F
    assert model.pack_llrs([0] * 23 + [-16]) == 0x10 << 115
    assert model.pack_llrs([0, 15] + [0] * 22) == 0x1E0
    assert model.unpack_llrs(0x1E0) == [0, 15] + [0] * 22
    assert model.unpack_llrs((1 << 120) - 1) == [-1] * 24
    with pytest.raises(ValueError):
        model.pack_llrs([16] + [0] * 23)


def test_result_packing():
    assert model.pack_results([-31] + [0] * 23) == 0x21
    assert model.pack_results([0, 31] + [0] * 22) == 0x7C0
    assert model.pack_results([0] * 23 + [-1]) == 0x3F << 138
    assert model.pack_output(1, [0] * 24) == 1 << 144
    assert model.unpack_output((1 << 144) | 0x7C0) == (1, [0, 31] + [0] * 22)
    with pytest.raises(ValueError):
        model.pack_results([32] + [0] * 23)


def test_decode_word():
    assert model.decode_word(0) == int("07df7df7df7df7df7df7df7df7df7c0000000", 16)
    assert model.decode_word(model.pack_llrs([-16] * 24)) == 1 << 144


def test_register_fields():
    assert model.scale_field(0x123F) == 15
    assert model.scale_field(0x0008) == 8
    assert model.sat_field(0xFFE9) == 9
    assert model.sat_field(0x0020) == 0
    assert model.list_size_field(0) == 1
    assert model.list_size_field(1) == 1
    assert model.list_size_field(16) == 16
    assert model.list_size_field(17) == 16
    assert model.list_size_field(31) == 16
    assert model.list_size_field(0x0020) == 1
    assert model.list_size_field(0xFFE5) == 5


def test_configuration_range():
    with pytest.raises(ValueError):
        model.decode(CODEWORD_A, 16, 31, 16)
    with pytest.raises(ValueError):
        model.decode(CODEWORD_A, 8, 32, 16)
    with pytest.raises(ValueError):
        model.decode(CODEWORD_A, 8, 31, 0)
    with pytest.raises(ValueError):
        model.decode(CODEWORD_A, 8, 31, 17)


# ----------------------------------------------------------------------------
# Properties
# ----------------------------------------------------------------------------

def random_llrs(count, seed):
    rng = random.Random(seed)
    return [[rng.randrange(-16, 16) for _ in range(24)] for _ in range(count)]


def committed_codewords():
    with open(CASES_DIR / "codewords.hex") as stream:
        return [model.unpack_llrs(int(line, 16)) for line in stream]


PROPERTY_CODEWORDS = random_llrs(1500, 7)
PROPERTY_CONFIGS   = [(8, 31, 16), (8, 31, 1), (5, 20, 8), (15, 9, 3), (0, 31, 16), (3, 0, 4), (15, 31, 16), (1, 1, 2)]


def test_results_within_saturation_and_signed_by_difference():
    for llrs in PROPERTY_CODEWORDS:
        entries = model.sorted_list(llrs)
        for scale, sat, list_size in PROPERTY_CONFIGS:
            empty, results = model.decode(llrs, scale, sat, list_size)
            assert empty == (0 if entries else 1)
            used = entries[:list_size]
            for position, result in enumerate(results):
                assert -sat <= result <= sat
                if not used:
                    assert result == 0
                    continue
                metric_zero, metric_one = model.position_minima(used, position)
                if metric_zero is None:
                    assert result == -sat
                elif metric_one is None:
                    assert result == sat
                else:
                    difference = metric_one - metric_zero
                    assert abs(result) == min((abs(difference) * scale) >> 3, sat)
                    assert result * difference >= 0
                best_bit = (used[0].word >> position) & 1
                assert result <= 0 if best_bit else result >= 0


def test_list_never_longer_than_sixteen():
    for llrs in PROPERTY_CODEWORDS:
        entries = model.candidates(llrs)
        valid   = [entry for entry in entries if model.is_valid(entry.word)]
        assert len(valid) <= 16
        kept = model.sorted_list(llrs)
        assert len(kept) <= 16
        assert kept == sorted(valid, key=lambda entry: entry.metric)[:16]
        assert len(model.decode(llrs, 8, 31, 16)[1]) == 24


def test_kept_entries_meet_constraints():
    for llrs in PROPERTY_CODEWORDS:
        hard = model.hard_word(llrs)
        lrps = set(model.least_reliable_positions(model.magnitudes(llrs)))
        for entry in model.sorted_list(llrs):
            assert model.longest_run(entry.word) <= 3
            assert bin(entry.word & 0x555555).count("1") % 2 == 0
            assert bin(entry.word & 0xAAAAAA).count("1") % 2 == 0
            flipped = entry.word ^ hard
            assert all(position in lrps for position in range(24) if (flipped >> position) & 1)
            assert entry.metric == sum(abs(llrs[position]) for position in range(24) if (flipped >> position) & 1)


def test_packing_round_trip():
    for llrs in PROPERTY_CODEWORDS[:200]:
        assert model.unpack_llrs(model.pack_llrs(llrs)) == llrs
        empty, results = model.decode(llrs, 15, 31, 16)
        assert model.unpack_output(model.pack_output(empty, results)) == (empty, results)


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

def test_vector_files_match_model():
    codewords = committed_codewords()
    assert len(codewords) == 4096
    with open(CASES_DIR / "configs.txt") as stream:
        configs = [line.split() for line in stream]
    assert configs == [["cfg0", "8", "31", "16"], ["cfg1", "8", "31", "1"],
                       ["cfg2", "5", "20", "8"], ["cfg3", "15", "9", "3"]]
    for name, scale, sat, list_size in configs:
        with open(CASES_DIR / f"expected_{name}.hex") as stream:
            lines = stream.read().splitlines()
        assert len(lines) == 4096
        for index in range(0, 4096, 7):
            assert len(lines[index]) == 37
            assert int(lines[index], 16) == model.decode_word(model.pack_llrs(codewords[index]),
                                                              int(scale), int(sat), int(list_size))


def test_vector_first_lines():
    with open(CASES_DIR / "codewords.hex") as stream:
        assert stream.readline() == "0" * 30 + "\n"
    with open(CASES_DIR / "expected_cfg0.hex") as stream:
        assert stream.readline() == "07df7df7df7df7df7df7df7df7df7c0000000\n"


def test_vector_content():
    codewords = committed_codewords()
    sizes = [len(model.sorted_list(llrs)) for llrs in codewords]
    assert sizes[:64].count(0) >= 8
    for size in (1, 2, 3, 16):
        assert size in sizes[:64]
    assert 0.04 <= sizes.count(0) / len(sizes) <= 0.06


def test_generator_reproduces_committed_files():
    assert gen_cases.check(CASES_DIR) == 0
