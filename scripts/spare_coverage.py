#!/usr/bin/env python3
# ============================================================================
# spare_coverage.py : reach of spare groups over every standard cell
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

SPARE_CELLS = {
    "inv_0":  "sg13g2_inv_1",
    "inv_1":  "sg13g2_inv_1",
    "buf_0":  "sg13g2_buf_4",
    "nand_0": "sg13g2_nand2_1",
    "nor_0":  "sg13g2_nor2_1",
    "mux_0":  "sg13g2_mux2_1",
    "aoi_0":  "sg13g2_a21oi_1",
    "oai_0":  "sg13g2_o21ai_1",
    "flop_0": "sg13g2_sdfrbpq_1",
    "tie_0":  "sg13g2_tielo",
    "tie_1":  "sg13g2_tielo",
    "tie_2":  "sg13g2_tielo",
}

SPARE_NAME = re.compile(r"spare_(0|[1-9][0-9]*)_([a-z]+_[0-9]+)")
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|;|(?:\\.|[^\s\\;])+')
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
WORST_LISTED = 10


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def default_lef():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "ihp-sg13g2")
    return os.path.join(platform, "lef", "sg13g2_stdcell.lef")


# ============================================================================
# LEF sizes
# ============================================================================

def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif macro and words[0] == "SIZE":
                if len(words) < 5 or words[2] != "BY" or words[4] != ";":
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                if macro not in sizes:
                    raise InputError(f"{path}:{number}: macro {macro} has no SIZE")
                macro = None
        if macro:
            raise InputError(f"{path}: macro {macro} not ended")
    if not sizes:
        raise InputError(f"no macro sizes in {' '.join(paths)}")
    return sizes


# ============================================================================
# DEF header and components
# ============================================================================

class Component:
    __slots__ = ("name", "master", "x", "y", "orientation", "first_line", "last_line")


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = []
        self.header_line = None
        self.end_line = None


def statement_tokens(lines, start, path):
    tokens = []
    index = start
    while index < len(lines):
        tokens += TOKEN.findall(lines[index])
        if tokens and tokens[-1] == ";":
            return tokens, index
        if ";" in tokens:
            raise InputError(f"{path}:{index + 1}: text after ';'")
        index += 1
    raise InputError(f"{path}:{start + 1}: statement not ended before the end of the file")


def read_component(tokens, path, first, last):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{path}:{first + 1}: cannot parse component '{' '.join(tokens)}'")
    component = Component()
    component.name, component.master = tokens[1], tokens[2]
    component.x = component.y = component.orientation = None
    component.first_line, component.last_line = first, last
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or tokens[index + 1] == ";":
            raise InputError(f"{path}:{first + 1}: cannot parse component {component.name} at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            point = tokens[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise InputError(f"{path}:{first + 1}: cannot parse the placement of {component.name}")
            try:
                component.x, component.y = int(point[1]), int(point[2])
            except ValueError:
                raise InputError(f"{path}:{first + 1}: cannot parse the placement of {component.name}")
            component.orientation = point[4]
            index += 5
        else:
            while tokens[index] not in ("+", ";"):
                index += 1
    return component


def read_def(path, lines):
    design = Design()
    seen = set()
    declared = None
    index = 0
    while index < len(lines):
        text = lines[index].lstrip()
        if not text.startswith(("UNITS", "DIEAREA", "COMPONENTS", "END")):
            index += 1
            continue
        word = text.split(None, 1)[0]

        if word == "UNITS":
            tokens, last = statement_tokens(lines, index, path)
            if len(tokens) != 5 or tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                raise InputError(f"{path}:{index + 1}: cannot parse '{' '.join(tokens)}'")
            design.units = int(tokens[3])
            index = last + 1

        elif word == "DIEAREA":
            tokens, last = statement_tokens(lines, index, path)
            body = tokens[1:-1]
            if len(body) < 8 or len(body) % 4:
                raise InputError(f"{path}:{index + 1}: cannot parse '{' '.join(tokens)}'")
            points = []
            for start in range(0, len(body), 4):
                group = body[start:start + 4]
                try:
                    if group[0] != "(" or group[3] != ")":
                        raise ValueError
                    points.append((int(group[1]), int(group[2])))
                except ValueError:
                    raise InputError(f"{path}:{index + 1}: cannot parse '{' '.join(tokens)}'")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            index = last + 1

        elif word == "COMPONENTS":
            if design.header_line is not None:
                raise InputError(f"{path}:{index + 1}: second COMPONENTS section")
            tokens = TOKEN.findall(text)
            if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
                raise InputError(f"{path}:{index + 1}: cannot parse '{text.strip()}'")
            declared = int(tokens[1])
            design.header_line = index
            index += 1
            while True:
                if index >= len(lines):
                    raise InputError(f"{path}: COMPONENTS section not ended")
                text = lines[index].strip()
                if not text or text.startswith("#"):
                    index += 1
                    continue
                if text.split() == ["END", "COMPONENTS"]:
                    break
                tokens, last = statement_tokens(lines, index, path)
                component = read_component(tokens, path, index, last)
                if component.name in seen:
                    raise InputError(f"{path}:{index + 1}: component {component.name} given twice")
                seen.add(component.name)
                design.components.append(component)
                index = last + 1
            if len(design.components) != declared:
                raise InputError(f"{path}: COMPONENTS declares {declared}, section holds {len(design.components)}")
            design.end_line = index
            index += 1

        elif text.split()[:2] == ["END", "DESIGN"]:
            break
        else:
            index += 1
    else:
        raise InputError(f"{path}: no END DESIGN, file truncated")

    for field, keyword in ((design.units, "UNITS"), (design.die, "DIEAREA"), (design.header_line, "COMPONENTS")):
        if field is None:
            raise InputError(f"{path}: no {keyword}")
    return design


# ============================================================================
# Coverage
# ============================================================================

class Result:
    def __init__(self):
        self.reasons = []
        self.groups = {}
        self.complete = []
        self.centres = []
        self.incomplete = []
        self.stray = []
        self.spare_cells = 0
        self.spare_area = 0.0
        self.checked = 0
        self.beyond = 0
        self.worst = []
        self.orphans = {}
        self.summary = ""


def box(component, sizes, units):
    width, height = sizes[component.master]
    width, height = round(width * units), round(height * units)
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def measure(design, sizes, max_um, path):
    result = Result()
    units = design.units
    limit = round(2 * max_um * units)
    die_x0, die_y0, die_x1, die_y1 = design.die

    # Cells and spare groups
    cells = []
    for component in design.components:
        name = unescape(component.name)
        spare = name.startswith("spare_")
        if not (spare or component.master.startswith("sg13g2_")):
            continue
        if component.master not in sizes:
            raise InputError(f"{path}: component {component.name} of unknown master {component.master}")
        if component.orientation is None:
            raise InputError(f"{path}: component {component.name} is not placed")
        x0, y0, x1, y1 = box(component, sizes, units)
        if x0 < die_x0 or y0 < die_y0 or x1 > die_x1 or y1 > die_y1:
            raise InputError(f"{path}: component {component.name} lies outside the die area")
        if spare:
            result.spare_cells += 1
            width, height = sizes[component.master]
            result.spare_area += width * height
            match = SPARE_NAME.fullmatch(name)
            if match:
                members = result.groups.setdefault(int(match.group(1)), {})
                members[match.group(2)] = (component.master, (x0, y0, x1, y1))
            else:
                result.stray.append(component.name)
        if component.master.startswith("sg13g2_") and not component.master.startswith("sg13g2_fill_"):
            cells.append((component.name, component.master, x0 + x1, y0 + y1))
    result.checked = len(cells)

    # Complete groups and their centres
    centres = []
    for number in sorted(result.groups):
        members = result.groups[number]
        if {kind: master for kind, (master, _) in members.items()} == SPARE_CELLS:
            boxes = [bounds for _, bounds in members.values()]
            centres.append((number,
                            min(b[0] for b in boxes) + max(b[2] for b in boxes),
                            min(b[1] for b in boxes) + max(b[3] for b in boxes)))
            result.complete.append(number)
        else:
            result.incomplete.append(number)
    result.centres = centres

    # Nearest and second-nearest centre of every cell, in doubled units
    distances = []
    orphans = dict.fromkeys(result.complete, 0)
    for name, master, x, y in cells:
        best = second = None
        nearest = None
        for number, centre_x, centre_y in centres:
            distance = abs(x - centre_x) + abs(y - centre_y)
            if best is None or distance < best:
                best, second, nearest = distance, best, number
            elif second is None or distance < second:
                second = distance
        if best is None:
            distances.append((None, name, master, x, y, None))
            continue
        distances.append((best, name, master, x, y, nearest))
        if best <= limit and (second is None or second > limit):
            orphans[nearest] += 1
    result.orphans = orphans
    if centres:
        result.beyond = sum(1 for entry in distances if entry[0] > limit)
        distances.sort(key=lambda entry: entry[0], reverse=True)
    else:
        result.beyond = len(distances)
    result.worst = distances[:WORST_LISTED]

    # Verdict
    if not result.complete:
        result.reasons.append("no complete group")
    if result.incomplete:
        result.reasons.append("incomplete group")
    if result.stray:
        result.reasons.append("spare name without group")
    if result.beyond:
        result.reasons.append(f"cells beyond {max_um:g} um")

    incomplete = f" ({' '.join(str(number) for number in result.incomplete)})" if result.incomplete else ""
    stray = f", {len(result.stray)} spare names without group (first {result.stray[0]})" if result.stray else ""
    if result.worst and result.worst[0][0] is not None:
        worst = f"worst {um(result.worst[0][0], units):.1f} um at {result.worst[0][1]}"
    else:
        worst = "worst none (no group)"
    verdict = "PASS" if not result.reasons else f"FAIL ({', '.join(result.reasons)})"
    result.summary = (f"spare_coverage: {verdict}, {len(result.complete)} complete groups, "
                      f"{len(result.incomplete)} incomplete groups{incomplete}{stray}, "
                      f"{result.spare_cells} spare cells, {result.spare_area:.1f} um2 spare area, "
                      f"{result.checked} cells checked, {worst}, "
                      f"{result.beyond} cells beyond {max_um:g} um")
    return result


def um(doubled, units):
    return doubled / (2.0 * units)


def check(path, sizes, max_um):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = read_def(path, lines)
    return design, lines, measure(design, sizes, max_um, path)


# ============================================================================
# Report
# ============================================================================

def write_report(report, path, max_um, design, result, error=None):
    lines = [f"Spare coverage of {path}, limit {max_um:g} um (Manhattan)", ""]
    if error:
        lines.append(f"spare_coverage: FAIL, {error}")
    else:
        units = design.units
        lines += ["Groups", "",
                  f"{'group':>6}  {'centre x (um)':>14}  {'centre y (um)':>14}  {'cells':>5}  status"]
        centres = {number: (x, y) for number, x, y in result.centres}
        for number in sorted(result.groups):
            count = len(result.groups[number])
            if number in centres:
                x, y = centres[number]
                lines.append(f"{number:>6}  {um(x, units):>14.2f}  {um(y, units):>14.2f}  {count:>5}  complete")
            else:
                lines.append(f"{number:>6}  {'-':>14}  {'-':>14}  {count:>5}  incomplete")
        lines += ["", "Worst cells", "",
                  f"{'distance (um)':>13}  {'x (um)':>9}  {'y (um)':>9}  {'group':>5}  {'cell':<18}  instance"]
        for distance, name, master, x, y, nearest in result.worst:
            shown = "-" if distance is None else f"{um(distance, units):.2f}"
            group = "-" if nearest is None else str(nearest)
            lines.append(f"{shown:>13}  {um(x, units):>9.2f}  {um(y, units):>9.2f}  {group:>5}  {master:<18}  {name}")
        lines += ["", result.summary]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Self-test
# ============================================================================

def interior_groups(result):
    interior = []
    for number, x, y in result.centres:
        others = [(ox, oy) for other, ox, oy in result.centres if other != number]
        if (any(ox < x for ox, _ in others) and any(ox > x for ox, _ in others)
                and any(oy < y for _, oy in others) and any(oy > y for _, oy in others)):
            interior.append(number)
    return interior


def write_lines(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def without_components(design, lines, names):
    dropped = set()
    kept = len(design.components)
    for component in design.components:
        if unescape(component.name) in names:
            dropped.update(range(component.first_line, component.last_line + 1))
            kept -= 1
    result = [line for index, line in enumerate(lines) if index not in dropped]
    result[design.header_line] = f"COMPONENTS {kept} ;"
    return result


def selftest(path, sizes, max_um, report):
    prefix = "spare_coverage selftest:"
    try:
        design, lines, good = check(path, sizes, max_um)
    except InputError as error:
        print(f"{prefix} good DEF {path}: spare_coverage: FAIL, {error}")
        print(f"{prefix} FAIL, the good DEF does not pass")
        return 1
    if report:
        write_report(report, path, max_um, design, good)
    print(f"{prefix} good DEF {path}: {good.summary}")
    if good.reasons:
        print(f"{prefix} FAIL, the good DEF does not pass")
        return 1

    interior = interior_groups(good)
    if not interior:
        print(f"{prefix} FAIL, no complete group has other groups on both sides in x and y")
        return 1
    removed = max(interior, key=lambda number: (good.orphans[number], -number))
    first = good.complete[0]
    cut = (design.header_line + design.end_line) // 2

    cases = [
        (f"(a) interior group {removed} removed, {good.orphans[removed]} cells left with no group in reach",
         without_components(design, lines, {f"spare_{removed}_{kind}" for kind in SPARE_CELLS}),
         f"cells beyond {max_um:g} um"),
        (f"(b) spare_{first}_nor_0 removed",
         without_components(design, lines, {f"spare_{first}_nor_0"}),
         "incomplete group"),
        (f"(c) truncated at line {cut + 1}, inside COMPONENTS",
         lines[:cut],
         "input error"),
    ]

    failed = 0
    with tempfile.TemporaryDirectory(prefix="spare_coverage_") as folder:
        for title, bad_lines, expected in cases:
            bad_path = write_lines(folder, "bad.def", bad_lines)
            try:
                _, _, bad = check(bad_path, sizes, max_um)
                given, reasons = bad.summary, bad.reasons
            except InputError as error:
                given, reasons = f"spare_coverage: FAIL, {error}", ["input error"]
            if expected in reasons:
                print(f"{prefix} {title}: failed as it must: {given}")
                failed += 1
            elif reasons:
                print(f"{prefix} {title}: failed, but not for {expected}: {given}")
            else:
                print(f"{prefix} {title}: passed, which is wrong: {given}")

    if failed != len(cases):
        print(f"{prefix} FAIL, {len(cases) - failed} of {len(cases)} bad inputs not refused as expected")
        return 1
    print(f"{prefix} PASS, good DEF passed and {failed} of {len(cases)} bad inputs failed")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Check that every standard cell of a DEF lies within reach of a complete spare group.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--max-um", type=float, default=200.0)
    parser.add_argument("--report", default=None)
    parser.add_argument("--lef", action="append", default=None,
                        help="cell LEF (repeatable; default $PLATFORM_DIR/lef/sg13g2_stdcell.lef)")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.max_um <= 0:
        parser.error("--max-um must be positive")

    try:
        sizes = read_sizes(args.lef or [default_lef()])
    except InputError as error:
        print(f"spare_coverage: FAIL, {error}")
        return 1

    if args.selftest:
        return selftest(args.def_file, sizes, args.max_um, args.report)

    try:
        design, _, result = check(args.def_file, sizes, args.max_um)
    except InputError as error:
        print(f"spare_coverage: FAIL, {error}")
        if args.report:
            write_report(args.report, args.def_file, args.max_um, None, None, error)
        return 1
    if args.report:
        write_report(args.report, args.def_file, args.max_um, design, result)
    print(result.summary)
    return 1 if result.reasons else 0


if __name__ == "__main__":
    sys.exit(main())
