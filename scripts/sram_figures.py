#!/usr/bin/env python3
# ============================================================================
# sram_figures.py : kit figures of the single-port SRAM macros
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

SAMPLE_MACROS = ("64x64", "256x64", "512x64", "1024x64")
SUM_MACRO = "256x48"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
INPUTS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BM")
REQUIRED_INPUTS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN")
FLIP_FLOP = "sg13g2_sdfrbpq_1"
STDCELL_SLOW = "sg13g2_stdcell_slow_1p08V_125C.lib"
DERATE = 1.05
PERIOD = 7.5
UNCERTAINTY = 0.225


def cell_name(size):
    return f"RM_IHPSG13_1P_{size}_c2_bm_bist"


def fail(message):
    print(f"sram_figures: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

PUNCTUATION = set("(){}:;,")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.name = arguments[0] if arguments else ""
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[(){}:;,]|(?:[^\s(){}:;,"\[]|\[[^\]\s]*\])+|\s+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.isspace() or token.startswith("\\"):
            continue
        yield token
    yield None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# The kit's SRAM models leave out the semicolon after some attributes
# (when, sdf_cond), so a simple attribute ends after its one value token.
def read_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    stream = tokens(text)
    root = Group("file", [path])
    stack = [root]
    pending = next(stream)
    while pending is not None:
        token, pending = pending, next(stream)
        if token == ";":
            continue
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if token in PUNCTUATION:
            fail(f"{path}: unexpected '{token}'")

        if pending == ":":
            value = next(stream)
            if value is None or value in PUNCTUATION:
                fail(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = unquote(value)
            pending = next(stream)
            continue

        if pending != "(":
            fail(f"{path}: cannot read the statement at '{token}'")
        arguments = []
        pending = next(stream)
        while pending != ")":
            if pending is None or pending in PUNCTUATION - {","}:
                fail(f"{path}: unclosed argument list of {token}")
            if pending != ",":
                arguments.append(unquote(pending))
            pending = next(stream)
        pending = next(stream)
        if pending == "{":
            group = Group(token, arguments)
            stack[-1].children.append(group)
            stack.append(group)
            pending = next(stream)
        else:
            stack[-1].attributes[token] = arguments

    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open at the end")
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def find_cell(library, name, path):
    cells = [cell for cell in library.groups("cell") if cell.name == name]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {name}")
    return cells[0]


def numbers(arguments, what):
    if not isinstance(arguments, list):
        arguments = [arguments]
    found = []
    for argument in arguments:
        for field in argument.split(","):
            try:
                found.append(float(field))
            except ValueError:
                fail(f"{what}: '{field.strip()}' is not a number")
    return found


class Table:
    def __init__(self, group, templates, what):
        template = templates.get(group.name)
        if template is None:
            fail(f"{what}: {group.kind} names the unknown template '{group.name}'")
        self.variables = []
        self.indexes = []
        for axis in ("1", "2"):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                continue
            index = group.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}"))
            if index is None:
                fail(f"{what}: {group.kind} has no index_{axis}")
            self.variables.append(variable)
            self.indexes.append(numbers(index, f"{what} index_{axis}"))
        if not self.indexes:
            fail(f"{what}: template '{group.name}' has no variables")
        if "values" not in group.attributes:
            fail(f"{what}: {group.kind} has no values")
        self.values = numbers(group.attributes["values"], f"{what} values")
        expected = 1
        for index in self.indexes:
            expected *= len(index)
        if len(self.values) != expected or not self.values:
            fail(f"{what}: {group.kind} has {len(self.values)} values for {expected} index points")

    # Value at the smallest breakpoint of every axis
    def corner_value(self):
        position = 0
        for axis, index in enumerate(self.indexes):
            stride = 1
            for later in self.indexes[axis + 1:]:
                stride *= len(later)
            position += index.index(min(index)) * stride
        return self.values[position]

    # Values with one variable at its smallest breakpoint, the others free
    def values_at_smallest(self, variable):
        if variable not in self.variables:
            fail(f"table has no variable {variable}")
        axis = self.variables.index(variable)
        stride = 1
        for later in self.indexes[axis + 1:]:
            stride *= len(later)
        count = len(self.indexes[axis])
        chosen = self.indexes[axis].index(min(self.indexes[axis]))
        return [value for position, value in enumerate(self.values) if (position // stride) % count == chosen]

    def smallest_point(self):
        return {variable: min(index) for variable, index in zip(self.variables, self.indexes)}


def templates_of(library):
    return {group.name: group for group in library.groups("lu_table_template")}


# Timing groups of a pin, a bus or the bus's member pins
def timing_groups(cell, pin):
    found = []
    for group in cell.children:
        if group.kind not in ("pin", "bus") or not re.fullmatch(rf"{pin}(\[[0-9:]+\])?", group.name):
            continue
        found.extend(group.groups("timing"))
        for member in group.groups("pin"):
            found.extend(member.groups("timing"))
    return found


def has_pin(cell, pin):
    return any(group.kind in ("pin", "bus") and re.fullmatch(rf"{pin}(\[[0-9:]+\])?", group.name)
               for group in cell.children)


def arc_tables(cell, templates, pin, related, timing_type, kinds, what):
    tables = []
    for timing in timing_groups(cell, pin):
        if timing.attributes.get("related_pin") != related or timing.attributes.get("timing_type") != timing_type:
            continue
        for kind in kinds:
            for group in timing.groups(kind):
                tables.append(Table(group, templates, f"{what} {pin} {timing_type}"))
    if not tables:
        fail(f"{what}: no {'/'.join(kinds)} table of {pin} {timing_type} against {related}")
    return tables


# ----------------------------------------------------------------------------
# Macro figures
# ----------------------------------------------------------------------------

def read_lef(path, name):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no MACRO {name}")
    sizes = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if len(sizes) != 1:
        fail(f"{path}: {len(sizes)} SIZE statements in MACRO {name}")
    try:
        width, height = float(sizes[0][0]), float(sizes[0][1])
    except ValueError:
        fail(f"{path}: cannot read SIZE {sizes[0][0]} BY {sizes[0][1]}")
    if width <= 0 or height <= 0:
        fail(f"{path}: SIZE {width} BY {height}")
    return width, height


def macro_figures(platform, size):
    name = cell_name(size)
    figures = {"name": name}
    figures["width"], figures["height"] = read_lef(os.path.join(platform, "lef", f"{name}.lef"), name)

    for corner, suffix in CORNERS.items():
        path = os.path.join(platform, "lib", f"{name}_{suffix}.lib")
        library = read_liberty(path)
        templates = templates_of(library)
        cell = find_cell(library, name, path)
        what = os.path.basename(path)

        try:
            area = float(cell.attributes["area"])
        except (KeyError, ValueError):
            fail(f"{what}: no readable area of {name}")
        figures.setdefault("liberty_area", {})[corner] = area

        delays = {}
        for kind in ("cell_rise", "cell_fall"):
            tables = arc_tables(cell, templates, "A_DOUT", "A_CLK", "rising_edge", (kind,), what)
            if len(tables) != 1:
                fail(f"{what}: {len(tables)} {kind} tables of A_CLK to A_DOUT")
            delays[kind] = tables[0]
        figures.setdefault("delay", {})[corner] = delays

        constraints = {}
        for pin in INPUTS:
            if not has_pin(cell, pin):
                if pin in REQUIRED_INPUTS:
                    fail(f"{what}: no pin {pin}")
                constraints[pin] = None
                continue
            constraints[pin] = {}
            for check in ("setup_rising", "hold_rising"):
                tables = arc_tables(cell, templates, pin, "A_CLK", check, ("rise_constraint", "fall_constraint"), what)
                constraints[pin][check] = (max(max(table.values) for table in tables),
                                           max(table.corner_value() for table in tables))
        figures.setdefault("constraints", {})[corner] = constraints

        clock = {}
        for timing in timing_groups(cell, "A_CLK"):
            kind = timing.attributes.get("timing_type")
            if timing.attributes.get("related_pin") not in (None, "A_CLK"):
                continue
            if kind == "minimum_period":
                for group in timing.groups("rise_constraint") + timing.groups("fall_constraint"):
                    clock.setdefault("period", []).extend(Table(group, templates, f"{what} A_CLK {kind}").values)
            elif kind == "min_pulse_width":
                for group, level in ((timing.groups("rise_constraint"), "high"), (timing.groups("fall_constraint"), "low")):
                    for table in group:
                        clock.setdefault(level, []).extend(Table(table, templates, f"{what} A_CLK {kind}").values)
        for pin in cell.groups("pin"):
            if pin.name != "A_CLK":
                continue
            for attribute, key in (("min_period", "period"), ("min_pulse_width_high", "high"),
                                   ("min_pulse_width_low", "low")):
                if attribute in pin.attributes:
                    clock.setdefault(key, []).extend(numbers(pin.attributes[attribute], f"{what} A_CLK {attribute}"))
        figures.setdefault("clock", {})[corner] = clock

    figures["lef_area"] = figures["width"] * figures["height"]
    areas = set(figures["liberty_area"].values())
    if len(areas) != 1:
        fail(f"{name}: the corners give different areas {sorted(areas)}")
    figures["liberty_area"] = areas.pop()
    return figures


def flip_flop_setup(platform):
    path = os.path.join(platform, "lib", STDCELL_SLOW)
    library = read_liberty(path)
    templates = templates_of(library)
    cell = find_cell(library, FLIP_FLOP, path)
    found = {}
    for kind in ("rise_constraint", "fall_constraint"):
        tables = arc_tables(cell, templates, "D", "CLK", "setup_rising", (kind,), STDCELL_SLOW)
        if len(tables) != 1:
            fail(f"{STDCELL_SLOW}: {len(tables)} {kind} tables of {FLIP_FLOP} D setup")
        found[kind] = tables[0]
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def span_of(values):
    return f"{min(values):.4f} to {max(values):.4f}"


def span(table):
    return span_of(table.values)


def clock_text(clock, keys):
    parts = []
    for key in keys:
        if key not in clock:
            continue
        low, high = min(clock[key]), max(clock[key])
        value = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
        parts.append(value if key == "period" else f"{value} {key}")
    return ", ".join(parts) if parts else "not given"


def report(platform):
    sizes = SAMPLE_MACROS + (SUM_MACRO,)
    macros = {size: macro_figures(platform, size) for size in sizes}
    setup = flip_flop_setup(platform)

    rows = []
    rows.append(("LEF size, width x height (um)", [f"{m['width']:.2f} x {m['height']:.2f}" for m in macros.values()]))
    rows.append(("LEF area (um2)", [f"{m['lef_area']:,.2f}" for m in macros.values()]))
    rows.append(("Liberty area (um2)", [f"{m['liberty_area']:,.2f}" for m in macros.values()]))
    rows.append(None)

    for corner in CORNERS:
        for kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            rows.append((f"A_CLK to A_DOUT {edge}, {corner}, all (ns)",
                         [span(m["delay"][corner][kind]) for m in macros.values()]))
    for kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
        rows.append((f"A_CLK to A_DOUT {edge}, slow, fastest clock (ns)",
                     [span_of(m["delay"]["slow"][kind].values_at_smallest("input_net_transition"))
                      for m in macros.values()]))
    for kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
        rows.append((f"A_CLK to A_DOUT {edge}, slow, first (ns)",
                     [f"{m['delay']['slow'][kind].corner_value():.4f}" for m in macros.values()]))
    rows.append(None)

    for check, label in (("setup_rising", "Setup"), ("hold_rising", "Hold")):
        for corner in ("slow", "fast"):
            for pin in INPUTS:
                values = []
                for m in macros.values():
                    found = m["constraints"][corner][pin]
                    values.append("absent" if found is None else f"{found[check][0]:.4f} ({found[check][1]:.4f})")
                rows.append((f"{label} {pin}, {corner} (ns)", values))
    rows.append(None)

    for corner in ("slow", "fast"):
        rows.append((f"A_CLK min period, {corner} (ns)",
                     [clock_text(m["clock"][corner], ("period",)) for m in macros.values()]))
        rows.append((f"A_CLK min pulse width, {corner} (ns)",
                     [clock_text(m["clock"][corner], ("high", "low")) for m in macros.values()]))
    rows.append(None)

    landing = max(table.corner_value() for table in setup.values())
    available = PERIOD - UNCERTAINTY
    reads = []
    for m in macros.values():
        delay = max(m["delay"]["slow"][kind].corner_value() for kind in ("cell_rise", "cell_fall"))
        reads.append(f"{DERATE * delay + landing:.4f}")
    rows.append((f"Read: {DERATE:.2f} x first + setup (ns)", reads))
    rows.append((f"Margin against {available:.3f} ns", [f"{available - float(read):+.4f}" for read in reads]))

    label_width = max(len(row[0]) for row in rows if row) + 2
    widths = [max(len(size), max(len(row[1][column]) for row in rows if row)) + 2
              for column, size in enumerate(sizes)]
    rule = "-" * (label_width + sum(widths))
    lines = [rule, "Figure".ljust(label_width) + "".join(size.ljust(width) for size, width in zip(sizes, widths)), rule]
    for row in rows:
        if row is None:
            lines.append("")
            continue
        lines.append(row[0].ljust(label_width) + "".join(value.ljust(width) for value, width in zip(row[1], widths)))
    lines.append(rule)

    first = macros[SAMPLE_MACROS[0]]["delay"]["slow"]["cell_rise"].smallest_point()
    lines.append("Macros are " + ", ".join(m["name"] for m in macros.values()) + ".")
    lines.append("First: the table's value at the smallest index point, "
                 + ", ".join(f"{variable} {value:g}" for variable, value in first.items()) + ".")
    lines.append("All: smallest to largest value of the table over every index point.")
    lines.append("Fastest clock: smallest to largest value over the loads at the smallest input_net_transition.")
    lines.append("Setup and hold: largest value of the rise and fall constraint tables of the pin against A_CLK,")
    lines.append("  and in parentheses the larger of the two at the tables' smallest index point.")
    lines.append("")

    rise, fall = setup["rise_constraint"], setup["fall_constraint"]
    point = ", ".join(f"{variable} {value:g}" for variable, value in rise.smallest_point().items())
    lines.append(f"Landing flip-flop {FLIP_FLOP}, D setup against CLK, slow ({STDCELL_SLOW})")
    lines.append(f"  rise {rise.corner_value():.4f} ns, fall {fall.corner_value():.4f} ns at {point}")
    lines.append(f"  rise {span(rise)} ns, fall {span(fall)} ns over the table")
    lines.append(f"  the read rows above add {landing:.4f} ns and compare with {PERIOD} ns less {UNCERTAINTY} ns uncertainty")
    lines.append("")

    sums = (
        ("Release 1.6 sample store, 6 x 256x64", {"256x64": 6}),
        ("Derivative sample store, 2 x 512x64 + 2 x 64x64", {"512x64": 2, "64x64": 2}),
        ("Two pairs of 512x64, 4 x 512x64", {"512x64": 4}),
        ("One pair of 1024x64, 2 x 1024x64", {"1024x64": 2}),
        ("Release 1.6 all macros, + 2 x 256x48", {"256x64": 6, SUM_MACRO: 2}),
        ("Derivative all macros, + 2 x 256x48", {"512x64": 2, "64x64": 2, SUM_MACRO: 2}),
    )
    sum_width = max(len(label) for label, _ in sums) + 2
    lines.append(rule)
    lines.append("Macro area sum".ljust(sum_width) + "LEF (um2)".ljust(16) + "Liberty (um2)")
    lines.append(rule)
    totals = {}
    for label, counts in sums:
        lef = sum(count * macros[size]["lef_area"] for size, count in counts.items())
        liberty = sum(count * macros[size]["liberty_area"] for size, count in counts.items())
        totals[label] = lef
        lines.append(label.ljust(sum_width) + f"{lef:,.1f}".ljust(16) + f"{liberty:,.1f}")
    before, after = totals[sums[0][0]], totals[sums[1][0]]
    lines.append("Sample store saving".ljust(sum_width)
                 + f"{before - after:,.1f}".ljust(16) + f"{100.0 * (before - after) / before:.1f}% of release 1.6")
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def drop_output_arc(text):
    bus = re.search(r"\bbus\s*\(\s*A_DOUT\s*\)\s*\{", text)
    if not bus:
        return None
    timing = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(text, bus.end())
    if not timing:
        return None
    depth = 0
    for position in range(timing.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:timing.start()] + text[position + 1:]
    return None


def mirror(platform, scratch, name):
    folder = os.path.join(scratch, name)
    shutil.rmtree(folder, ignore_errors=True)
    for sub in ("lib", "lef"):
        os.makedirs(os.path.join(folder, sub))
        source = os.path.join(platform, sub)
        for entry in os.listdir(source):
            if entry.startswith("RM_IHPSG13_1P_") or entry == STDCELL_SLOW:
                os.symlink(os.path.join(source, entry), os.path.join(folder, sub, entry))
    return folder


def replace(folder, sub, entry, text):
    path = os.path.join(folder, sub, entry)
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text)


def run(folder):
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "--platform", folder],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def selftest(platform, scratch):
    name = cell_name("512x64")
    liberty = f"{name}_{CORNERS['slow']}.lib"
    lef = f"{name}.lef"
    failures = []

    folder = mirror(platform, scratch, "good")
    code, output = run(folder)
    if code != 0:
        failures.append(f"the unchanged copy failed: {output.splitlines()[-1] if output else 'no output'}")
    else:
        print("sram_figures selftest: unchanged copy passes")

    with open(os.path.join(platform, "lib", liberty)) as stream:
        text = stream.read()
    changed = drop_output_arc(text)
    if changed is None or "cell_rise" in changed[re.search(r"\bbus\s*\(\s*A_DOUT\s*\)", changed).start():]:
        fail(f"selftest: cannot remove the A_CLK to A_DOUT arc from {liberty}")
    folder = mirror(platform, scratch, "no_output_arc")
    replace(folder, "lib", liberty, changed)

    with open(os.path.join(platform, "lef", lef)) as stream:
        text = stream.read()
    changed_lef = re.sub(r"^\s*SIZE\s.*\n", "", text, flags=re.M)
    if changed_lef == text:
        fail(f"selftest: {lef} has no SIZE line to remove")
    no_size = mirror(platform, scratch, "no_size")
    replace(no_size, "lef", lef, changed_lef)

    for case, path, expected in (("A_CLK to A_DOUT arc removed", folder, (liberty, "A_DOUT")),
                                 ("LEF without SIZE", no_size, (lef, "SIZE"))):
        code, output = run(path)
        last = output.splitlines()[-1] if output else ""
        if code == 1 and "FAIL" in last and all(word in last for word in expected):
            print(f"sram_figures selftest: {case} fails: {last}")
        else:
            failures.append(f"{case} gave exit {code}: {last or 'no output'}")

    for failure in failures:
        print(f"sram_figures selftest: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("sram_figures selftest: PASS, each bad copy fails")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--scratch", help="folder for the self-test's copies")
    options = parser.parse_args()

    if options.selftest:
        if options.scratch:
            os.makedirs(options.scratch, exist_ok=True)
            selftest(options.platform, options.scratch)
        else:
            with tempfile.TemporaryDirectory() as scratch:
                selftest(options.platform, scratch)
        return
    print(report(options.platform))


if __name__ == "__main__":
    main()
