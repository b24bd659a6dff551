#!/usr/bin/env python3
# ============================================================================
# report_unit_placement.py : placed area and spread of each unit
# ============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map


def fail(message):
    print(f"unit placement: {message}", file=sys.stderr)
    sys.exit(1)


def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def figures(cells, place):
    xs = sorted(cell.x + cell.width / 2 for cell in cells)
    ys = sorted(cell.y + cell.height / 2 for cell in cells)
    figure = {
        "cells": len(cells),
        "area": sum(cell.width * cell.height for cell in cells),
        "box": (min(cell.x for cell in cells), min(cell.y for cell in cells),
                max(cell.x + cell.width for cell in cells), max(cell.y + cell.height for cell in cells)),
        "central": (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95)),
        "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)),
    }
    if place:
        x0, y0, x1, y1 = place
        inside = sum(1 for cell in cells
                     if x0 <= cell.x + cell.width / 2 <= x1 and y0 <= cell.y + cell.height / 2 <= y1)
        figure["inside"] = inside / len(cells)
        figure["distance"] = math.hypot(figure["centroid"][0] - (x0 + x1) / 2,
                                        figure["centroid"][1] - (y0 + y1) / 2)
    return figure


def box_text(box):
    return "{:.0f},{:.0f} to {:.0f},{:.0f}".format(*box)


def main():
    parser = argparse.ArgumentParser(description="Placement of each rdp unit in a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the platform's)")
    parser.add_argument("--tsv", help="also write the table as TSV")
    arguments = parser.parse_args()

    try:
        design = unit_map.load(arguments.def_file, arguments.lef)
    except unit_map.PlacementError as error:
        fail(str(error))

    # Rows
    members = {}
    for cell in design.cells:
        members.setdefault(design.group.get(cell.name), []).append(cell)
    named = {}
    for cell in design.cells:
        if design.method.get(cell.name) == "name":
            named[design.group[cell.name]] = named.get(design.group[cell.name], 0) + 1

    rows = []
    for unit in unit_map.UNITS:
        rows.append((unit.key, unit.title, unit.region, unit.place))
    for key, title, _, _ in unit_map.EXTRA_GROUPS:
        if members.get(key):
            rows.append((key, title, "", None))
    rows.append((None, "unassigned", "", None))

    # Table
    header = ("unit", "cells", "named", "area (um2)", "box (um)", "central 90% (um)", "centroid (um)",
              "in plan", "to centre (um)", "planned region", "place (um)")
    widths = (26, 6, 6, 11, 20, 20, 13, 8, 14, 28, 20)
    align = "<>>>>>>>><<"

    def line(values):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(values, align, widths)).rstrip()

    lines = [f"Unit placement of {arguments.def_file}",
             "die {:.2f} x {:.2f} um, {} standard cells, {} macros".format(
                 design.die[2] - design.die[0], design.die[3] - design.die[1], len(design.cells), len(design.macros)),
             "", line(header), line(["-" * width for width in widths])]
    tsv = ["\t".join(("unit", "cells", "named", "area_um2", "box_x0", "box_y0", "box_x1", "box_y1",
                      "central_x0", "central_y0", "central_x1", "central_y1", "centroid_x", "centroid_y",
                      "in_plan", "to_centre_um", "region", "place_x0", "place_y0", "place_x1", "place_y1"))]
    empty = []
    for index, (key, title, region, place) in enumerate(rows):
        cells = members.get(key, [])
        if index == len(unit_map.UNITS):
            lines.append(line(["-" * width for width in widths]))
        if not cells:
            if place:
                empty.append(title)
            lines.append(line((title, 0, 0, "-", "-", "-", "-", "-", "-", region or "-",
                               box_text(place) if place else "-")))
            tsv.append("\t".join([key or "unassigned", "0", "0"] + [""] * 13 + [region]
                                  + ([f"{value:.2f}" for value in place] if place else [""] * 4)))
            continue
        figure = figures(cells, place)
        lines.append(line((
            title, figure["cells"], named.get(key, 0), f"{figure['area']:.1f}",
            box_text(figure["box"]), box_text(figure["central"]),
            "{:.0f},{:.0f}".format(*figure["centroid"]),
            f"{100 * figure['inside']:.1f}%" if place else "-",
            f"{figure['distance']:.0f}" if place else "-",
            region or "-", box_text(place) if place else "-")))
        tsv.append("\t".join(str(value) for value in (
            key or "unassigned", figure["cells"], named.get(key, 0), f"{figure['area']:.2f}",
            *(f"{value:.2f}" for value in figure["box"]), *(f"{value:.2f}" for value in figure["central"]),
            *(f"{value:.2f}" for value in figure["centroid"]),
            f"{figure['inside']:.4f}" if place else "", f"{figure['distance']:.1f}" if place else "",
            region, *((f"{value:.2f}" for value in place) if place else ("", "", "", "")))))

    # Assignment
    methods = {}
    for cell in design.cells:
        method = design.method.get(cell.name, "unassigned")
        methods[method] = methods.get(method, 0) + 1
    skipped = sum(design.skipped.values())
    lines += [
        "",
        "Assignment",
        f"  {'standard cells':<40}{len(design.cells):>8}",
        f"  {'by name':<40}{methods.get('name', 0):>8}",
        f"  {'by registers within %d levels' % unit_map.LEVELS:<40}{methods.get('registers', 0):>8}",
        f"  {'by assigned neighbours':<40}{methods.get('neighbours', 0):>8}",
        f"  {'unassigned':<40}{methods.get('unassigned', 0):>8}",
        f"  {'skipped fill, tap and antenna cells':<40}{skipped:>8}",
        f"  {'unplaced':<40}{design.unplaced:>8}",
        "",
        "Registers, clock gates, reset synchronizers, the SRAM pin ties and the",
        "clock tree are assigned by name. Any other cell takes the unit of most of",
        f"the named registers and macros reached within {unit_map.LEVELS} levels of logic, each",
        f"counted 1/level, over nets of at most {unit_map.MAX_NET_CELLS} cells and without clock and scan",
        "pins. A cell that reaches none takes the unit of most of its assigned",
        f"neighbours, in up to {unit_map.NEIGHBOUR_ROUNDS} rounds. The central 90% box spans the 5th to 95th",
        "percentile of the cell centres on each axis, and the centroid is their",
        "mean. In plan is the share of cell centres inside the planned place, and",
        "pair 0's landing registers are planned in the lag array, outside the read",
        "channel.",
    ]

    print("\n".join(lines))
    if arguments.tsv:
        try:
            with open(arguments.tsv, "w") as table:
                table.write("\n".join(tsv) + "\n")
        except OSError as error:
            fail(f"cannot write {arguments.tsv}: {error.strerror}")
    if empty:
        fail(f"no cells in {', '.join(empty)} in {arguments.def_file}")


if __name__ == "__main__":
    main()
