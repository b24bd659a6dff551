#!/usr/bin/env python3
# ============================================================================
# route_use.py : routing use of one layer in named regions
# ============================================================================
"""Sums the wire length that global-route guides or routed DEF wires put on
one layer inside each named region, against the tracks that the region
holds on that layer.

usage: route_use.py FILE LAYER PITCH_UM NAME:X0,Y0,X1,Y1 [NAME:...]
"""

import re
import sys

DBU = 1000.0


def clip(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def guide_segments(path, layer):
    # Boxes that span more than one gcell along the layer carry a wire
    # along their centre line; single boxes only land vias.
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 5 or parts[4] != layer:
                continue
            x0, y0, x1, y1 = (float(value) / DBU for value in parts[:4])
            yield x0, y0, x1, y1


def def_segments(path, layer):
    # Regular wiring only, from the NETS section
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not match or match.group(1) != layer:
                continue
            points = []
            for x, y in point.findall(match.group(2)):
                last = points[-1] if points else (None, None)
                x = last[0] if x == "*" else float(x) / DBU
                y = last[1] if y == "*" else float(y) / DBU
                points.append((x, y))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                yield min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    path, layer, pitch = argv[1], argv[2], float(argv[3])
    regions = []
    for text in argv[4:]:
        name, box = text.split(":")
        regions.append((name, [float(value) for value in box.split(",")]))

    is_guide = not path.endswith(".def")
    segments = guide_segments(path, layer) if is_guide else def_segments(path, layer)
    horizontal = layer in ("Metal1", "Metal3", "Metal5")
    length = {name: 0.0 for name, _ in regions}
    count = 0
    for x0, y0, x1, y1 in segments:
        count += 1
        if is_guide:
            if horizontal and x1 - x0 <= y1 - y0:
                continue
            if not horizontal and y1 - y0 <= x1 - x0:
                continue
            centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            x0, x1 = (x0, x1) if horizontal else (centre, centre)
            y0, y1 = (centre, centre) if horizontal else (y0, y1)
        for name, (rx0, ry0, rx1, ry1) in regions:
            if horizontal and ry0 <= y0 < ry1:
                length[name] += clip(x0, x1, rx0, rx1)
            elif not horizontal and rx0 <= x0 < rx1:
                length[name] += clip(y0, y1, ry0, ry1)
    if count == 0:
        sys.exit(f"route_use: no {layer} wiring in {path}")

    print(f"{'region':<16} {'wire_um':>12} {'tracks':>8} {'capacity_um':>14} {'use_pct':>8}")
    for name, (rx0, ry0, rx1, ry1) in regions:
        across = (ry1 - ry0) if horizontal else (rx1 - rx0)
        along = (rx1 - rx0) if horizontal else (ry1 - ry0)
        tracks = int(across / pitch)
        capacity = tracks * along
        print(f"{name:<16} {length[name]:12.0f} {tracks:8d} {capacity:14.0f} {100 * length[name] / capacity:8.2f}")


if __name__ == "__main__":
    main(sys.argv)
