#!/usr/bin/env python3
# ============================================================================
# draw_unit_placement.py : picture of the placed cells by unit
# ============================================================================

import argparse
import math
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map

WIDTH = 1100
HEIGHT = 560
MARGIN = 14
LEGEND_WIDTH = 214
LABEL_CHARACTERS = 16
TEXT_SCALE = 2

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OUTLINE = (60, 60, 60)

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------

# Five columns by seven rows and two rows of descender, the most
# significant of five bits on the left
FONT = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "[": (0x0E, 0x08, 0x08, 0x08, 0x08, 0x08, 0x0E),
    "]": (0x0E, 0x02, 0x02, 0x02, 0x02, 0x02, 0x0E),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "+": (0x00, 0x04, 0x04, 0x1F, 0x04, 0x04, 0x00),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0x00, 0x00, 0x0E, 0x10, 0x10, 0x11, 0x0E),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08),
    "g": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "j": (0x02, 0x00, 0x06, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "n": (0x00, 0x00, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x11, 0x11, 0x1E, 0x10, 0x10),
    "q": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x01),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0x00, 0x00, 0x0E, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "v": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "w": (0x00, 0x00, 0x11, 0x11, 0x15, 0x15, 0x0A),
    "x": (0x00, 0x00, 0x11, 0x0A, 0x04, 0x0A, 0x11),
    "y": (0x00, 0x00, 0x11, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "z": (0x00, 0x00, 0x1F, 0x02, 0x04, 0x08, 0x1F),
}
GLYPH_ADVANCE = 6
GLYPH_HEIGHT = 7


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x1 <= x0 or y1 <= y0:
            return
        span = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def outline(self, x0, y0, x1, y1, colour, dash=0):
        if dash:
            for x in range(x0, x1, 2 * dash):
                self.fill(x, y0, min(x + dash, x1), y0 + 1, colour)
                self.fill(x, y1 - 1, min(x + dash, x1), y1, colour)
            for y in range(y0, y1, 2 * dash):
                self.fill(x0, y, x0 + 1, min(y + dash, y1), colour)
                self.fill(x1 - 1, y, x1, min(y + dash, y1), colour)
            return
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, words, scale, colour=BLACK):
        for character in words:
            glyph = FONT.get(character, FONT[" "])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += GLYPH_ADVANCE * scale

    def write_png(self, path):
        rows = bytearray()
        stride = self.width * 3
        for y in range(self.height):
            rows.append(0)
            rows += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                        + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))


def wrap(label, characters):
    lines = [""]
    for word in label.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > characters:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of the placed rdp cells by unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the platform's)")
    arguments = parser.parse_args()

    try:
        design = unit_map.load(arguments.def_file, arguments.lef)
    except unit_map.PlacementError as error:
        print(f"unit placement: {error}", file=sys.stderr)
        sys.exit(1)

    canvas = Canvas(WIDTH, HEIGHT)
    top = MARGIN + GLYPH_HEIGHT * TEXT_SCALE + 12
    die_x0, die_y0, die_x1, die_y1 = design.die
    scale = min((WIDTH - 3 * MARGIN - LEGEND_WIDTH) / (die_x1 - die_x0),
                (HEIGHT - top - 2 * MARGIN - GLYPH_HEIGHT * TEXT_SCALE - 8) / (die_y1 - die_y0))
    left = MARGIN
    bottom = top + round((die_y1 - die_y0) * scale)

    def box(x0, y0, x1, y1):
        return (left + math.floor((x0 - die_x0) * scale), bottom - math.ceil((y1 - die_y0) * scale),
                left + math.ceil((x1 - die_x0) * scale), bottom - math.floor((y0 - die_y0) * scale))

    # Macros
    for macro in design.macros:
        x0, y0, x1, y1 = box(macro.x, macro.y, macro.x + macro.width, macro.y + macro.height)
        canvas.fill(x0, y0, x1, y1, unit_map.MACRO_COLOUR)
        canvas.outline(x0, y0, x1, y1, OUTLINE)

    # Cells, open ones first so that no unit hides under them
    colours = {unit.key: unit.colour for unit in unit_map.UNITS}
    colours.update({key: colour for key, _, colour, _ in unit_map.EXTRA_GROUPS})
    order = [None] + [key for key, _, _, _ in unit_map.EXTRA_GROUPS] + [unit.key for unit in unit_map.UNITS]
    layers = {key: [] for key in order}
    for cell in design.cells:
        layers[design.group.get(cell.name)].append(cell)
    for key in order:
        colour = colours.get(key, unit_map.UNASSIGNED_COLOUR)
        for cell in layers[key]:
            canvas.fill(*box(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height), colour)

    # Planned regions and die
    regions = {unit.place: unit.region for unit in unit_map.UNITS}
    regions.update({place: name for name, place in unit_map.OTHER_REGIONS})
    for place in regions:
        canvas.outline(*box(*place), BLACK, dash=3)
    canvas.outline(*box(*design.die), BLACK)

    # Title and note
    canvas.text(MARGIN, MARGIN, f"rdp cells by unit, {arguments.def_file}", TEXT_SCALE)
    canvas.text(MARGIN, bottom + 8, "dashed: planned regions, die {:.0f} x {:.0f} um".format(
        die_x1 - die_x0, die_y1 - die_y0), TEXT_SCALE)

    # Legend
    entries = [(unit.title, unit.colour) for unit in unit_map.UNITS]
    entries += [(title, colour) for key, title, colour, _ in unit_map.EXTRA_GROUPS if layers[key]]
    entries += [("unassigned", unit_map.UNASSIGNED_COLOUR), ("SRAM macros", unit_map.MACRO_COLOUR)]
    x = WIDTH - MARGIN - LEGEND_WIDTH
    y = top
    swatch = GLYPH_HEIGHT * TEXT_SCALE
    for title, colour in entries:
        canvas.fill(x, y, x + swatch, y + swatch, colour)
        canvas.outline(x, y, x + swatch, y + swatch, OUTLINE)
        for line in wrap(title, LABEL_CHARACTERS):
            canvas.text(x + swatch + 8, y, line, TEXT_SCALE)
            y += swatch + 6
        y += 6

    try:
        canvas.write_png(arguments.png_file)
    except OSError as error:
        print(f"unit placement: cannot write {arguments.png_file}: {error.strerror}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
