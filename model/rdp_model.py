#!/usr/bin/env python3
# =============================================================================
# rdp_model.py
# Bit-exact reference model of the range-Doppler correlator
# =============================================================================

import argparse
import math
import operator
import os
import random
import sys

# =============================================================================
# Dwell geometry and defaults
# =============================================================================

BEATS          = 544
BEAT_SAMPLES   = 8
SAMPLES        = BEATS * BEAT_SAMPLES
CODE_LENGTH    = 4095
CHIP_SLOTS     = 4096
SEGMENTS       = 16
SEGMENT_CHIPS  = 256
BINS           = 256
HYPOTHESES     = 8
PHASORS        = 32

SUM_BITS       = 17
ACC_BITS       = 22
MAG_BITS       = 22
PHASOR_SCALE   = 511

DEFAULT_TAPS   = 0x053
DEFAULT_SEED   = 0x001

REPOSITORY     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR      = os.path.join(REPOSITORY, "tests", "cases")


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_signed8(byte):
    return byte - 256 if byte & 0x80 else byte


# =============================================================================
# Code generator
# =============================================================================

def parity(value):
    return bin(value).count("1") & 1


def lfsr_step(state, taps):
    return (parity(state & taps) << 11) | (state >> 1)


def lfsr_period(taps, seed):
    state = seed & 0xFFF
    for step in range(1, CHIP_SLOTS + 1):
        state = lfsr_step(state, taps & 0xFFF)
        if state == seed & 0xFFF:
            return step
    return None


def chip_bits(taps, seed):
    state = seed & 0xFFF
    bits = []
    for _ in range(CODE_LENGTH):
        bits.append(state & 1)
        state = lfsr_step(state, taps & 0xFFF)
    return bits


def code_chips(taps, seed):
    return [1 - 2 * bit for bit in chip_bits(taps, seed)] + [0]


def feedback_masks(taps):
    masks = [taps & 0xFFF]
    for _ in range(BEAT_SAMPLES - 1):
        previous = masks[-1]
        following = (previous << 1) & 0xFFF
        if previous & 0x800:
            following ^= taps & 0xFFF
        masks.append(following)
    return masks


def lfsr_step_eight(state, masks):
    feedback = 0
    for j, mask in enumerate(masks):
        feedback |= parity(state & mask) << j
    return (feedback << 4) | (state >> 8)


def cycle_chip_bits(taps, seed):
    # Chip bits of pass cycles 0 to 511, chip 8t+j in bit j. Bit 7 of cycle
    # 511 is chip slot 4095 and must be forced to zero weight downstream.
    masks = feedback_masks(taps)
    state = seed & 0xFFF
    groups = []
    for _ in range(CHIP_SLOTS // BEAT_SAMPLES):
        groups.append(state & 0xFF)
        state = lfsr_step_eight(state, masks)
    return groups


# =============================================================================
# Sample stream
# =============================================================================

def pack_beat(samples):
    word = 0
    for k, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * k)
    return word


def unpack_beats(beats):
    samples = []
    for word in beats:
        for k in range(BEAT_SAMPLES):
            field = (word >> (16 * k)) & 0xFFFF
            samples.append((to_signed8(field & 0xFF), to_signed8(field >> 8)))
    return samples


def pack_samples(samples):
    return [pack_beat(samples[BEAT_SAMPLES * w:BEAT_SAMPLES * (w + 1)])
            for w in range(BEATS)]


# =============================================================================
# Lag correlator
# =============================================================================

def segment_sums(samples, code):
    real = [i for i, _ in samples]
    imag = [q for _, q in samples]
    sums = []
    for r in range(BINS):
        row = []
        for s in range(SEGMENTS):
            base = SEGMENT_CHIPS * s
            chips = code[base:base + SEGMENT_CHIPS]
            window = slice(base + r, base + r + SEGMENT_CHIPS)
            sum_i = sum(map(operator.mul, chips, real[window]))
            sum_q = sum(map(operator.mul, chips, imag[window]))
            assert wrap(sum_i, SUM_BITS) == sum_i
            assert wrap(sum_q, SUM_BITS) == sum_q
            row.append((sum_i, sum_q))
        sums.append(row)
    return sums


def negative_counts(code):
    return [sum(1 for chip in code[SEGMENT_CHIPS * s:SEGMENT_CHIPS * (s + 1)] if chip < 0)
            for s in range(SEGMENTS)]


def loop_sums(sums, code):
    # Value held by the lag accumulator before the unload adds the count of
    # -1 chips, because the loop adds ones' complements for those chips.
    counts = negative_counts(code)
    return [[(i - counts[s], q - counts[s]) for s, (i, q) in enumerate(row)]
            for row in sums]


def sum_word(sum_i, sum_q):
    mask = (1 << SUM_BITS) - 1
    return (sum_i & mask) | ((sum_q & mask) << SUM_BITS)


# =============================================================================
# Doppler combiner
# =============================================================================

PHASOR_TABLE = [(round(PHASOR_SCALE * math.cos(math.pi * k / 16)),
                 round(PHASOR_SCALE * math.sin(math.pi * k / 16)))
                for k in range(PHASORS)]


def phasor_index(s, h):
    return (s * (2 * h - 7)) % PHASORS


def round_product(value):
    return (value + 256) >> 9


def rotate(sum_i, sum_q, k):
    cosine, sine = PHASOR_TABLE[k]
    real = sum_i * cosine - sum_q * sine
    imag = sum_i * sine + sum_q * cosine
    return round_product(real), round_product(imag)


def accumulate(row):
    accumulators = []
    for h in range(HYPOTHESES):
        acc_i = 0
        acc_q = 0
        for s, (sum_i, sum_q) in enumerate(row):
            part_i, part_q = rotate(sum_i, sum_q, phasor_index(s, h))
            acc_i = wrap(acc_i + part_i, ACC_BITS)
            acc_q = wrap(acc_q + part_q, ACC_BITS)
        accumulators.append((acc_i, acc_q))
    return accumulators


# =============================================================================
# Peak merge and result word
# =============================================================================

def magnitude(acc_i, acc_q):
    a = abs(acc_i)
    b = abs(acc_q)
    return (max(a, b) + ((3 * min(a, b)) >> 3)) & ((1 << MAG_BITS) - 1)


def peak(magnitudes):
    best = 0
    for h in range(1, HYPOTHESES):
        if magnitudes[h] > magnitudes[best]:
            best = h
    return best


def result_word(mag, hypothesis):
    return (mag & ((1 << MAG_BITS) - 1)) | ((hypothesis & 0x7) << MAG_BITS)


class Dwell:

    def __init__(self, beats, taps, seed):
        assert len(beats) == BEATS
        self.taps = taps & 0xFFF
        self.seed = seed & 0xFFF
        self.beats = list(beats)
        self.samples = unpack_beats(beats)
        self.code = code_chips(self.taps, self.seed)
        self.sums = segment_sums(self.samples, self.code)
        self.accumulators = [accumulate(row) for row in self.sums]
        self.magnitudes = [[magnitude(i, q) for i, q in row] for row in self.accumulators]
        self.hypotheses = [peak(row) for row in self.magnitudes]
        self.words = [result_word(self.magnitudes[r][h], h)
                      for r, h in enumerate(self.hypotheses)]


def compare_words(expected, actual):
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches


# =============================================================================
# Stimulus patterns
# =============================================================================

def random_samples(rng):
    return [(to_signed8(rng.getrandbits(8)), to_signed8(rng.getrandbits(8)))
            for _ in range(SAMPLES)]


def constant_samples(i, q):
    return [(i, q)] * SAMPLES


def aligned_extreme_samples(hypothesis):
    # Each 256-sample block takes the corner of the I/Q square nearest the
    # conjugate phase of the hypothesis, so the sums grow as far as the
    # 8-bit range allows and the accumulators come close to their bound.
    step = 2 * hypothesis - 7
    samples = []
    for n in range(SAMPLES):
        angle = -math.pi * step * (n // SEGMENT_CHIPS) / 16
        i = 127 if math.cos(angle) >= 0 else -128
        q = 127 if math.sin(angle) >= 0 else -128
        samples.append((i, q))
    return samples


def impulse_samples(index, i, q):
    samples = constant_samples(0, 0)
    samples[index] = (i, q)
    return samples


def target_samples(rng, code, delay, hypothesis, amplitude, noise):
    # Echo of the code at the given delay, turning by the hypothesis' phase
    # step per segment, plus uniform noise.
    step = 2 * hypothesis - 7
    samples = []
    for n in range(SAMPLES):
        m = n - delay
        chip = code[m] if 0 <= m < CHIP_SLOTS else 0
        angle = -math.pi * step * n / (16 * SEGMENT_CHIPS)
        i = round(amplitude * chip * math.cos(angle)) + rng.randint(-noise, noise)
        q = round(amplitude * chip * math.sin(angle)) + rng.randint(-noise, noise)
        samples.append((max(-128, min(127, i)), max(-128, min(127, q))))
    return samples


def random_taps(rng):
    while True:
        taps = rng.getrandbits(12) | 1
        if lfsr_period(taps, 1) == CODE_LENGTH:
            return taps


def random_seed(rng):
    while True:
        seed = rng.getrandbits(12)
        if seed:
            return seed


PATTERNS = ("random", "extreme", "max", "impulse", "target", "zero")

IMPULSE_INDEX  = 4349
IMPULSE_SAMPLE = (-128, 0)
TARGET_DELAY   = 37
TARGET_HYPO    = 5
TARGET_LEVEL   = 90
TARGET_NOISE   = 20
MAX_HYPO       = 7


def make_samples(pattern, rng, taps, seed):
    if pattern == "random":
        return random_samples(rng)
    if pattern == "extreme":
        return constant_samples(-128, -128)
    if pattern == "max":
        return aligned_extreme_samples(MAX_HYPO)
    if pattern == "impulse":
        return impulse_samples(IMPULSE_INDEX, *IMPULSE_SAMPLE)
    if pattern == "target":
        return target_samples(rng, code_chips(taps, seed), TARGET_DELAY, TARGET_HYPO,
                              TARGET_LEVEL, TARGET_NOISE)
    if pattern == "zero":
        return constant_samples(0, 0)
    raise ValueError("unknown sample pattern " + pattern)


# =============================================================================
# Case files
# =============================================================================

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(directory):
    beats = read_hex(os.path.join(directory, "beats.hex"))
    taps, seed = read_hex(os.path.join(directory, "config.txt"))
    results = read_hex(os.path.join(directory, "results.hex"))
    return beats, taps, seed, results


def case_command(name, seed, taps, seed_reg, pattern):
    command = "model/rdp_model.py case %s --seed %d" % (name, seed)
    if taps is not None:
        command += " --taps 0x%03X" % taps
    if seed_reg is not None:
        command += " --seed-reg 0x%03X" % seed_reg
    return command + " --samples " + pattern


def build_case(name, seed, taps=None, seed_reg=None, pattern="random", cases_dir=CASES_DIR):
    rng = random.Random(seed)
    code_taps = random_taps(rng) if taps is None else taps & 0xFFF
    code_seed = random_seed(rng) if seed_reg is None else seed_reg & 0xFFF
    samples = make_samples(pattern, rng, code_taps, code_seed)
    beats = pack_samples(samples)
    dwell = Dwell(beats, code_taps, code_seed)

    header = "// generated by " + case_command(name, seed, taps, seed_reg, pattern) + "\n"
    directory = os.path.join(cases_dir, name)
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "beats.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%032x\n" % word for word in beats)

    with open(os.path.join(directory, "config.txt"), "w") as handle:
        handle.write(header)
        handle.write("%03x // CODE_TAPS\n" % code_taps)
        handle.write("%03x // CODE_SEED\n" % code_seed)

    with open(os.path.join(directory, "results.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%08x\n" % word for word in dwell.words)

    return dwell


# =============================================================================
# Command line
# =============================================================================

def integer(text):
    return int(text, 0)


def command_case(arguments):
    dwell = build_case(arguments.name, arguments.seed, arguments.taps, arguments.seed_reg,
                       arguments.samples, arguments.cases_dir)
    best = max(range(BINS), key=lambda r: (dwell.magnitudes[r][dwell.hypotheses[r]], -r))
    print("%s: taps 0x%03x seed 0x%03x, peak bin %d hypothesis %d magnitude %d"
          % (arguments.name, dwell.taps, dwell.seed, best, dwell.hypotheses[best],
             dwell.magnitudes[best][dwell.hypotheses[best]]))
    return 0


def command_check(arguments):
    failures = 0
    for directory in arguments.directories:
        beats, taps, seed, results = read_case(directory)
        mismatches = compare_words(Dwell(beats, taps, seed).words, results)
        for index, want, got in mismatches[:8]:
            print("%s: bin %s expected %s found %s" % (directory, index,
                  "none" if want is None else "%08x" % want,
                  "none" if got is None else "%08x" % got))
        print("%s: %s (%d mismatches)" % (directory, "FAIL" if mismatches else "PASS",
                                          len(mismatches)))
        failures += bool(mismatches)
    return 1 if failures else 0


def command_dump(arguments):
    beats, taps, seed, _ = read_case(arguments.directory)
    dwell = Dwell(beats, taps, seed)
    counts = negative_counts(dwell.code)
    loops = loop_sums(dwell.sums, dwell.code)
    r = arguments.bin
    print("bin %d, pass %d, lag %d within pass" % (r, r // arguments.lags, r % arguments.lags))
    print("%4s %8s %8s %8s %8s %6s %13s" % ("seg", "sum_i", "sum_q", "loop_i", "loop_q",
                                             "count", "word"))
    for s in range(SEGMENTS):
        sum_i, sum_q = dwell.sums[r][s]
        print("%4d %8d %8d %8d %8d %6d %013x" % (s, sum_i, sum_q, loops[r][s][0],
                                                 loops[r][s][1], counts[s],
                                                 sum_word(sum_i, sum_q)))
    print("%4s %9s %9s %8s" % ("hyp", "acc_i", "acc_q", "mag"))
    for h in range(HYPOTHESES):
        acc_i, acc_q = dwell.accumulators[r][h]
        print("%4d %9d %9d %8d" % (h, acc_i, acc_q, dwell.magnitudes[r][h]))
    print("word %08x" % dwell.words[r])
    return 0


def command_code(arguments):
    masks = feedback_masks(arguments.taps)
    print("period %s" % lfsr_period(arguments.taps, arguments.seed_reg))
    print("masks " + " ".join("%03x" % mask for mask in masks))
    groups = cycle_chip_bits(arguments.taps, arguments.seed_reg)
    for t in range(arguments.cycles):
        print("cycle %3d chips %02x" % (t, groups[t]))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="rdp_model.py",
                                     description="Bit-exact reference model of the correlator.")
    commands = parser.add_subparsers(dest="command", required=True)

    case = commands.add_parser("case", help="write tests/cases/NAME from a generated dwell")
    case.add_argument("name")
    case.add_argument("--seed", type=int, required=True, help="random generator seed")
    case.add_argument("--taps", type=integer, help="CODE_TAPS (random, period 4095, if left out)")
    case.add_argument("--seed-reg", type=integer, help="CODE_SEED (random, nonzero, if left out)")
    case.add_argument("--samples", choices=PATTERNS, default="random", help="sample pattern")
    case.add_argument("--cases-dir", default=CASES_DIR, help="output folder")
    case.set_defaults(run=command_case)

    check = commands.add_parser("check", help="recompute case folders and compare results.hex")
    check.add_argument("directories", nargs="+")
    check.set_defaults(run=command_check)

    dump = commands.add_parser("dump", help="print sums and accumulators of one bin of a case")
    dump.add_argument("directory")
    dump.add_argument("--bin", type=int, default=0)
    dump.add_argument("--lags", type=int, default=8)
    dump.set_defaults(run=command_dump)

    code = commands.add_parser("code", help="print masks and chip groups of a code setting")
    code.add_argument("--taps", type=integer, default=DEFAULT_TAPS)
    code.add_argument("--seed-reg", type=integer, default=DEFAULT_SEED)
    code.add_argument("--cycles", type=int, default=4)
    code.set_defaults(run=command_code)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
