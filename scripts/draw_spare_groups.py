#!/usr/bin/env python3
# ============================================================================
# draw_spare_groups.py : picture of the spare groups over the layout
# ============================================================================
"""Draws the cells of a DEF in grey, the SRAMs, and each spare group as a
red mark with its number and the 200 um reach of its centre as a dotted
diamond.

usage: draw_spare_groups.py DEF PNG [--lef LEF ...]
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map
from draw_unit_placement import BLACK, GLYPH_HEIGHT, OUTLINE, Canvas

WIDTH = 1100
HEIGHT = 600
MARGIN = 14
TEXT_SCALE = 2
CELLS = (214, 214, 214)
GROUP = (200, 30, 30)
USED = (30, 60, 200)
REACH = (230, 140, 140)
REACH_UM = 200.0
SPARE = re.compile(r"spare_([0-9]+)_")


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare groups.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the platform's)")
    parser.add_argument("--used", type=int, nargs="+", default=[],
                        help="groups that a change uses, drawn in blue without their reach")
    arguments = parser.parse_args()

    try:
        design = unit_map.read_def(arguments.def_file, arguments.lef)
    except unit_map.PlacementError as error:
        print(f"spare groups: {error}", file=sys.stderr)
        sys.exit(1)

    groups = {}
    for cell in design.cells:
        match = SPARE.match(cell.name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(cell)
    if not groups:
        print(f"spare groups: {arguments.def_file} holds no spare cell", file=sys.stderr)
        sys.exit(1)

    canvas = Canvas(WIDTH, HEIGHT)
    top = MARGIN + GLYPH_HEIGHT * TEXT_SCALE + 12
    die_x0, die_y0, die_x1, die_y1 = design.die
    scale = min((WIDTH - 2 * MARGIN) / (die_x1 - die_x0),
                (HEIGHT - top - 2 * MARGIN - GLYPH_HEIGHT * TEXT_SCALE - 8) / (die_y1 - die_y0))
    left = MARGIN
    bottom = top + round((die_y1 - die_y0) * scale)

    def point(x, y):
        return left + round((x - die_x0) * scale), bottom - round((y - die_y0) * scale)

    def box(x0, y0, x1, y1):
        return (left + math.floor((x0 - die_x0) * scale), bottom - math.ceil((y1 - die_y0) * scale),
                left + math.ceil((x1 - die_x0) * scale), bottom - math.floor((y0 - die_y0) * scale))

    for macro in design.macros:
        x0, y0, x1, y1 = box(macro.x, macro.y, macro.x + macro.width, macro.y + macro.height)
        canvas.fill(x0, y0, x1, y1, unit_map.MACRO_COLOUR)
        canvas.outline(x0, y0, x1, y1, OUTLINE)
    for cell in design.cells:
        if not SPARE.match(cell.name):
            canvas.fill(*box(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height), CELLS)

    # Reach of each group, as dots on its diamond inside the die
    centres = {}
    for number, cells in groups.items():
        x0 = min(cell.x for cell in cells)
        y0 = min(cell.y for cell in cells)
        x1 = max(cell.x + cell.width for cell in cells)
        y1 = max(cell.y + cell.height for cell in cells)
        centres[number] = ((x0 + x1) / 2, (y0 + y1) / 2, (x0, y0, x1, y1))
    for number, (cx, cy, _) in centres.items():
        if number in arguments.used:
            continue
        for step in range(0, 400, 4):
            along = step / 100.0 * REACH_UM
            for dx, dy in ((along, REACH_UM - along), (along - REACH_UM, -along),
                           (REACH_UM - along, -along), (-along, REACH_UM - along)):
                x, y = cx + dx, cy + dy
                if die_x0 <= x <= die_x1 and die_y0 <= y <= die_y1 and step % 8 == 0:
                    px, py = point(x, y)
                    canvas.fill(px, py, px + 1, py + 1, REACH)

    for number, (cx, cy, outline) in sorted(centres.items()):
        x0, y0, x1, y1 = box(*outline)
        px, py = point(cx, cy)
        colour = USED if number in arguments.used else GROUP
        canvas.fill(px - 3, py - 3, px + 4, py + 4, colour)
        canvas.text(px + 6, py - GLYPH_HEIGHT, str(number), 1, colour)
    canvas.outline(*box(*design.die), BLACK)

    cells = sum(len(cells) for cells in groups.values())
    used = f", groups {' '.join(str(number) for number in arguments.used)} used (blue)" if arguments.used else ""
    canvas.text(MARGIN, MARGIN, f"spare groups: {len(groups)} groups, {cells} cells, with their 200 um reach{used}",
                TEXT_SCALE)
    canvas.text(MARGIN, bottom + 8, "light grey: cells, dark grey: SRAMs, red: spare group centres, die {:.0f} x {:.0f} um".format(
        die_x1 - die_x0, die_y1 - die_y0), TEXT_SCALE)
    canvas.write_png(arguments.png_file)
    print(f"spare groups: {len(groups)} groups, {cells} cells drawn in {arguments.png_file}")


if __name__ == "__main__":
    main()
