# ============================================================================
# unit_map.py : placed cells of a DEF sorted into rdp's units
# ============================================================================

import os
import re
from collections import Counter, namedtuple

# ----------------------------------------------------------------------------
# Units and planned regions
# ----------------------------------------------------------------------------

# Places are the region table's boxes in um (x0, y0, x1, y1). The sum store
# has no row of its own, so it takes the 60 um register channel between the
# two turned sum SRAMs. Pair 0's landing registers are planned in the lag
# array, the other two pairs' in the read channel.
Unit = namedtuple("Unit", "key title colour region place patterns")

UNITS = [
    Unit("capture", "capture", (31, 119, 180),
         "Capture registers", (700.0, 20.0, 2010.0, 140.0),
         [r"u_capture\.", r"u_capture_gate\."]),
    Unit("sample_store", "sample store landing", (255, 127, 14),
         "Read channel", (380.0, 901.0, 1948.96, 981.0),
         [r"u_sample_store\.(?!pair\[\d+\]\.u_(low|high)\.u_macro)"]),
    Unit("control", "code generator and control", (44, 160, 44),
         "Code generator and control", (380.0, 400.0, 700.0, 633.0),
         [r"u_codegen\.", r"u_ctrl\.", r"u_correlator\.(?!window|lag\[)"]),
    Unit("lag_array", "lag array", (214, 39, 40),
         "Lag array", (700.0, 400.0, 1700.0, 633.0),
         [r"u_correlator\.(window|lag\[)", r"u_correlator_gate\."]),
    Unit("sum_store", "sum store", (148, 103, 189),
         "Sum SRAMs, register channel", (158.78, 503.5, 218.78, 1099.98),
         [r"u_sum_store\.(?!buffer\[\d+\]\.u_macro)"]),
    Unit("combiner", "combiner lanes", (140, 86, 75),
         "Combiner and peak", (180.0, 140.0, 1100.0, 400.0),
         [r"u_combiner\.", r"u_combiner_gate\."]),
    Unit("peak", "peak", (227, 119, 194),
         "Combiner and peak", (180.0, 140.0, 1100.0, 400.0),
         [r"u_peak\."]),
    Unit("result", "result FIFO", (188, 189, 34),
         "Result FIFO", (40.0, 20.0, 700.0, 140.0),
         [r"u_result\."]),
    Unit("registers", "register block", (23, 190, 207),
         "Register block", (20.0, 140.0, 180.0, 480.0),
         [r"u_regs\.", r"u_core_reset\.", r"u_axi_reset\."]),
]

# Logic regions of the table that hold no unit of their own
OTHER_REGIONS = [
    ("Open area", (1100.0, 140.0, 1969.0, 400.0)),
    ("East corridor", (1969.0, 140.0, 2180.0, 1099.98)),
]

# Groups beside the units
# The macros' unused pins are tied by cells named after the macro, which sit
# at the macro's pin edge whatever the unit does, so they are kept apart.
TIES = "ties"
CLOCK = "clock"
EXTRA_GROUPS = [
    (TIES, "SRAM pin ties", (90, 90, 90),
     [r"u_sample_store\.pair\[\d+\]\.u_(low|high)\.u_macro_\d+$", r"u_sum_store\.buffer\[\d+\]\.u_macro\.u_macro_\d+$"]),
    (CLOCK, "clock tree", (0, 0, 0),
     [r"clkbuf_", r"clkload", r"axi_clock_delay_"]),
]
UNASSIGNED_COLOUR = (190, 190, 190)
MACRO_COLOUR = (150, 150, 150)

MACRO_GROUPS = [
    (r"u_sample_store\.", "sample_store"),
    (r"u_sum_store\.", "sum_store"),
]

# ----------------------------------------------------------------------------
# Connectivity settings
# ----------------------------------------------------------------------------

# Clock and scan pins are left out, because the scan chains are stitched by
# place and would tie every unit to its neighbours. Nets with more cells than
# this are broadcasts (resets, scan enable, code chips) and are not followed.
SKIPPED_PINS = {"CLK", "GCLK", "GATE_N", "SCD", "SCE"}
MAX_NET_CELLS = 24
LEVELS = 6
NEIGHBOUR_ROUNDS = 8

SKIPPED_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
SKIPPED_MASTERS = re.compile(r"fill|decap|tap|antenna", re.I)

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
SRAM_CELLS = tuple(os.environ.get("CHECK_SRAMS", "").split()) or (
    "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")


class PlacementError(Exception):
    pass


Cell = namedtuple("Cell", "name master x y width height")


class Design:
    def __init__(self):
        self.path = ""
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.cells = []
        self.macros = []
        self.nets = []
        self.skipped = Counter()
        self.unplaced = 0
        self.group = {}
        self.method = {}


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or DEFAULT_PLATFORM
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(platform, "lef", cell + ".lef") for cell in SRAM_CELLS]
    return lefs


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.read().splitlines()
        except OSError as error:
            raise PlacementError(f"cannot read {path}: {error.strerror}")
        name = None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                name = fields[1]
                sizes[name] = [None, None, ""]
            elif name and fields[0] == "CLASS":
                sizes[name][2] = " ".join(fields[1:]).rstrip(";").strip()
            elif name and fields[0] == "SIZE" and len(fields) >= 4:
                sizes[name][0] = float(fields[1])
                sizes[name][1] = float(fields[3])
            elif name and fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                name = None
    return {name: tuple(entry) for name, entry in sizes.items() if entry[0] is not None}


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def def_section(text, keyword):
    start = re.search(rf"^[ \t]*{keyword}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not start:
        return None
    end = re.compile(rf"^[ \t]*END[ \t]+{keyword}\b", re.M).search(text, start.end())
    if not end:
        raise PlacementError(f"{keyword} section has no END")
    return text[start.end():end.start()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, lef_paths=None):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise PlacementError(f"cannot read {path}: {error.strerror}")
    sizes = read_lef_sizes(lef_paths or default_lefs())

    design = Design()
    design.path = path
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise PlacementError(f"{path} has no UNITS DISTANCE MICRONS line")
    dbu = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise PlacementError(f"{path} has no DIEAREA")
    points = [float(value) / dbu for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    # Components
    components = def_section(text, "COMPONENTS")
    if components is None:
        raise PlacementError(f"{path} has no COMPONENTS section")
    names = set()
    for statement in components.split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        if master not in sizes:
            raise PlacementError(f"{path}: master {master} of {unescape(name)} is in no LEF read")
        width, height, kind = sizes[master]
        if kind.startswith(SKIPPED_CLASSES) or SKIPPED_MASTERS.search(master):
            design.skipped[kind or master] += 1
            continue
        status = next((index for index, token in enumerate(tokens)
                       if token in ("PLACED", "FIXED", "COVER")), None)
        if status is None or len(tokens) < status + 6:
            design.unplaced += 1
            continue
        x = float(tokens[status + 2]) / dbu
        y = float(tokens[status + 3]) / dbu
        if tokens[status + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = Cell(name, master, x, y, width, height)
        names.add(name)
        if kind.startswith("BLOCK"):
            design.macros.append(cell)
        else:
            design.cells.append(cell)
    if not names and not design.skipped and not design.unplaced:
        raise PlacementError(f"{path} has no components")
    if not design.cells:
        raise PlacementError(f"{path} has no placed standard cells")

    # Nets, as the cells on each, up to the first property
    nets = def_section(text, "NETS")
    if nets is None:
        raise PlacementError(f"{path} has no NETS section")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in nets.split(";"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        if not head.lstrip().startswith("-"):
            continue
        members = {instance for instance, pin in connection.findall(head)
                   if instance in names and pin not in SKIPPED_PINS}
        if len(members) > 1:
            design.nets.append(members)
    return design


# ----------------------------------------------------------------------------
# Unit assignment
# ----------------------------------------------------------------------------

UNIT_PATTERNS = [(unit.key, re.compile("|".join(unit.patterns))) for unit in UNITS]
EXTRA_PATTERNS = [(key, re.compile("|".join(patterns))) for key, _, _, patterns in EXTRA_GROUPS]
MACRO_PATTERNS = [(re.compile(pattern), key) for pattern, key in MACRO_GROUPS]


def group_by_name(name):
    plain = unescape(name)
    for key, pattern in EXTRA_PATTERNS:
        if pattern.match(plain):
            return key
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(plain):
            return key
    return None


def assign_units(design):
    group = {}
    method = {}
    voter = {}
    for cell in design.cells:
        key = group_by_name(cell.name)
        if key is not None:
            group[cell.name] = key
            method[cell.name] = "name"
            if key not in (TIES, CLOCK):
                voter[cell.name] = key
    for macro in design.macros:
        plain = unescape(macro.name)
        for pattern, key in MACRO_PATTERNS:
            if pattern.match(plain):
                voter[macro.name] = key

    # Cells next to each cell, over the nets that are followed
    neighbours = {}
    for members in design.nets:
        if len(members) > MAX_NET_CELLS:
            continue
        for name in members:
            neighbours.setdefault(name, set()).update(members)

    # Named registers and macros within LEVELS levels vote, each 1/level.
    # The search stops at a named cell, so a vote comes from the registers
    # at the edge of the cell's own logic cone.
    open_cells = [cell.name for cell in design.cells if cell.name not in group]
    for name in open_cells:
        votes = Counter()
        seen = {name}
        frontier = [name]
        for level in range(1, LEVELS + 1):
            following = []
            for current in frontier:
                for other in neighbours.get(current, ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in voter:
                        votes[voter[other]] += 1.0 / level
                    elif other not in group:
                        following.append(other)
            frontier = following
            if not frontier:
                break
        if votes:
            group[name] = best_vote(votes)
            method[name] = "registers"

    # Cells still open take the majority of their assigned neighbours.
    for _ in range(NEIGHBOUR_ROUNDS):
        found = {}
        for name in open_cells:
            if name in group:
                continue
            votes = Counter(group[other] for other in neighbours.get(name, ())
                            if other in group and group[other] not in (TIES, CLOCK))
            if votes:
                found[name] = best_vote(votes)
        if not found:
            break
        for name, key in found.items():
            group[name] = key
            method[name] = "neighbours"

    design.group = group
    design.method = method
    return design


def best_vote(votes):
    order = {unit.key: index for index, unit in enumerate(UNITS)}
    return max(votes, key=lambda key: (votes[key], -order.get(key, len(order))))


def load(path, lef_paths=None):
    return assign_units(read_def(path, lef_paths))
