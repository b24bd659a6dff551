#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Hand-derived checks of the reference model
# =============================================================================

import contextlib
import io
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rdp_model as model


def case_path(name):
    return os.path.join(model.CASES_DIR, name)


def load(name):
    beats, taps, seed, results = model.read_case(case_path(name))
    return model.Dwell(beats, taps, seed), results


# =============================================================================
# Code generator
# =============================================================================

def test_default_period():
    assert model.lfsr_period(0x053, 0x001) == 4095
    assert model.lfsr_period(0x053, 0xABC) == 4095
    assert model.lfsr_period(0x001, 0x001) == 12


def test_first_chips():
    assert model.chip_bits(0x053, 0x001)[:8] == [1, 0, 0, 0, 0, 0, 0, 0]
    assert model.chip_bits(0x053, 0x001)[8:12] == [0, 0, 0, 0]
    assert model.chip_bits(0x053, 0x001)[12] == 1


def test_constant_codes():
    negative = model.code_chips(0x001, 0xFFF)
    positive = model.code_chips(0x053, 0x000)
    assert negative[:4095] == [-1] * 4095
    assert positive[:4095] == [1] * 4095
    assert negative[4095] == 0
    assert positive[4095] == 0


def test_masks_by_hand():
    assert model.feedback_masks(0x053) == [0x053, 0x0A6, 0x14C, 0x298,
                                           0x530, 0xA60, 0x493, 0x926]


def test_masks_match_serial_steps():
    for taps in (0x053, 0x001, 0xFFF, 0x800, 0x91B, 0x407):
        for seed in (0x001, 0xFFF, 0x5A5):
            groups = model.cycle_chip_bits(taps, seed)
            bits = model.chip_bits(taps, seed)
            for m, bit in enumerate(bits):
                assert (groups[m // 8] >> (m % 8)) & 1 == bit


# =============================================================================
# Samples and sums
# =============================================================================

def test_beat_packing():
    samples = [(1, -1), (-128, 127)] + [(0, 0)] * 6
    word = model.pack_beat(samples)
    assert word & 0xFFFFFFFF == 0x7F80FF01
    assert model.unpack_beats([word] + [0] * 543)[:2] == [(1, -1), (-128, 127)]


def test_extreme_negative_sums():
    dwell, _ = load("extreme_negative")
    for r in (0, 127, 255):
        assert dwell.sums[r][0] == (32768, 32768)
        assert dwell.sums[r][14] == (32768, 32768)
        assert dwell.sums[r][15] == (32640, 32640)
    assert model.wrap(32768, 16) != 32768
    assert model.wrap(32768, 17) == 32768
    assert model.negative_counts(dwell.code) == [256] * 15 + [255]
    assert model.loop_sums(dwell.sums, dwell.code)[0][0] == (32512, 32512)
    assert model.sum_word(32768, -1) == 0x3FFFE8000


def test_sum_word_layout():
    assert model.sum_word(1, 0) == 0x1
    assert model.sum_word(0, 1) == 1 << 17
    assert model.sum_word(-1, 0) == 0x1FFFF
    assert model.sum_word(-65536, 65535) == 0x10000 | (0xFFFF << 17)


# =============================================================================
# Combiner and peak
# =============================================================================

def test_phasor_table_by_hand():
    assert model.PHASOR_TABLE[0] == (511, 0)
    assert model.PHASOR_TABLE[8] == (0, 511)
    assert model.PHASOR_TABLE[16] == (-511, 0)
    assert model.PHASOR_TABLE[24] == (0, -511)
    assert model.PHASOR_TABLE[4] == (361, 361)


def test_phasor_index():
    assert model.phasor_index(0, 0) == 0
    assert model.phasor_index(1, 0) == 25
    assert model.phasor_index(1, 7) == 7
    assert model.phasor_index(15, 0) == 23
    assert model.phasor_index(15, 7) == 9


def test_rounding():
    assert model.round_product(255) == 0
    assert model.round_product(256) == 1
    assert model.round_product(767) == 1
    assert model.round_product(768) == 2
    assert model.round_product(-256) == 0
    assert model.round_product(-257) == -1
    assert model.round_product(-768) == -1
    assert model.round_product(-769) == -2


def test_magnitude_and_ties():
    assert model.magnitude(3, -8) == 9
    assert model.magnitude(-5, -5) == 6
    assert model.magnitude(0, 0) == 0
    assert model.peak([4, 9, 9, 1, 0, 0, 0, 9]) == 1
    assert model.peak([0] * 8) == 0
    assert model.result_word(0x3FFFFF, 7) == 0x01FFFFFF


# =============================================================================
# Whole dwells
# =============================================================================

def test_impulse_peak():
    dwell, results = load("impulse")
    assert dwell.code[4094] == -1
    assert dwell.sums[255][15] == (128, 0)
    assert dwell.sums[254] == [(0, 0)] * 16
    assert [dwell.magnitudes[255][h] for h in range(8)] == [134, 132, 132, 134,
                                                            134, 132, 132, 134]
    assert results[255] == 0x00000086
    assert results[:255] == [0] * 255


def test_zero_dwell():
    _, results = load("zero")
    assert results == [0] * 256


def test_target_peak():
    dwell, results = load("target")
    best = max(range(256), key=lambda r: results[r] & 0x3FFFFF)
    assert best == model.TARGET_DELAY
    assert results[best] >> 22 == model.TARGET_HYPO


def test_accumulator_bound():
    dwell, _ = load("extreme_positive")
    largest = max(abs(value) for row in dwell.accumulators for pair in row for value in pair)
    assert 600000 < largest <= 739328
    assert max(dwell.magnitudes[r][h] for r in range(256) for h in range(8)) < 1 << 20


def test_committed_cases_current():
    for name in sorted(os.listdir(model.CASES_DIR)):
        dwell, results = load(name)
        assert len(results) == 256
        assert model.compare_words(dwell.words, results) == []


# =============================================================================
# Mismatch detection
# =============================================================================

def test_corrupted_word_reported():
    dwell, results = load("random_1")
    corrupted = list(results)
    corrupted[77] ^= 1 << 5
    assert model.compare_words(dwell.words, corrupted) == [(77, results[77], corrupted[77])]
    assert model.compare_words(dwell.words, results[:255]) == [(255, results[255], None)]


def test_corrupted_case_fails_check():
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "random_1")
        shutil.copytree(case_path("random_1"), copy)
        with open(os.path.join(copy, "results.hex")) as handle:
            lines = handle.readlines()
        lines[10] = "%08x\n" % (int(lines[10], 16) ^ 0x00400000)
        with open(os.path.join(copy, "results.hex"), "w") as handle:
            handle.writelines(lines)
        with contextlib.redirect_stdout(io.StringIO()) as output:
            status = model.main(["check", copy])
        assert status == 1
        assert "bin 9 expected" in output.getvalue()
        with contextlib.redirect_stdout(io.StringIO()):
            assert model.main(["check", case_path("random_1")]) == 0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("pass  " + test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s %s" % (test.__name__, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
