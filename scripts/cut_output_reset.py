#!/usr/bin/env python3
# ============================================================================
# cut_output_reset.py : netlist copy with one output flop unreset
# ============================================================================

import re
import sys


def fail(message):
    print(f"cut_output_reset: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: cut_output_reset.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    try:
        with open(source) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")

    # Cell instances as (start, end, cell, name, pins)
    instances = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        instances.append((match.start(3), match.end(3), match.group(1), match.group(2), pins))

    # Walks back from the port through buffers to the flip-flop behind it.
    net = port
    for _ in range(8):
        # A register's own net is escaped in the netlist where its name
        # holds a dot, and is given here without the backslash.
        names = (net, "\\" + net)
        drivers = [entry for entry in instances
                   if entry[4].get("Q") in names or entry[4].get("X") in names]
        if len(drivers) != 1:
            fail(f"{len(drivers)} drivers of {net} in {source}")
        start, end, cell, name, pins = drivers[0]
        if cell.startswith("sg13g2_buf_"):
            net = pins["A"]
            continue
        if "RESET_B" not in pins:
            fail(f"{name} ({cell}) behind {port} has no RESET_B")
        body = text[start:end]
        cut = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", body, count=1)
        with open(target, "w") as netlist:
            netlist.write(text[:start] + cut + text[end:])
        print(f"cut_output_reset: RESET_B of {name} ({cell}), which drives {port}, tied high in {target}")
        return
    fail(f"no flip-flop within 8 buffers of {port}")


if __name__ == "__main__":
    main()
