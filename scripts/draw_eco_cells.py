#!/usr/bin/env python3
# ============================================================================
# draw_eco_cells.py : picture of the cells an ECO added, over its start
# ============================================================================
"""Draws the cells of the final DEF that the start DEF lacks, by kind, over
the released cells in grey, and prints a count of each kind.

usage: draw_eco_cells.py START.def FINAL.def PNG [--lef LEF ...]
"""

import argparse
import math
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map
from draw_unit_placement import BLACK, GLYPH_HEIGHT, OUTLINE, Canvas

WIDTH = 1100
HEIGHT = 560
MARGIN = 14
LEGEND_WIDTH = 214
TEXT_SCALE = 2
RELEASED = (214, 214, 214)
MARK = 3

# Kinds by name and cell, first match wins
KINDS = [
    ("flip-flops",       lambda name, master: master.startswith("sg13g2_sdf"),          (200, 30, 30)),
    ("copied gates",     lambda name, master: "_cell" in name and name.startswith("eco_"), (30, 90, 200)),
    ("clock leaves",     lambda name, master: name.startswith("clkbuf_eco"),           (20, 160, 60)),
    ("reset, scan en",   lambda name, master: name.startswith(("reset_eco", "scan_enable_eco")), (230, 140, 0)),
    ("input buffers",    lambda name, master: name.startswith("input_eco"),            (140, 40, 170)),
    ("repair",           lambda name, master: True,                                    (0, 150, 160)),
]


def main():
    parser = argparse.ArgumentParser(description="Picture of the cells an ECO added.")
    parser.add_argument("start_def", metavar="START")
    parser.add_argument("final_def", metavar="FINAL")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the platform's)")
    arguments = parser.parse_args()

    try:
        start = unit_map.read_def(arguments.start_def, arguments.lef)
        final = unit_map.read_def(arguments.final_def, arguments.lef)
    except unit_map.PlacementError as error:
        print(f"eco cells: {error}", file=sys.stderr)
        sys.exit(1)
    released = {cell.name for cell in start.cells}
    added = [cell for cell in final.cells if cell.name not in released]
    if not added:
        print(f"eco cells: {arguments.final_def} adds no cell to {arguments.start_def}", file=sys.stderr)
        sys.exit(1)

    canvas = Canvas(WIDTH, HEIGHT)
    top = MARGIN + GLYPH_HEIGHT * TEXT_SCALE + 12
    die_x0, die_y0, die_x1, die_y1 = final.die
    scale = min((WIDTH - 3 * MARGIN - LEGEND_WIDTH) / (die_x1 - die_x0),
                (HEIGHT - top - 2 * MARGIN - GLYPH_HEIGHT * TEXT_SCALE - 8) / (die_y1 - die_y0))
    left = MARGIN
    bottom = top + round((die_y1 - die_y0) * scale)

    def box(x0, y0, x1, y1):
        return (left + math.floor((x0 - die_x0) * scale), bottom - math.ceil((y1 - die_y0) * scale),
                left + math.ceil((x1 - die_x0) * scale), bottom - math.floor((y0 - die_y0) * scale))

    for macro in final.macros:
        x0, y0, x1, y1 = box(macro.x, macro.y, macro.x + macro.width, macro.y + macro.height)
        canvas.fill(x0, y0, x1, y1, unit_map.MACRO_COLOUR)
        canvas.outline(x0, y0, x1, y1, OUTLINE)
    for cell in final.cells:
        if cell.name in released:
            canvas.fill(*box(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height), RELEASED)

    # New cells are drawn as marks, since a single cell is under a pixel wide.
    counts = Counter()
    for title, test, colour in KINDS:
        for cell in added:
            if kind_of(cell) != title:
                continue
            counts[title] += 1
            x0, y0, x1, y1 = box(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height)
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            canvas.fill(cx - MARK // 2, cy - MARK // 2, cx + MARK // 2 + 1, cy + MARK // 2 + 1, colour)
    canvas.outline(*box(*final.die), BLACK)

    canvas.text(MARGIN, MARGIN, f"cells added by the ECO, {len(added)} in all", TEXT_SCALE)
    canvas.text(MARGIN, bottom + 8, "grey: released cells, die {:.0f} x {:.0f} um".format(
        die_x1 - die_x0, die_y1 - die_y0), TEXT_SCALE)
    x = WIDTH - MARGIN - LEGEND_WIDTH
    y = top
    swatch = GLYPH_HEIGHT * TEXT_SCALE
    for title, _, colour in KINDS:
        canvas.fill(x, y, x + swatch, y + swatch, colour)
        canvas.outline(x, y, x + swatch, y + swatch, OUTLINE)
        canvas.text(x + swatch + 8, y, f"{title} {counts[title]}", TEXT_SCALE)
        y += swatch + 12
    canvas.write_png(arguments.png_file)
    for title, _, _ in KINDS:
        print(f"{title:24s} {counts[title]:5d}")
    print(f"{'added':24s} {len(added):5d}")


def kind_of(cell):
    for title, test, _ in KINDS:
        if test(cell.name, cell.master):
            return title
    return KINDS[-1][0]


if __name__ == "__main__":
    main()
