#!/usr/bin/env python3
# ============================================================================
# scan_chain_lengths.py : flip-flops per chain from the chain listing
# ============================================================================

import sys

CHAINS = 8


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: scan_chain_lengths.py scan_chains.txt")
    path = sys.argv[1]
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    flops = [0] * CHAINS
    latches = [0] * CHAINS
    next_position = [0] * CHAINS
    clocks = [None] * CHAINS
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position, kind, instance, clock = int(fields[0]), int(fields[1]), *fields[2:]
        if chain >= CHAINS:
            fail(f"{path}:{number}: chain {chain} out of range")
        if position != next_position[chain]:
            fail(f"{path}:{number}: chain {chain} position {position}, {next_position[chain]} expected")
        if clock not in ("core_clk", "axi_clk"):
            fail(f"{path}:{number}: clock '{clock}'")
        next_position[chain] += 1

        # A lockup latch holds the bit for the half cycle after the launching
        # edge and adds no shift cycle, so only flip-flops set the length.
        if kind == "flop":
            flops[chain] += 1
            clocks[chain] = clock
        elif kind == "latch":
            latches[chain] += 1
        else:
            fail(f"{path}:{number}: kind '{kind}' is neither flop nor latch")

    empty = [str(chain) for chain in range(CHAINS) if flops[chain] == 0]
    if empty:
        fail(f"{path}: no flip-flops on chain {', '.join(empty)}")
    for chain in range(CHAINS):
        print(f"# chain {chain}: {flops[chain]} flops, {latches[chain]} lockup latches", file=sys.stderr)
    print(" ".join(f"+chain{chain}={flops[chain]}" for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
