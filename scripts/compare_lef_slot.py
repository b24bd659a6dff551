#!/usr/bin/env python3
# ============================================================================
# compare_lef_slot.py : abstract of a block against the slot it fills
# ============================================================================
"""Compares the abstract of a block with the abstract of the release whose
slot it takes at the top: the macro's class, origin and size, and every pin
with its direction, use and port shapes, supply pins included. Obstructions
and antenna figures follow the layout inside and are not compared."""

import argparse
import re
import sys


def read_abstract(path):
    """Returns the macro's header and its pins as name -> (header, shapes)."""
    with open(path) as handle:
        lines = [line.strip() for line in handle]

    header = {}
    pins = {}
    pin = None
    layer = None
    inside_macro = False
    inside_obs = False
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside_macro = True
            header["name"] = words[1]
        elif not inside_macro:
            continue
        elif words[0] == "OBS":
            inside_obs = True
        elif inside_obs:
            if words[0] == "END":
                inside_obs = False
        elif words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY") and pin is None:
            header[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ({}, set())
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][0][words[0]] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = [round(float(value), 3) for value in words[1:5] if re.match(r"^-?[\d.]+$", value)]
            if len(numbers) != 4 or layer is None:
                raise ValueError(f"{path}: unread shape of pin {pin}: {line}")
            pins[pin][1].add((layer, *numbers))
        elif pin is not None and words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: pin {pin} has a {words[0]} shape, which this comparison does not read")
    if "name" not in header or not pins:
        raise ValueError(f"{path}: no macro with pins")
    return header, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slot", help="abstract of the release whose slot is taken")
    parser.add_argument("block", help="abstract of the block that takes it")
    parser.add_argument("--edge", choices=["south"],
                        help="compare only the pins on this edge of the slot, for a block in another outline")
    arguments = parser.parse_args()

    try:
        slot_header, slot_pins = read_abstract(arguments.slot)
        block_header, block_pins = read_abstract(arguments.block)
    except (OSError, ValueError) as error:
        print(f"SLOT FAIL: {error}")
        return 1

    faults = []
    if arguments.edge:
        # Pins whose every shape touches the slot's south edge, in either
        # abstract, and nothing else
        def on_edge(shapes):
            return bool(shapes) and all(shape[2] == 0.0 for shape in shapes)
        names = {name for name, (_, shapes) in slot_pins.items() if on_edge(shapes)}
        names |= {name for name, (_, shapes) in block_pins.items() if on_edge(shapes)}
        if not names:
            print(f"SLOT FAIL: no pin on the {arguments.edge} edge of {arguments.slot}")
            return 1
        slot_pins = {name: pin for name, pin in slot_pins.items() if name in names}
        block_pins = {name: pin for name, pin in block_pins.items() if name in names}
        slot_header = block_header = {}
    for key in sorted(set(slot_header) | set(block_header)):
        if slot_header.get(key) != block_header.get(key):
            faults.append(f"macro {key}: {block_header.get(key)} where the slot has {slot_header.get(key)}")
    for name in sorted(set(slot_pins) - set(block_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(block_pins) - set(slot_pins)):
        faults.append(f"pin {name} is not in the slot")
    shapes = 0
    for name in sorted(set(slot_pins) & set(block_pins)):
        slot_kind, slot_shapes = slot_pins[name]
        block_kind, block_shapes = block_pins[name]
        shapes += len(slot_shapes)
        if slot_kind != block_kind:
            faults.append(f"pin {name}: {block_kind} where the slot has {slot_kind}")
        for shape in sorted(slot_shapes - block_shapes):
            faults.append(f"pin {name}: shape {shape} of the slot is missing")
        for shape in sorted(block_shapes - slot_shapes):
            faults.append(f"pin {name}: shape {shape} is not in the slot")

    print(f"slot {arguments.slot}: {len(slot_pins)} pins, {shapes} shapes; block {arguments.block}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"SLOT FAIL: {len(faults)} differences")
        return 1
    if arguments.edge:
        print(f"SLOT PASS: same {arguments.edge} pins, directions, uses and shapes")
        return 0
    print("SLOT PASS: same macro size, pins, directions, uses and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
