#!/usr/bin/env python3
# ============================================================================
# read_back_views.py : reads back the hand-off views of rdp
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

VIEWS = ["rdp.gds", "rdp.lef", "rdp.v", "rdp_pg.v", "rdp_slow.lib", "rdp_fast.lib",
         "rdp_slow.spef", "rdp_fast.spef", "rdp_func.sdc", "rdp_shift.sdc"]
CORNERS = ["slow", "fast"]
CELL_LIBERTY = {"slow": "sg13g2_stdcell_slow_1p08V_125C", "fast": "sg13g2_stdcell_fast_1p32V_m40C"}
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
SRAMS = os.environ.get("CHECK_SRAMS", "").split() or [
    "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
RESERVED_LAYERS = ["TopVia2", "TopMetal2"]

# Interface sets whose worst pin is set against its budget
TIMED_SETS = [("s_axis_tdata", "input"), ("m_axis_tdata", "output"), ("s_axil_awaddr", "input"),
              ("s_axil_wdata", "input"), ("s_axil_rdata", "output"), ("irq", "output"),
              ("scan_in", "input"), ("scan_out", "output")]
SPEC_INTERFACES = {"s_axis": "Sample stream", "m_axis": "Result stream", "s_axil": "Register port",
                   "irq": "Register port", "scan": "Scan ports"}

# The floorplan snaps every pin to a 0.48 or 0.42 um track, and the layout
# target on the south order allows 0.5 um, so the read-back does too.
PIN_TOLERANCE = 0.5
EDGE_TOLERANCE = 0.001

NOT_READ = [
    "GDS layout content against the final DEF or netlist (sign-off's DRC and LVS cover it)",
    "GDS cells below the top (the kit's cell and SRAM layouts are taken as merged)",
    "LEF antenna figures of the pins",
    "model hold, minimum period and pulse width arcs (read by the timer, set against no budget)",
    "model figures against the block's own timing on the netlist and SPEF",
    "shift-mode budgets against the models, which are written in the functional mode",
    "SPEF resistance and coupling values beyond the capacitance of one net",
    "rdp_pg.v against the GDS (the top's LVS)",
    "the clock pin skew bound, which the top must check",
]


# ============================================================================
# Report
# ============================================================================

class Record:
    def __init__(self):
        self.items = []

    def add(self, view, item, result, expected, read):
        self.items.append((view, item, result, expected, read))

    def check(self, view, item, good, expected, read):
        self.add(view, item, "pass" if good else "FAIL", expected, read)

    def failed(self):
        return [f"{view}.{item}" for view, item, result, _, _ in self.items if result == "FAIL"]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ============================================================================
# Tool sessions
# ============================================================================

def run_part(part, tool, environment, work, timeout):
    log = work / "logs" / f"{part}.log"
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(Path(__file__).with_suffix(".tcl"))]
    env = dict(os.environ, **environment)
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=work)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout_error:
        text, status = (timeout_error.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n", "time-out"
    except OSError as error:
        text, status = f"cannot start {tool}: {error}\n", "no tool"
    log.write_text(text)
    return Session(part, text, status, log)


class Session:
    def __init__(self, part, text, status, log):
        self.part = part
        self.text = text
        self.status = status
        self.log = log
        self.lines = text.splitlines()
        self.said = [line.split()[1:] for line in self.lines if line.startswith("readback ")]

    def ok(self):
        return self.status == 0 and not self.errors()

    def errors(self):
        return [" ".join(words[1:]) for words in self.said if words and words[0] == "error"]

    def values(self, key):
        return [words[1:] for words in self.said if words and words[0] == key]

    def step_messages(self, step):
        # Warnings and errors printed between a step's begin and end lines
        inside = False
        found = []
        for line in self.lines:
            words = line.split()
            if words[:3] == ["readback", "begin", step]:
                inside = True
            elif words[:3] in (["readback", "end", step], ["readback", "error", step]):
                inside = False
            elif inside and re.search(r"warning|error|not found|matches nothing|does nothing", line, re.I):
                found.append(line.strip())
        return found

    def block(self, start, end):
        blocks = []
        current = None
        for line in self.lines:
            words = line.split()
            if words[:2] == ["readback", start]:
                current = (words[2:], [])
            elif words[:2] == ["readback", end] and current:
                blocks.append(current)
                current = None
            elif current:
                current[1].append(line)
        return blocks

    def why(self):
        if self.errors():
            return self.errors()[0]
        return f"exit {self.status}, see {self.log}"


# ============================================================================
# Plan and netlist
# ============================================================================

def read_plan(root, plan_tcl=None, die=None):
    south = []
    for line in (root / "flow/south_pins.txt").read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            name, x = line.split()[:2]
            south.append((name, float(x)))

    script = ("set core_top 1100.0\n"
              f"source {root / 'flow/floorplan_plan.tcl'}\n"
              + (f"source {root / plan_tcl}\n" if plan_tcl else "") +
              "puts \"west_first $west_first\"\nputs \"west_pitch $west_pitch\"\n"
              "puts \"south_layer $south_layer\"\nputs \"west_layer $west_layer\"\n"
              "foreach pin $west_pins { puts \"west $pin\" }\n")
    result = subprocess.run(["tclsh"], input=script, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"flow/floorplan_plan.tcl: {result.stdout.strip()}")
    plan = {"south": south, "west": []}
    for line in result.stdout.splitlines():
        key, value = line.split(None, 1)
        if key == "west":
            plan["west"].append(value)
        else:
            plan[key] = value

    floorplan = (root / "flow/1_floorplan.tcl").read_text()
    if die:
        plan["die"] = tuple(die)
        return plan
    plan["die"] = tuple(float(re.search(rf"set die_{side}\s+([\d.]+)", floorplan).group(1))
                        for side in ("width", "height"))
    return plan


def verilog_ports(text):
    # Port bits of the first module, with their directions
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;",
                                             text[:text.find("wire") if "wire" in text else len(text)], re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def verilog_body(text):
    # Instances as name: (master, {pin: net}), and the declared wires
    instances = {}
    wires = set()
    header_end = text.find(");") + 2
    for statement in text[header_end:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "endmodule", "assign")):
            continue
        if statement.startswith("wire"):
            declaration = statement[4:].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                wires.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                wires.add(declaration.lstrip("\\"))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read statement: {statement[:80]}")
        master, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\\\S+|[\w$]+)\s*\(([^()]*)\)", body):
            connections[pin.strip()] = " ".join(net.split())
        instances[name] = (master, connections)
    return instances, wires


# ============================================================================
# LEF
# ============================================================================

def side_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0) < EDGE_TOLERANCE:
        sides.append("west")
    if abs(y0) < EDGE_TOLERANCE:
        sides.append("south")
    if abs(x1 - width) < EDGE_TOLERANCE:
        sides.append("east")
    if abs(y1 - height) < EDGE_TOLERANCE:
        sides.append("north")
    return sides


def read_lef(record, session, plan, ports):
    if not session.ok():
        record.add("lef", "read", "FAIL", "read_lef without error", session.why())
        return None
    messages = session.step_messages("read_lef")
    record.check("lef", "read", not [line for line in messages if "error" in line.lower()],
                 "read_lef without error", f"{len(messages)} warnings" if messages else "no message")

    macro = session.values("macro")[0]
    width, height = float(macro[2]), float(macro[3])
    die_width, die_height = plan["die"]
    record.check("lef", "size", abs(width - die_width) < EDGE_TOLERANCE and abs(height - die_height) < EDGE_TOLERANCE,
                 f"{um(die_width)} x {um(die_height)} um die", f"{macro[0]} {macro[1]}, {um(width)} x {um(height)} um")

    pins = {words[0]: {"use": words[1], "direction": words[2], "shapes": []} for words in session.values("pin")}
    for words in session.values("shape"):
        pins[words[0]]["shapes"].append((words[1], tuple(map(float, words[2:6]))))
    obstructions = [(words[0], tuple(map(float, words[1:5]))) for words in session.values("obstruction")]

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # Ports against the netlist
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signals)
                   if signals[name]["direction"].lower() != ports[name])
    record.check("lef", "ports", not (missing or extra or wrong), f"{len(ports)} ports of rdp.v",
                 f"{len(signals)} signal pins" + describe(missing, "missing") + describe(extra, "extra")
                 + describe(wrong, "other direction"))

    # Sides
    sides = {}
    for name, pin in signals.items():
        found = set()
        for _, box in pin["shapes"]:
            found.update(side_of(box, width, height))
        sides[name] = "/".join(sorted(found)) or "inside"
    south_names = [name for name, _ in plan["south"]]
    expected_side = {name: "south" for name in south_names}
    expected_side.update({name: "west" for name in plan["west"]})
    misplaced = sorted(name for name in signals if sides[name] != expected_side.get(name))
    counts = {side: sum(1 for value in sides.values() if value == side) for side in ("south", "west", "north", "east")}
    counts["other"] = len(sides) - sum(counts.values())
    record.check("lef", "sides", not misplaced and counts["north"] == 0 and counts["east"] == 0,
                 f"{len(south_names)} south, {len(plan['west'])} west, none north or east",
                 ", ".join(f"{count} {side}" for side, count in counts.items()) + describe(misplaced, "off plan"))

    # South order and places
    centre = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
              for name, pin in signals.items() for _, box in pin["shapes"][:1]}
    placed_south = sorted((name for name in signals if sides[name] == "south"), key=lambda name: centre[name][0])
    out_of_order = [name for index, name in enumerate(placed_south)
                    if index >= len(south_names) or south_names[index] != name]
    deviation = {name: centre[name][0] - x for name, x in plan["south"] if name in centre}
    worst = max(deviation, key=lambda name: abs(deviation[name])) if deviation else None
    far = sorted(name for name, value in deviation.items() if abs(value) > PIN_TOLERANCE)
    good = placed_south == south_names and not far
    read = (f"{len(placed_south)} pins" + (" in order" if placed_south == south_names else
                                          f", order differs from {out_of_order[0] if out_of_order else 'the end'}")
            + (f", worst x {worst} {deviation[worst]:+.3f} um" if worst else "")
            + describe(far, f"beyond {PIN_TOLERANCE} um"))
    record.check("lef", "south_order", good, f"order and x of flow/south_pins.txt, within {PIN_TOLERANCE} um", read)

    # West order and places
    first, pitch = float(plan["west_first"]), float(plan["west_pitch"])
    placed_west = sorted((name for name in signals if sides[name] == "west"), key=lambda name: centre[name][1])
    west_deviation = {name: centre[name][1] - (first + index * pitch)
                      for index, name in enumerate(plan["west"]) if name in centre}
    west_far = sorted(name for name, value in west_deviation.items() if abs(value) > PIN_TOLERANCE)
    span = [centre[name][1] for name in placed_west]
    clocks = ", ".join(f"{name} y {um(centre[name][1])}" for name in ("core_clk", "axi_clk") if name in centre)
    record.check("lef", "west_order", placed_west == plan["west"] and not west_far,
                 f"order and y of the west pin list, within {PIN_TOLERANCE} um",
                 f"{len(placed_west)} pins" + (" in order" if placed_west == plan["west"] else ", order differs")
                 + (f", y {um(min(span))} to {um(max(span))}" if span else "") + f", {clocks}"
                 + describe(west_far, f"beyond {PIN_TOLERANCE} um"))

    # Layers
    layer_count = {}
    for pin in signals.values():
        for layer, _ in pin["shapes"]:
            layer_count[layer] = layer_count.get(layer, 0) + 1
    plan_layer = {name: plan["south_layer"] for name in south_names}
    plan_layer.update({name: plan["west_layer"] for name in plan["west"]})
    off_layer = sorted(name for name, pin in signals.items()
                       if any(layer != plan_layer.get(name) for layer, _ in pin["shapes"]))
    record.check("lef", "pin_layers", set(layer_count) <= set(SIGNAL_LAYERS) and not off_layer,
                 f"signals on Metal1 to Metal5, south {plan['south_layer']}, west {plan['west_layer']}",
                 ", ".join(f"{layer} {count} shapes" for layer, count in sorted(layer_count.items()))
                 + describe(off_layer, "off the planned layer"))

    supply_read = []
    supply_good = set(supplies) == {"VDD", "VSS"}
    for name in ("VDD", "VSS"):
        pin = supplies.get(name)
        if not pin:
            supply_read.append(f"{name} missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        kind_good = pin["use"] == ("POWER" if name == "VDD" else "GROUND")
        supply_good = supply_good and kind_good and layers == [SUPPLY_LAYER]
        supply_read.append(f"{name} {pin['use']} {len(pin['shapes'])} shapes on {'/'.join(layers)}")
    record.check("lef", "supply_pins", supply_good, "VDD POWER and VSS GROUND on TopMetal1", ", ".join(supply_read))

    obstruction_layers = []
    for layer, box in obstructions:
        if layer not in obstruction_layers:
            obstruction_layers.append(layer)
    whole = all(box == (0.0, 0.0, width, height) for _, box in obstructions)
    top_free = not set(obstruction_layers) & set(RESERVED_LAYERS) and not any(
        layer in RESERVED_LAYERS for pin in pins.values() for layer, _ in pin["shapes"])
    record.check("lef", "obstructions", top_free and set(obstruction_layers) <= set(SIGNAL_LAYERS + [SUPPLY_LAYER]),
                 "Metal1 to TopMetal1 at most, TopMetal2 free",
                 f"{len(obstructions)} rectangles on {', '.join(obstruction_layers)}"
                 + (", each the whole outline" if whole and obstructions else "")
                 + (", nothing on TopVia2 or TopMetal2" if top_free else ", TopMetal2 used"))
    return {"width": width, "height": height, "pins": pins}


def describe(names, what):
    if not names:
        return ""
    shown = ", ".join(names[:4]) + (", ..." if len(names) > 4 else "")
    return f"; {len(names)} {what}: {shown}"


# ============================================================================
# GDS
# ============================================================================

def read_layer_map(platform):
    pin_layers, label_layers, outline = {}, {}, None
    for line in (platform / "sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purpose, layer, datatype = words
        if purpose == "PIN,LEFPIN":
            pin_layers[name] = (int(layer), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            label_layers[purpose.split("/")[0]] = (int(layer), int(datatype))
        elif name == "DIEAREA":
            outline = (int(layer), int(datatype))
    names = {}
    for properties in ElementTree.parse(platform / "sg13g2.lyp").getroot().iter("properties"):
        source, name = properties.findtext("source"), properties.findtext("name")
        if source and name:
            names[source.split("@")[0].strip()] = name
    return pin_layers, label_layers, outline, names


def read_gds(record, path, platform, lef):
    import klayout.db as db

    pin_layers, label_layers, outline_layer, layer_names = read_layer_map(platform)
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    record.check("gds", "top_cell", len(tops) == 1 and tops[0].name == "rdp", "one top cell rdp, as the LEF macro",
                 ", ".join(cell.name for cell in tops) or "none")
    if not tops:
        return
    top = tops[0]
    scale = layout.dbu

    def boxes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return []
        return [shape.bbox().to_dtype(scale) for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()]

    width, height = (lef["width"], lef["height"]) if lef else (None, None)
    box = top.dbbox()
    outline = boxes(*outline_layer)
    outline_name = layer_names.get(f"{outline_layer[0]}/{outline_layer[1]}", "outline")
    expected = db.DBox(0, 0, width, height) if lef else None
    record.check("gds", "outline", bool(lef) and box == expected and len(outline) == 1 and outline[0] == expected,
                 f"bounding box and {outline_name} equal to the LEF size",
                 f"bounding box {box}, {len(outline)} {outline_name} {', '.join(str(item) for item in outline)}")

    labels = {}
    label_read = []
    for layer_name, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        texts = [shape for shape in top.shapes(index).each() if shape.is_text()]
        if texts:
            label_read.append(f"{len(texts)} on {layer_names.get(f'{layer}/{datatype}', layer_name)}")
        for shape in texts:
            point = shape.text.trans.disp
            labels.setdefault(shape.text.string, []).append((layer_name, point.x * scale, point.y * scale))
    if not lef:
        record.add("gds", "labels", "FAIL", "pin labels against the LEF pins", "no LEF read")
        return
    pins = lef["pins"]
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    repeated = sorted(name for name, places in labels.items() if len(places) > 1)
    count = sum(len(places) for places in labels.values())
    record.check("gds", "labels", not (missing or extra or repeated) and count == len(pins),
                 f"{len(pins)} labels, one for each LEF pin", f"{count} labels ({', '.join(label_read)})"
                 + describe(missing, "LEF pins without a label") + describe(extra, "labels without a LEF pin")
                 + describe(repeated, "repeated"))

    # Each label must sit on a shape of its own pin, on the pin's layer.
    astray = []
    for name, places in labels.items():
        for layer_name, x, y in places:
            shapes = pins.get(name, {}).get("shapes", [])
            if not any(layer == layer_name and item[0] - EDGE_TOLERANCE <= x <= item[2] + EDGE_TOLERANCE
                       and item[1] - EDGE_TOLERANCE <= y <= item[3] + EDGE_TOLERANCE for layer, item in shapes):
                astray.append(name)
    record.check("gds", "label_places", not astray, "every label on a LEF shape of its pin, same layer",
                 f"{count - len(astray)} of {count} on their pin" + describe(sorted(astray), "elsewhere"))

    shape_read = []
    unequal = []
    for layer_name, (layer, datatype) in pin_layers.items():
        drawn = sorted((round(item.left, 3), round(item.bottom, 3), round(item.right, 3), round(item.top, 3))
                       for item in boxes(layer, datatype))
        abstract = sorted(tuple(round(value, 3) for value in item)
                          for pin in pins.values() for shape_layer, item in pin["shapes"] if shape_layer == layer_name)
        if drawn or abstract:
            shape_read.append(f"{layer_names.get(f'{layer}/{datatype}', layer_name)} {len(drawn)}")
        if drawn != abstract:
            unequal.append(f"{len(set(drawn) ^ set(abstract))} on {layer_name}")
    record.check("gds", "pin_shapes", not unequal, "pin-purpose shapes equal to the LEF pin shapes",
                 ", ".join(shape_read) + ("; shapes without a match: " + ", ".join(unequal) if unequal else ""))


# ============================================================================
# Timing models
# ============================================================================

def spec_section(specification, number):
    # Text of a numbered section, up to the next heading of any level
    heading = re.search(rf"\n{re.escape(number)}\.? [^\n]+\n[=~-]+\n", specification)
    if heading is None:
        raise ValueError(f"the specification has no section {number}")
    rest = specification[heading.end():]
    following = re.search(r"\n\d+(\.\d+)*\.? [^\n]+\n[=~-]{3,}\n", rest)
    return rest[:following.start()] if following else rest


def read_constraints(sdc, specification, budget_section="8.1", clock_section="4"):
    text = sdc.read_text()
    clocks = {name: (float(period), port) for name, period, port in
              re.findall(r"create_clock -name (\S+)\s+-period ([\d.]+)\s+\[get_ports (\S+)\]", text)}
    uncertainty = {clock: float(value) for value, clock in
                   re.findall(r"set_clock_uncertainty -setup ([\d.]+)\s+\[get_clocks (\w+)\]", text)}
    between = {(source, target): float(value) for source, target, value in
               re.findall(r"set_clock_uncertainty -from (\S+)\s+-to (\S+)\s+-setup ([\d.]+)", text)}
    groups = {name: (braced or plain).split() for name, braced, plain in
              re.findall(r"^set (\w+)\s+\[get_ports\s+(?:\{(.*?)\}|(\S+?))\]", text, re.M | re.S)}
    references = dict(re.findall(r"^set (\w+)_reference\s+\[at_mean_arrival (\w+)\]", text, re.M))
    delays = []
    for kind, reference, value, group in re.findall(
            r"^set_(input|output)_delay\s+\{\*\}\$(\w+)_reference\s+-max ([\d.]+)\s+\$(\w+)", text, re.M):
        delays.append((kind, references[reference], float(value), groups[group]))
    load = float(re.search(r"set_load ([\d.]+)", text).group(1))
    drive = re.search(r"set_driving_cell -lib_cell (\S+) -pin (\S+)", text).groups()

    budgets = {}
    section = spec_section(specification, budget_section)
    for line in section.splitlines():
        match = re.match(r"(\w[\w ,]*?)\s*(\(``.*?``\))?(?:, ``\w+``)?\s{2,}func\s{2,}(?:[^(\n]*?\()?([\d.]+) ns", line)
        if match:
            budgets[match.group(1).strip()] = float(match.group(3))
    section = spec_section(specification, clock_section)
    spec_uncertainty = {(source, target): float(setup) for source, target, setup in
                        re.findall(r"^``(\w+)``\s+``(\w+)``\s+([\d.]+)\s+[\d.]+", section, re.M)}
    return {"clocks": clocks, "uncertainty": uncertainty, "between": between, "delays": delays,
            "load": load, "drive": drive, "budgets": budgets, "spec_uncertainty": spec_uncertainty}


def write_top(path, ports):
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = ["module read_back_top (" + ", ".join(buses) + ");"]
    for base, (direction, bits) in buses.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append("  rdp u_rdp (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_top_constraints(path, constraints, ports):
    lines = []
    clock_ports = []
    for name, (period, port) in constraints["clocks"].items():
        lines.append(f"create_clock -name {name} -period {period} [get_ports {port}]")
        clock_ports.append(port)
    for clock, value in constraints["uncertainty"].items():
        lines.append(f"set_clock_uncertainty -setup {value} [get_clocks {clock}]")
    for (source, target), value in constraints["between"].items():
        lines.append(f"set_clock_uncertainty -from {source} -to {target} -setup {value}")
    cell, pin = constraints["drive"]
    data_inputs = sorted({re.sub(r"\[\d+\]$", "[*]", name) for name, direction in ports.items()
                          if direction == "input" and name not in clock_ports})
    lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} [get_ports {{{' '.join(data_inputs)}}}]")
    lines.append(f"set_load {constraints['load']} [all_outputs]")
    for kind, clock, value, patterns in constraints["delays"]:
        lines.append(f"set_{kind}_delay -clock {clock} -max {value} [get_ports {{{' '.join(patterns)}}}]")
    path.write_text("\n".join(lines) + "\n")


ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.+?)\s*$")


def read_path(lines, port):
    # Figures of one report_checks path, in ns
    figures = {"drive": 0.0, "macro": 0.0, "uncertainty": 0.0}
    clocks = []
    target = False
    after_delay = False
    for line in lines:
        slack = re.match(r"^\s*(-?\d+\.\d+)\s+slack", line)
        if slack:
            figures["slack"] = float(slack.group(1))
            break
        if "data arrival time" in line:
            target = True
            continue
        row = ROW.match(line)
        if not row:
            continue
        delay, time, description = float(row.group(1)), float(row.group(2)), row.group(3)
        clock = re.match(r"clock (\S+) \(rise edge\)", description)
        if clock and len(clocks) < 2 and (target or not clocks):
            clocks.append((clock.group(1), time))
        elif description == "input external delay":
            figures["delay"] = delay
            after_delay = True
        elif after_delay and description.endswith("(in)"):
            figures["drive"] = delay
            after_delay = False
        elif description.startswith(f"u_rdp/{port} (") and not target:
            figures["arc"] = delay
        elif description in ("clock uncertainty", "inter-clock uncertainty"):
            figures["uncertainty"] = -delay
        elif description == "macro clock tree delay":
            figures["macro"] = delay
        elif description == "library setup time":
            figures["setup"] = -delay
        elif description == "output external delay":
            figures["delay"] = -delay
    figures["clocks"] = clocks
    if len(clocks) == 2:
        figures["available"] = clocks[1][1] - clocks[0][1] - figures["uncertainty"]
    return figures


def read_latency(lines):
    latency = {}
    clock = None
    for line in lines:
        match = re.match(r"Clock (\S+)", line)
        if match:
            clock = match.group(1)
        match = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+internal clock latency", line)
        if match and clock and clock not in latency:
            latency[clock] = (float(match.group(1)), float(match.group(2)))
    return latency


def read_models(record, sessions, views, ports, constraints, platform, root):
    rows = []
    for corner in CORNERS:
        session = sessions[f"model_{corner}"]
        name = f"rdp_{corner}.lib"
        if not session.ok():
            record.add("lib", f"read_{corner}", "FAIL", "read_liberty without error", session.why())
            continue
        messages = session.step_messages("read_liberty")
        library = session.values("library")[0]
        text = (views / name).read_text()
        voltage = float(re.search(r"nom_voltage\s*:\s*([-\d.]+)", text).group(1))
        temperature = float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1))
        supplies = re.findall(r'pg_pin\("(\w+)"\)', text)
        expected_voltage, expected_temperature = CORNER_CONDITIONS[corner]
        record.check("lib", f"read_{corner}", not messages and library[1:] == ["rdp"]
                     and (voltage, temperature) == (expected_voltage, expected_temperature),
                     f"read_liberty without message, cell rdp, {expected_voltage} V {um(expected_temperature)} C",
                     f"library {library[0]}, cells {' '.join(library[1:])}, {voltage} V {um(temperature)} C, "
                     f"pg_pin {' '.join(supplies)}" + describe(messages, "messages"))

        pins = {words[0]: words[1] for words in session.values("model_pin")}
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        wrong = sorted(pin for pin in set(ports) & set(pins) if pins[pin] != ports[pin])
        link = session.step_messages("link_design")
        record.check("lib", f"pins_{corner}", not (missing or extra or wrong or link),
                     f"{len(ports)} ports of rdp.v, same directions",
                     f"{len(pins)} pins" + describe(missing, "missing") + describe(extra, "extra")
                     + describe(wrong, "other direction") + describe(link, "link messages"))

        latency = read_latency(next((lines for _, lines in session.block("latency", "latency_end")), []))
        paths = {(words[0], words[1]): (words[2], words[3], lines)
                 for words, lines in session.block("path", "path_end")}
        for set_name, _ in TIMED_SETS:
            if ("propagated", set_name) not in paths:
                record.add("lib", f"budget_{corner}_{set_name}", "FAIL", "a timed path", "none reported")
                continue
            direction, port, lines = paths[("propagated", set_name)]
            raw = read_path(lines, port)
            ideal = read_path(paths[("ideal", set_name)][2], port) if ("ideal", set_name) in paths else {}
            rows.append(model_row(record, corner, set_name, direction, port, raw, ideal, latency, constraints))

    # Corners of the views behind the fast model
    kit_corners = sorted({re.sub(rf"^{SRAMS[0]}_|\.lib$", "", path.name)
                          for path in (platform / "lib").glob(f"{SRAMS[0]}_*.lib")})
    libraries = (root / "flow/libraries.mk").read_text()
    cells_fast = re.search(r"LIB_CELLS_FAST\s*:=.*?(sg13g2_stdcell_\w+)\.lib", libraries).group(1)
    srams_fast = re.search(r"LIB_SRAMS_FAST\s*:=.*?_(fast_\w+)\.lib", libraries).group(1)
    record.add("lib", "fast_views", "note", "views behind rdp_fast.lib (flow/libraries.mk)",
               f"cells {cells_fast.replace('sg13g2_stdcell_', '')}, SRAMs {srams_fast}; "
               f"the kit's SRAM corners: {', '.join(kit_corners)}")
    return rows


def model_row(record, corner, set_name, direction, port, raw, ideal, latency, constraints):
    capture = raw["clocks"][1][0] if len(raw.get("clocks", [])) == 2 else "?"
    launch = raw["clocks"][0][0] if raw.get("clocks") else "?"
    model_clock = capture if direction == "input" else launch
    shortest, longest = latency.get(model_clock, (float("nan"), float("nan")))
    if direction == "input":
        figure = raw.get("setup", float("nan"))
        low, high = figure + shortest, figure + longest
        timer = ideal.get("setup", float("nan")) - ideal.get("macro", float("nan"))
        expected_timer = low
    else:
        figure = raw.get("arc", float("nan"))
        low, high = figure - longest, figure - shortest
        timer = ideal.get("arc", float("nan"))
        expected_timer = low
    available = raw.get("available", float("nan"))
    spent = raw.get("delay", float("nan")) + raw["drive"]
    margin = available - spent - figure
    margin_worst = available - spent - high
    margin_best = available - spent - low

    prefix = next(key for key in SPEC_INTERFACES if set_name.startswith(key))
    budget = constraints["budgets"].get(SPEC_INTERFACES[prefix])
    spec_uncertainty = constraints["spec_uncertainty"].get((launch, capture))
    consistent = (abs(margin - raw.get("slack", float("nan"))) < 0.0006
                  and abs(timer - expected_timer) < 0.0006
                  and budget is not None and abs(raw.get("delay", 0.0) - budget) < 0.0005
                  and spec_uncertainty is not None and abs(raw["uncertainty"] - spec_uncertainty) < 0.0005)
    figure_name = "setup" if direction == "input" else "clock to output"
    record.check("lib", f"budget_{corner}_{set_name}", consistent and margin_worst >= 0,
                 f"{figure_name} + {raw.get('delay', 0):.3f} within {available:.3f} ns at the registers",
                 f"{port}, margin {margin_worst:+.3f} to {margin_best:+.3f} ns ({margin:+.3f} raw)"
                 + ("" if consistent else "; figures disagree with the timer or the specification"))
    return [corner, port, f"{launch}>{capture}", f"{raw.get('delay', float('nan')):.3f}", f"{raw['drive']:.3f}",
            f"{available:.3f}", f"{figure:.3f}", f"{margin:+.3f}", f"{shortest:.3f}-{longest:.3f}",
            f"{low:.3f} to {high:.3f}", f"{margin_worst:+.3f} to {margin_best:+.3f}"]


# ============================================================================
# Netlist with supplies
# ============================================================================

def read_netlist_pg(record, session, views, ports):
    if not session.ok():
        record.add("netlist_pg", "parse", "FAIL", "read_verilog and link_design without error", session.why())
        return
    # The link reads no Liberty, so that the supply pins are cell pins, and
    # it notes every master that it finds without one.
    messages = session.step_messages("read_verilog") + session.step_messages("link_design")
    without_liberty = [line for line in messages if "ORD-2011" in line]
    messages = [line for line in messages if "ORD-2011" not in line]
    instances = int(session.values("instances")[0][0])
    nets = int(session.values("nets")[0][0])
    record.check("netlist_pg", "parse", not messages, "read_verilog and link_design on the kit's LEFs, no message",
                 f"{instances} instances, {nets} nets, {len(without_liberty)} masters noted as without Liberty"
                 + describe(messages, "messages"))

    checked, wrong = map(int, session.values("supplies")[0])
    offenders = [" ".join(words) for words in session.values("supply_wrong") + session.values("supply_missing")]
    record.check("netlist_pg", "supplies", wrong == 0 and checked == instances,
                 "every instance's POWER pins on VDD and GROUND pins on VSS",
                 f"{checked - wrong} of {checked} instances" + describe(offenders, "wrong"))

    pg_ports = {words[0]: words[2].lower() for words in session.values("port")}
    expected = dict(ports, VDD="inout", VSS="inout")
    missing = sorted(set(expected) - set(pg_ports))
    extra = sorted(set(pg_ports) - set(expected))
    record.check("netlist_pg", "ports", not (missing or extra), "ports of rdp.v and VDD, VSS",
                 f"{len(pg_ports)} ports" + describe(missing, "missing") + describe(extra, "extra"))

    plain, _ = verilog_body((views / "rdp.v").read_text())
    powered, _ = verilog_body((views / "rdp_pg.v").read_text())
    only_plain = sorted(set(plain) - set(powered))
    only_powered = sorted(set(powered) - set(plain))
    differ = []
    for name in set(plain) & set(powered):
        master, connections = plain[name]
        other_master, other = powered[name]
        signals = {pin: net for pin, net in other.items() if net not in ("VDD", "VSS")}
        if master != other_master or signals != connections:
            differ.append(name)
    record.check("netlist_pg", "instances", not (only_plain or only_powered or differ),
                 "the instances, masters and signal connections of rdp.v",
                 f"{len(powered)} instances against {len(plain)}" + describe(only_plain, "only in rdp.v")
                 + describe(only_powered, "only in rdp_pg.v") + describe(sorted(differ), "connected otherwise"))


# ============================================================================
# SPEF
# ============================================================================

def read_spef_file(path):
    header = {}
    names = {}
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                words = line.split()
                nets[names.get(words[1], words[1])] = float(words[2])
            elif not nets and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split(None, 1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = re.sub(r"\\(.)", r"\1", words[1].strip())
                elif len(words) == 2:
                    header[words[0][1:]] = words[1].strip().strip('"')
    return header, nets


def spef_files_differ(first, second):
    differ = []
    with open(first) as one, open(second) as two:
        for number, (line, other) in enumerate(zip(one, two), 1):
            if line != other:
                differ.append(line.split()[0] if line.startswith("*") and not line[1].isdigit() else f"line {number}")
                if len(differ) > 5:
                    break
    return differ


def net_pins(path, ports):
    # Pins on each net of the netlist, a port counting as one
    instances, wires = verilog_body(path.read_text())
    pins = {net: 1 if net in ports else 0 for net in wires | set(ports)}
    for _, connections in instances.values():
        for expression in connections.values():
            for net in expression.strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if net in pins:
                    pins[net] += 1
    return pins


def read_spef(record, sessions, spef, views, ports):
    netlist_nets = net_pins(views / "rdp.v", ports)
    for corner in CORNERS:
        header, nets = spef[corner]
        units = ", ".join(f"{key} {header.get(key, '?')}" for key in ("T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT"))
        record.check("spef", f"header_{corner}", header.get("DESIGN") == "rdp" and all(
            key in header for key in ("T_UNIT", "C_UNIT", "R_UNIT")), "design rdp, time, capacitance and resistance units",
            f"{header.get('SPEF', '?')}, design {header.get('DESIGN', '?')}, {units}")

        missing = sorted(set(netlist_nets) - set(nets))
        unknown = sorted(set(nets) - set(netlist_nets))
        wired = sorted(net for net in missing if netlist_nets[net] > 1)
        record.check("spef", f"nets_{corner}", not unknown and not wired,
                     f"the netlist's {len(netlist_nets)} nets, less those with one pin",
                     f"{len(nets)} nets, {len(missing) - len(wired)} one-pin nets without parasitics"
                     + describe(wired, "nets of two pins or more without parasitics")
                     + describe(unknown, "not in the netlist"))

        session = sessions[f"spef_{corner}"]
        if not session.ok():
            record.add("spef", f"read_{corner}", "FAIL", "read_spef on rdp.v without message", session.why())
            continue
        messages = session.step_messages("read_spef")
        scale = float(header.get("C_UNIT", "1 PF").split()[0])
        compared = []
        for words, lines in session.block("net", "net_end"):
            match = next((re.search(r"Wire capacitance: ([\d.]+)", line) for line in lines
                          if "Wire capacitance" in line), None)
            if match:
                compared.append((words[0], nets[words[0]] * scale, float(match.group(1))))
        close = compared and all(abs(timer - file) <= 0.001 * file + 1e-6 for _, file, timer in compared)
        record.check("spef", f"read_{corner}", not messages and bool(close),
                     "read_spef on rdp.v without message, C_UNIT applied",
                     "; ".join(f"{net} {file:.4f} pF in the file, {timer:.4f} pF in the timer"
                               for net, file, timer in compared) + describe(messages, "messages"))

    if len(spef) == len(CORNERS):
        differ = spef_files_differ(*(views / f"rdp_{corner}.spef" for corner in CORNERS))
        record.add("spef", "corners", "note", "what sets the two files apart",
                   "only " + ", ".join(differ) if differ else "nothing, the files are equal")


# ============================================================================
# Main
# ============================================================================

def guarded(record, view, step, *arguments):
    # A view that cannot be read fails its own part and leaves the rest to run.
    try:
        return step(record, *arguments)
    except Exception as error:
        record.add(view, "read", "FAIL", "a readable view", f"{type(error).__name__}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of rdp.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/ihp-sg13g2"))
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--func-sdc", type=Path, default=Path("constraints/rdp_func.sdc"))
    parser.add_argument("--shift-sdc", type=Path, default=Path("constraints/rdp_shift.sdc"))
    parser.add_argument("--budget-section", default="8.1", help="specification section of the port budgets")
    parser.add_argument("--plan-tcl", type=Path, default=None,
                        help="a derivative's plan, sourced after the base plan for its west pins")
    parser.add_argument("--die", type=float, nargs=2, default=None, metavar=("WIDTH", "HEIGHT"),
                        help="a derivative's die in um, in place of the floorplan stage's")
    parser.add_argument("--clock-section", default="4", help="specification section of the clock uncertainties")
    arguments = parser.parse_args()

    views, root, platform = arguments.views, arguments.root.resolve(), arguments.platform.resolve()
    work = arguments.report.parent.resolve()
    (work / "logs").mkdir(parents=True, exist_ok=True)
    record = Record()

    present = [name for name in VIEWS if (views / name).is_file()]
    absent = [name for name in VIEWS if name not in present]
    record.check("files", "present", not absent, f"{len(VIEWS)} views", f"{len(present)} views" + describe(absent, "missing"))
    for name, source in (("rdp_func.sdc", arguments.func_sdc), ("rdp_shift.sdc", arguments.shift_sdc)):
        if name in present:
            same = (views / name).read_bytes() == (root / source).read_bytes()
            record.check("files", f"copy_{name}", same, f"equal to {source}", "equal" if same else "differs")

    plan = read_plan(root, arguments.plan_tcl, arguments.die)
    ports = verilog_ports((views / "rdp.v").read_text()) if "rdp.v" in present else {}
    constraints = read_constraints(root / arguments.func_sdc, (root / "doc/specification.rst").read_text(),
                                   arguments.budget_section, arguments.clock_section)
    write_top(work / "read_back_top.v", ports)
    write_top_constraints(work / "read_back_top.sdc", constraints, ports)

    spef = {corner: read_spef_file(views / f"rdp_{corner}.spef") for corner in CORNERS
            if f"rdp_{corner}.spef" in present}
    largest = {}
    for corner, (_, nets) in spef.items():
        plain = [name for name in nets if re.fullmatch(r"\w+", name)]
        if plain:
            largest[corner] = max(plain, key=nets.get)

    # Tool sessions
    common = {"READ_BACK_VIEWS": str(views.resolve()), "PLATFORM_DIR": str(platform)}
    parts = {
        "lef": ("openroad", "lef", {}),
        "netlist_pg": ("openroad", "netlist_pg", {}),
        "sdc_func": ("sta", "sdc", {"READ_BACK_SDC": str((views / "rdp_func.sdc").resolve())}),
        "sdc_shift": ("sta", "sdc", {"READ_BACK_SDC": str((views / "rdp_shift.sdc").resolve())}),
    }
    for corner in CORNERS:
        parts[f"model_{corner}"] = ("sta", "model", {
            "READ_BACK_CORNER": corner, "READ_BACK_TOP": str(work / "read_back_top.v"),
            "READ_BACK_CONSTRAINTS": str(work / "read_back_top.sdc"),
            "READ_BACK_CELL_LIBERTY": str(platform / "lib" / f"{CELL_LIBERTY[corner]}.lib"),
            "READ_BACK_SETS": " ".join(f"{name} {direction}" for name, direction in TIMED_SETS)})
        parts[f"spef_{corner}"] = ("sta", "spef", {
            "READ_BACK_CORNER": corner, "READ_BACK_NETS": "{" + largest.get(corner, "") + "}"})
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(run_part, name, tool, dict(common, READ_BACK_PART=part, **environment),
                                     work, arguments.timeout)
                   for name, (tool, part, environment) in parts.items()}
        sessions = {name: future.result() for name, future in futures.items()}

    lef = guarded(record, "lef", read_lef, sessions["lef"], plan, ports)
    guarded(record, "gds", read_gds, views / "rdp.gds", platform, lef)
    rows = guarded(record, "lib", read_models, sessions, views, ports, constraints, platform, root) or []
    guarded(record, "netlist_pg", read_netlist_pg, sessions["netlist_pg"], views, ports)
    guarded(record, "spef", read_spef, sessions, spef, views, ports)
    for mode in ("func", "shift"):
        session = sessions[f"sdc_{mode}"]
        if not session.ok():
            record.add("sdc", mode, "FAIL", "read_sdc on rdp.v without unmatched name", session.why())
            continue
        messages = session.step_messages("read_sdc")
        clocks = session.values("clocks")[0]
        record.check("sdc", mode, not messages, "read_sdc on rdp.v and the platform Liberty, no message",
                     f"clocks {' '.join(clocks)}" + describe(messages, "messages"))

    # Report
    lines = [f"read back of {views}", ""]
    lines += table([list(item) for item in record.items], ["view", "item", "result", "expected", "read"])
    lines += ["", "Timing models at the worst pin of each set (ns). The clock pins get an ideal edge of zero",
              "slew. Raw figures count from the clock pin. At-register figures take out the model's clock",
              "tree path, from its min to its max, because the model holds no mean register arrival. The",
              "timer with ideal clocks reports the lower of the two. Input margins include the port drive.", ""]
    lines += table(rows, ["corner", "pin", "clocks", "delay", "drive", "available", "raw", "margin",
                          "tree_path", "at_registers", "margin_at_registers"])
    lines += ["", "not read back"] + [f"  {entry}" for entry in NOT_READ] + [""]
    failed = record.failed()
    verdict = (f"READ BACK PASS on {views} ({len(record.items)} items)" if not failed else
               f"READ BACK FAIL on {views}: {', '.join(failed)}")
    lines.append(verdict)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
