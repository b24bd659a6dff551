#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Regenerates every committed dwell case
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rdp_model

# name               seed  taps   seed_reg  samples
CASES = [
    ("random_1",          1, None,  None,     "random"),
    ("random_2",          2, None,  None,     "random"),
    ("random_3",          3, None,  None,     "random"),
    ("extreme_negative",  4, 0x001, 0xFFF,    "extreme"),
    ("extreme_positive",  5, 0x053, 0x000,    "max"),
    ("impulse",           6, 0x053, 0x001,    "impulse"),
    ("default_config",    7, 0x053, 0x001,    "random"),
    ("target",            8, 0x053, 0x001,    "target"),
    ("zero",              9, 0x053, 0x001,    "zero"),
]


def main():
    for name, seed, taps, seed_reg, pattern in CASES:
        dwell = rdp_model.build_case(name, seed, taps, seed_reg, pattern)
        print("%-17s taps 0x%03x seed 0x%03x" % (name, dwell.taps, dwell.seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
