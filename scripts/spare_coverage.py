#!/usr/bin/env python3
# ============================================================================
# spare_coverage.py : reach of spare groups over every standard cell
# ============================================================================

import argparse
import copy
import math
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

# Tie nets of a group: net suffix, tie cell, tied inputs
TIE_NETS = (
    ("low_0", "tie_0", (("flop_0", "D"), ("inv_0", "A"), ("inv_1", "A"),
                        ("buf_0", "A"), ("nand_0", "A"), ("nand_0", "B"))),
    ("low_1", "tie_1", (("nor_0", "A"), ("nor_0", "B"), ("mux_0", "A0"),
                        ("mux_0", "A1"), ("mux_0", "S"), ("aoi_0", "A1"))),
    ("low_2", "tie_2", (("aoi_0", "A2"), ("aoi_0", "B1"), ("oai_0", "A1"),
                        ("oai_0", "A2"), ("oai_0", "B1"))),
)
GATES = ("inv_0", "inv_1", "buf_0", "nand_0", "nor_0", "mux_0", "aoi_0", "oai_0")

# Delay cell of a planned group, on the third tie net
DELAY_KIND = "dly_0"
DELAY_CELL = "sg13g2_dlygate4sd3_1"
DELAY_NET = "low_2"

# Clock ports and the reset of their domain
DOMAIN_RESETS = {
    "core_clk": "u_core_reset.u_bypass",
    "axi_clk":  "u_axi_reset.u_bypass",
}
SCAN_ENABLE = "scan_en"
SCAN_OUT = re.compile(r"scan_out(\[[0-9]+\])?")

SPARE_NAME = re.compile(r"spare_(0|[1-9][0-9]*)_([a-z]+_[0-9]+)")
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|;|(?:\\.|[^\s\\;])+')
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
WORST_LISTED = 10
DETAILS_LISTED = 10


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def default_lef():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "ihp-sg13g2")
    return os.path.join(platform, "lef", "sg13g2_stdcell.lef")


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_clock_gate(master):
    return master.startswith(("sg13g2_lgcp_", "sg13g2_slgcp_"))


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_lockup_latch(master):
    return master.startswith("sg13g2_dllrq_")


def is_flop(master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf"))


def is_physical(master):
    return master.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna"))


# ============================================================================
# LEF sizes and pins
# ============================================================================

class Library:
    def __init__(self):
        self.sizes = {}
        self.pins = {}

    def inputs(self, master):
        return sorted(pin for pin, direction in self.pins[master].items() if direction == "INPUT")

    def outputs(self, master):
        return sorted(pin for pin, direction in self.pins[master].items() if direction == "OUTPUT")


def read_library(paths):
    library = Library()
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                library.pins[macro] = {}
            elif macro and words[0] == "SIZE" and pin is None:
                if len(words) < 5 or words[2] != "BY" or words[4] != ";":
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                try:
                    library.sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                library.pins[macro][pin] = None
            elif pin and words[0] == "DIRECTION":
                if len(words) < 3 or words[-1] != ";":
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                library.pins[macro][pin] = words[1]
            elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                if macro not in library.sizes:
                    raise InputError(f"{path}:{number}: macro {macro} has no SIZE")
                macro = None
        if macro:
            raise InputError(f"{path}: macro {macro} not ended")
    if not library.sizes:
        raise InputError(f"no macro sizes in {' '.join(paths)}")

    # The tie table must name every logic input of the group's gates.
    tied = {}
    for _, _, loads in TIE_NETS:
        for kind, pin in loads:
            tied.setdefault(kind, set()).add(pin)
    for kind in GATES:
        master = SPARE_CELLS[kind]
        if master not in library.pins or set(library.inputs(master)) != tied[kind]:
            raise InputError(f"inputs of {master} in the LEF differ from the tie nets of {kind}")
    return library


# ============================================================================
# DEF header, components, pins and nets
# ============================================================================

class Component:
    __slots__ = ("name", "master", "x", "y", "orientation", "first_line", "last_line")


class Net:
    __slots__ = ("name", "pins", "first_line", "last_line")


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = []
        self.header_line = None
        self.end_line = None
        self.ports = {}
        self.nets = {}
        self.nets_line = None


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


def read_port(tokens, path, line):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{path}:{line + 1}: cannot parse pin '{' '.join(tokens[:6])}'")
    direction = None
    for index in range(2, len(tokens) - 1):
        if tokens[index - 1] == "+" and tokens[index] == "DIRECTION":
            direction = tokens[index + 1]
    if direction is None:
        raise InputError(f"{path}:{line + 1}: pin {tokens[1]} has no DIRECTION")
    return unescape(tokens[1]), direction


def read_net(lines, start, path):
    # Connections first, then properties and wiring up to the ';'. Wiring
    # lines are only checked for their first word, to keep the run short.
    tokens = TOKEN.findall(lines[start])
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}:{start + 1}: cannot parse net '{lines[start].strip()[:80]}'")
    net = Net()
    net.name, net.pins, net.first_line = unescape(tokens[1]), [], start
    index, position = start, 2
    while True:
        while position < len(tokens) and tokens[position] == "(":
            group = tokens[position:position + 4]
            if len(group) == 4 and group[3] == ")":
                position += 4
            elif group[3:] == ["+"] and tokens[position + 4:position + 6] == ["SYNTHESIZED", ")"]:
                position += 6
            else:
                raise InputError(f"{path}:{index + 1}: cannot parse a connection of net {net.name}")
            if group[1] == "PIN":
                net.pins.append((None, unescape(group[2])))
            elif group[1] == "*" or group[2] == "*":
                raise InputError(f"{path}:{index + 1}: net {net.name} has a wildcard connection")
            else:
                net.pins.append((unescape(group[1]), group[2]))
        if position < len(tokens):
            break
        index += 1
        if index >= len(lines):
            raise InputError(f"{path}:{start + 1}: net {net.name} not ended before the end of the file")
        tokens, position = TOKEN.findall(lines[index]), 0
        if not tokens or tokens[0] not in ("(", "+", ";"):
            raise InputError(f"{path}:{index + 1}: cannot parse net {net.name} at '{lines[index].strip()[:40]}'")
    if tokens[position] not in ("+", ";"):
        raise InputError(f"{path}:{index + 1}: cannot parse net {net.name} at '{tokens[position]}'")
    if ";" in tokens[position:-1]:
        raise InputError(f"{path}:{index + 1}: text after ';'")
    ended = tokens[-1] == ";"
    while not ended:
        index += 1
        if index >= len(lines):
            raise InputError(f"{path}:{start + 1}: net {net.name} not ended before the end of the file")
        text = lines[index].strip()
        if not text.startswith(("+", "NEW")):
            raise InputError(f"{path}:{index + 1}: cannot parse net {net.name} at '{text[:40]}'")
        ended = text.endswith(";")
    net.last_line = index
    return net


def section_count(lines, index, path):
    tokens = TOKEN.findall(lines[index])
    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
        raise InputError(f"{path}:{index + 1}: cannot parse '{lines[index].strip()}'")
    return int(tokens[1])


def section_lines(lines, index, path, keyword):
    # Next statement, or None at END <keyword>
    while True:
        if index >= len(lines):
            raise InputError(f"{path}: {keyword} section not ended")
        text = lines[index].strip()
        if not text or text.startswith("#"):
            index += 1
            continue
        if text.split() == ["END", keyword]:
            return index, None
        return index, text


def read_def(path, lines):
    design = Design()
    seen = set()
    index = 0
    while index < len(lines):
        text = lines[index].lstrip()
        if not text.startswith(("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "END")):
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
            declared = section_count(lines, index, path)
            design.header_line = index
            index += 1
            while True:
                index, text = section_lines(lines, index, path, word)
                if text is None:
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

        elif word == "PINS":
            declared = section_count(lines, index, path)
            index += 1
            while True:
                index, text = section_lines(lines, index, path, word)
                if text is None:
                    break
                tokens, last = statement_tokens(lines, index, path)
                name, direction = read_port(tokens, path, index)
                if name in design.ports:
                    raise InputError(f"{path}:{index + 1}: pin {name} given twice")
                design.ports[name] = direction
                index = last + 1
            if len(design.ports) != declared:
                raise InputError(f"{path}: PINS declares {declared}, section holds {len(design.ports)}")
            index += 1

        elif word == "NETS":
            if design.nets_line is not None:
                raise InputError(f"{path}:{index + 1}: second NETS section")
            declared = section_count(lines, index, path)
            design.nets_line = index
            index += 1
            while True:
                index, text = section_lines(lines, index, path, word)
                if text is None:
                    break
                net = read_net(lines, index, path)
                if net.name in design.nets:
                    raise InputError(f"{path}:{index + 1}: net {net.name} given twice")
                design.nets[net.name] = net
                index = net.last_line + 1
            if len(design.nets) != declared:
                raise InputError(f"{path}: NETS declares {declared}, section holds {len(design.nets)}")
            index += 1

        elif text.split()[:2] == ["END", "DESIGN"]:
            break
        else:
            index += 1
    else:
        raise InputError(f"{path}: no END DESIGN, file truncated")

    for field, keyword in ((design.units, "UNITS"), (design.die, "DIEAREA"),
                           (design.header_line, "COMPONENTS"), (design.nets_line, "NETS")):
        if field is None:
            raise InputError(f"{path}: no {keyword}")
    return design


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, design, library, path):
        self.design = design
        self.library = library
        self.masters = {unescape(component.name): component.master for component in design.components}
        self.pin_net = {}
        self.drivers = {}
        for net in design.nets.values():
            for instance, pin in net.pins:
                if instance is None:
                    if pin not in design.ports:
                        raise InputError(f"{path}: net {net.name} connects pin {pin}, which PINS lacks")
                else:
                    master = self.masters.get(instance)
                    if master is None:
                        raise InputError(f"{path}: net {net.name} connects {instance}, which COMPONENTS lacks")
                    if master in library.pins and pin not in library.pins[master]:
                        raise InputError(f"{path}: net {net.name} connects {instance}/{pin}, a pin {master} lacks")
                key = (instance, pin)
                if key in self.pin_net:
                    raise InputError(f"{path}: {pin_text(key)} is on nets {self.pin_net[key]} and {net.name}")
                self.pin_net[key] = net.name

    def direction(self, instance, pin):
        if instance is None:
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.ports[pin])
        return self.library.pins.get(self.masters[instance], {}).get(pin)

    def driver(self, net_name):
        if net_name not in self.drivers:
            found = [key for key in self.design.nets[net_name].pins if self.direction(*key) == "OUTPUT"]
            self.drivers[net_name] = found[0] if len(found) == 1 else None
        return self.drivers[net_name]

    def source(self, instance, pin, through_gates=False):
        # Walks back through buffers, inverters and delay cells, and through
        # clock gates when asked. Returns the source pin, the inverter
        # count and a fault, if any.
        inversions = 0
        seen = set()
        while True:
            net_name = self.pin_net.get((instance, pin))
            if net_name is None:
                return None, inversions, f"{pin_text((instance, pin))} on no net"
            if net_name in seen:
                return None, inversions, f"loop through net {net_name}"
            seen.add(net_name)
            driver = self.driver(net_name)
            if driver is None:
                return None, inversions, f"net {net_name} without a single driver"
            instance, pin = driver
            if instance is None:
                return driver, inversions, None
            master = self.masters[instance]
            if is_buffer(master) or is_inverter(master):
                inputs = self.library.inputs(master)
                if len(inputs) != 1:
                    return driver, inversions, None
                inversions += is_inverter(master)
                pin = inputs[0]
            elif through_gates and is_clock_gate(master):
                pin = "CLK"
            else:
                return driver, inversions, None


def pin_text(key):
    instance, pin = key
    return f"port {pin}" if instance is None else f"{instance}/{pin}"


def source_text(source, inversions, fault):
    if fault:
        return fault
    text = pin_text(source)
    return f"{text} through {inversions} inverter{'s' if inversions > 1 else ''}" if inversions % 2 else text


# ============================================================================
# Spare wiring
# ============================================================================

def group_faults(number, netlist, design, delay=False):
    prefix = f"spare_{number}_"
    faults = []
    tie_nets, gates = TIE_NETS, GATES
    if delay:
        tie_nets = tuple((suffix, tie, loads + ((DELAY_KIND, "A"),) if suffix == DELAY_NET else loads)
                         for suffix, tie, loads in TIE_NETS)
        gates = GATES + (DELAY_KIND,)

    # Tied inputs on the group's own tie nets
    for suffix, tie, loads in tie_nets:
        net_name = prefix + suffix
        for kind, pin in loads:
            actual = netlist.pin_net.get((prefix + kind, pin))
            if actual != net_name:
                faults.append(f"{prefix}{kind}/{pin} on {actual or 'no net'}, not {net_name}")
    for suffix, tie, loads in tie_nets:
        net_name = prefix + suffix
        net = design.nets.get(net_name)
        if net is None:
            faults.append(f"no net {net_name}")
            continue
        wanted = {(prefix + tie, "L_LO")} | {(prefix + kind, pin) for kind, pin in loads}
        if (prefix + tie, "L_LO") not in net.pins:
            faults.append(f"{net_name} not driven by {prefix}{tie}")
        for key in net.pins:
            if key not in wanted:
                faults.append(f"{net_name} also holds {pin_text(key)}")

    # Gate outputs open
    for kind in gates:
        instance = prefix + kind
        for pin in netlist.library.outputs(SPARE_CELLS.get(kind) or netlist.masters[instance]):
            if (instance, pin) in netlist.pin_net:
                faults.append(f"{instance}/{pin} drives {netlist.pin_net[(instance, pin)]}")

    # Flip-flop output into its chain only
    flop = prefix + "flop_0"
    for pin in netlist.library.outputs(SPARE_CELLS["flop_0"]):
        net_name = netlist.pin_net.get((flop, pin))
        if pin != "Q" and net_name:
            faults.append(f"{flop}/{pin} drives {net_name}")
        elif pin == "Q" and net_name != prefix + "flop_q":
            faults.append(f"{flop}/Q on {net_name or 'no net'}, not {prefix}flop_q")
        elif pin == "Q":
            fault = chain_fault(netlist, design, (flop, "Q"))
            if fault:
                faults.append(fault)
    return faults


def chain_fault(netlist, design, driver):
    # Q may pass hold buffers, each net holding one driver and one load.
    seen = set()
    while True:
        net_name = netlist.pin_net[driver]
        if net_name in seen:
            return f"loop through net {net_name}"
        seen.add(net_name)
        loads = [key for key in design.nets[net_name].pins if key != driver]
        if len(loads) != 1:
            return f"{net_name} holds {len(loads)} loads, not one scan data pin"
        instance, pin = loads[0]
        if instance is None:
            if SCAN_OUT.fullmatch(pin) and design.ports[pin] == "OUTPUT":
                return None
            return f"{net_name} feeds port {pin}"
        master = netlist.masters[instance]
        if (is_scan_flop(master) and pin == "SCD" and instance != driver[0]
                or is_lockup_latch(master) and pin == "D"):
            return None
        outputs = netlist.library.outputs(master) if master in netlist.library.pins else []
        if is_buffer(master) and len(outputs) == 1 and (instance, outputs[0]) in netlist.pin_net:
            driver = (instance, outputs[0])
            continue
        return f"{net_name} feeds {instance}/{pin}"


def flop_faults(netlist, flop):
    # Returns the clock port and the faults of one spare flip-flop
    faults = []
    clock, inversions, fault = netlist.source(flop, "CLK")
    port = clock[1] if clock and clock[0] is None and not fault and inversions % 2 == 0 else None
    if port not in DOMAIN_RESETS:
        faults.append(("clock", f"CLK from {source_text(clock, inversions, fault)}"))
        port = None

    reset, inversions, fault = netlist.source(flop, "RESET_B")
    resets = {name: domain for domain, name in DOMAIN_RESETS.items()}
    domain = resets.get(reset[0]) if reset and not fault and inversions % 2 == 0 else None
    if domain is None:
        faults.append(("reset", f"RESET_B from {source_text(reset, inversions, fault)}"))
    elif port and domain != port:
        faults.append(("pairing", f"CLK from port {port} with RESET_B from {reset[0]}, the {domain} reset"))

    enable, inversions, fault = netlist.source(flop, "SCE")
    if not (enable == (None, SCAN_ENABLE) and not fault and inversions % 2 == 0):
        faults.append(("enable", f"SCE from {source_text(enable, inversions, fault)}"))
    return port, faults


# ============================================================================
# Spare plan
# ============================================================================

class PlanGroup:
    __slots__ = ("number", "x", "y", "clock", "delay", "origin")


PLAN_DELAYS = {"yes": True, "no": False}
PLAN_ORIGINS = ("grid", "added")


def read_plan(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    plan = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        group = PlanGroup()
        try:
            if len(words) != 6 or not re.fullmatch(r"0|[1-9][0-9]*", words[0]):
                raise ValueError
            group.number = int(words[0])
            group.x, group.y = float(words[1]), float(words[2])
            if not (math.isfinite(group.x) and math.isfinite(group.y)):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        group.clock, delay, group.origin = words[3:]
        if group.clock not in DOMAIN_RESETS or delay not in PLAN_DELAYS or group.origin not in PLAN_ORIGINS:
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        group.delay = PLAN_DELAYS[delay]
        if group.number in plan:
            raise InputError(f"{path}:{number}: group {group.number} planned twice")
        plan[group.number] = group
    if not plan:
        raise InputError(f"no group planned in {path}")
    return plan


def plan_text(plan):
    lines = [f"# {'group':<6}  {'x_um':>9}  {'y_um':>9}  {'clock':<9}  delay  origin"]
    for number, group in sorted(plan.items()):
        lines.append(f"{number:<8}  {group.x:>9.2f}  {group.y:>9.2f}  {group.clock:<9}  "
                     f"{'yes' if group.delay else 'no':<5}  {group.origin}")
    return lines


# ============================================================================
# Coverage
# ============================================================================

class Result:
    def __init__(self):
        self.reasons = []
        self.groups = {}
        self.complete = []
        self.counted = []
        self.centres = []
        self.incomplete = []
        self.used = {}
        self.declared = []
        self.taken = []
        self.idle = []
        self.stray = []
        self.flops = {}
        self.miswired = {}
        self.spare_cells = 0
        self.spare_area = 0.0
        self.checked = 0
        self.beyond = 0
        self.worst = []
        self.orphans = {}
        self.clocks = {}
        self.unclocked = []
        self.types = {}
        self.summary = ""
        self.clock_summary = ""
        self.type_summary = ""
        self.details = []
        self.plan = None
        self.cells = []
        self.places = {}


class ClockReach:
    def __init__(self):
        self.spares = []
        self.free = []
        self.flops = 0
        self.beyond = 0
        self.worst = None


def box(component, sizes, units):
    width, height = sizes[component.master]
    width, height = round(width * units), round(height * units)
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def measure(design, library, max_um, path, declared=(), taken_cells=(), plan=None):
    result = Result()
    result.declared = sorted(declared)
    sizes = library.sizes
    units = design.units
    limit = round(2 * max_um * units)
    die_x0, die_y0, die_x1, die_y1 = design.die
    netlist = Netlist(design, library, path)

    # Cells and spare groups
    cells = []
    functional_flops = []
    centres_of = {}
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
        centres_of[name] = (x0 + x1, y0 + y1)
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
        elif is_scan_flop(component.master):
            functional_flops.append((name, component.name))
        if component.master.startswith("sg13g2_") and not component.master.startswith("sg13g2_fill_"):
            cells.append((component.name, component.master, x0 + x1, y0 + y1))
    result.checked = len(cells)
    result.cells = cells
    result.places = centres_of

    # Spare flip-flop wiring
    for number in sorted(result.groups):
        master = result.groups[number].get("flop_0", (None,))[0]
        if master and is_scan_flop(master):
            flop = f"spare_{number}_flop_0"
            port, faults = flop_faults(netlist, flop)
            result.flops[number] = port
            if faults:
                result.miswired[number] = faults

    # Complete and unused groups, and their centres
    centres = []
    for number in sorted(result.groups):
        members = result.groups[number]
        kinds = {kind: master for kind, (master, _) in members.items()}
        if plan is not None:
            kinds.pop(DELAY_KIND, None)
        if kinds != SPARE_CELLS:
            result.incomplete.append(number)
            continue
        result.complete.append(number)
        faults = group_faults(number, netlist, design, plan is not None and DELAY_KIND in members)
        if number in declared:
            if faults:
                result.taken.append(number)
            else:
                result.idle.append(number)
            continue
        if faults:
            result.used[number] = faults
            continue
        boxes = [bounds for _, bounds in members.values()]
        centres.append((number,
                        min(b[0] for b in boxes) + max(b[2] for b in boxes),
                        min(b[1] for b in boxes) + max(b[3] for b in boxes)))
        result.counted.append(number)
    result.centres = centres

    # Free cells of each spare type, the unnamed cells of used groups included
    free = {master: [] for master in sorted(set(SPARE_CELLS.values()) | ({DELAY_CELL} if plan else set()))}
    known = set()
    for number in result.complete:
        for kind, (master, bounds) in result.groups[number].items():
            name = f"spare_{number}_{kind}"
            known.add(name)
            if number in result.used or number in result.miswired or name in taken_cells or master not in free:
                continue
            free[master].append((bounds[0] + bounds[2], bounds[1] + bounds[3]))
    for name in sorted(taken_cells):
        group = SPARE_NAME.fullmatch(name)
        if name not in known or not group or int(group.group(1)) not in declared:
            raise InputError(f"{path}: the mapping names {name}, which is no spare cell of a complete group it uses")

    # Nearest and second-nearest centre of every cell, in doubled units
    distances = []
    orphans = dict.fromkeys(result.counted, 0)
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

    # Nearest free cell of each spare type
    for master, spots in free.items():
        beyond = 0
        worst = None
        for name, _, x, y in cells:
            nearest = min((abs(x - spot_x) + abs(y - spot_y) for spot_x, spot_y in spots), default=None)
            if nearest is None or nearest > limit:
                beyond += 1
            if nearest is not None and (worst is None or nearest > worst[0]):
                worst = (nearest, name)
        result.types[master] = (len(spots), beyond, worst)
    if centres:
        result.beyond = sum(1 for entry in distances if entry[0] > limit)
        distances.sort(key=lambda entry: entry[0], reverse=True)
    else:
        result.beyond = len(distances)
    result.worst = distances[:WORST_LISTED]

    # Reach of spare flip-flops on each clock
    clocks = {port: ClockReach() for port in DOMAIN_RESETS}
    for number, port in result.flops.items():
        if port:
            centre = centres_of[f"spare_{number}_flop_0"]
            clocks[port].spares.append(centre)
            if number in result.counted and number not in result.miswired:
                clocks[port].free.append(centre)
    for name, shown in functional_flops:
        clock, inversions, fault = netlist.source(name, "CLK", through_gates=True)
        port = clock[1] if clock and clock[0] is None and not fault and inversions % 2 == 0 else None
        if port not in clocks:
            result.unclocked.append((shown, source_text(clock, inversions, fault)))
            continue
        reach = clocks[port]
        reach.flops += 1
        x, y = centres_of[name]
        nearest = min((abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in reach.free), default=None)
        if nearest is None or nearest > limit:
            reach.beyond += 1
        if nearest is not None and (reach.worst is None or nearest > reach.worst[0]):
            reach.worst = (nearest, shown)
    result.clocks = clocks

    # Verdict
    if not result.complete:
        result.reasons.append("no complete group")
    elif not result.counted:
        result.reasons.append("no unused group")
    if result.incomplete:
        result.reasons.append("incomplete group")
    if result.stray:
        result.reasons.append("spare name without group")
    if result.miswired:
        result.reasons.append("spare flip-flop miswired")
    # After a change from spares the reach of the groups left is a figure,
    # and every group that the change does not name must stay unused.
    if result.beyond and not declared:
        result.reasons.append(f"cells beyond {max_um:g} um")
    if declared and result.used:
        result.reasons.append("used group that the mapping does not name")
    if result.idle:
        result.reasons.append("group named used is unused")
    missing = [number for number in declared if number not in result.taken and number not in result.idle]
    if missing:
        result.reasons.append("group named used is missing or incomplete")

    for number, faults in sorted(result.used.items()):
        result.details.append(f"spare_coverage: group {number} used or miswired, {'; '.join(faults)}")
    for number, faults in sorted(result.miswired.items()):
        texts = "; ".join(text for _, text in faults)
        result.details.append(f"spare_coverage: spare_{number}_flop_0 miswired, {texts}")
    if plan is not None:
        result.plan = check_plan(result, plan, design, netlist, cells, centres_of, limit, max_um)

    incomplete = f" ({' '.join(str(number) for number in result.incomplete)})" if result.incomplete else ""
    used = f" ({' '.join(str(number) for number in sorted(result.used))})" if result.used else ""
    miswired = f" ({' '.join(str(number) for number in sorted(result.miswired))})" if result.miswired else ""
    stray = f", {len(result.stray)} spare names without group (first {result.stray[0]})" if result.stray else ""
    if result.worst and result.worst[0][0] is not None:
        worst = f"worst {um(result.worst[0][0], units):.1f} um at {result.worst[0][1]}"
    else:
        worst = "worst none (no group)"
    verdict = "PASS" if not result.reasons else f"FAIL ({', '.join(result.reasons)})"
    named = ""
    if declared:
        named = (f"{len(result.taken)} used as the mapping names ({' '.join(str(number) for number in result.taken)}), "
                 f"{len(result.idle)} named but unused, ")
    result.summary = (f"spare_coverage: {verdict}, {len(result.complete)} complete groups, {named}"
                      f"{len(result.used)} used or miswired{used}, "
                      f"{len(result.incomplete)} incomplete groups{incomplete}{stray}, "
                      f"{len(result.miswired)} spare flip-flops miswired{miswired}, "
                      f"{result.spare_cells} spare cells, {result.spare_area:.1f} um2 spare area, "
                      f"{result.checked} cells checked, {worst}, "
                      f"{result.beyond} cells beyond {max_um:g} um")

    parts = []
    for port, reach in clocks.items():
        free = "" if len(reach.free) == len(reach.spares) else f" ({len(reach.free)} in unused groups)"
        if reach.worst:
            worst = f"worst {um(reach.worst[0], units):.1f} um at {reach.worst[1]}"
        else:
            worst = "worst none (no spare flip-flop)"
        parts.append(f"{port} {len(reach.spares)} spare flip-flops{free}, {reach.flops} flip-flops, "
                     f"{reach.beyond} beyond {max_um:g} um, {worst}")
    if result.unclocked:
        parts.append(f"{len(result.unclocked)} flip-flops on no clock port (first {result.unclocked[0][0]})")
    result.clock_summary = f"spare_coverage: clocks {'; '.join(parts)}"
    parts = [f"{master[7:]} {count} free, {beyond} beyond" for master, (count, beyond, _) in result.types.items()]
    result.type_summary = f"spare_coverage: cell types (figure) {'; '.join(parts)}"
    return result


# ============================================================================
# Rules of the spare plan
# ============================================================================

PLAN_MISSING = "group of the plan missing or incomplete"
PLAN_EXTRA = "group not in the plan"
PLAN_DELAY = "delay cell not as planned"
PLAN_CLOCK = "spare flip-flop clock or reset not as planned"
PLAN_UNCLOCKED = "flip-flops on no clock port of the plan"


def plan_flop_reason(max_um):
    return f"flip-flops beyond {max_um:g} um of a spare flip-flop of their clock"


def plan_cell_reason(max_um):
    return f"cells beyond {max_um:g} um of a group with its delay cell"


class PlanReach:
    def __init__(self):
        self.spares = []
        self.flops = 0
        self.beyond = []
        self.worst = None


class PlanCheck:
    def __init__(self, plan):
        self.plan = plan
        self.faults = {}
        self.unplanned = []
        self.offsets = {}
        self.clocks = {}
        self.reach = {port: PlanReach() for port in DOMAIN_RESETS}
        self.unclocked = []
        self.flop_spares = []
        self.delay_groups = []
        self.delays = []
        self.checked = 0
        self.beyond = 0
        self.worst = []
        self.orphans = {}
        self.reasons = []
        self.rules = {}
        self.summary = ""


def check_plan(result, plan, design, netlist, cells, centres_of, limit, max_um):
    check = PlanCheck(plan)
    units = design.units

    # (a) groups, delay cells, clocks and resets as planned
    for number, group in sorted(plan.items()):
        prefix = f"spare_{number}_"
        members = result.groups.get(number)
        faults = []
        if members is None:
            check.faults[number] = [(PLAN_MISSING, f"group {number} of the plan is not in the DEF")]
            continue
        if number in result.incomplete:
            lacking = [kind for kind, master in SPARE_CELLS.items() if members.get(kind, (None,))[0] != master]
            others = [kind for kind in members if kind not in SPARE_CELLS and kind != DELAY_KIND]
            text = f"group {number} incomplete, lacks {' '.join(lacking) or 'nothing'}"
            faults.append((PLAN_MISSING, text + (f", holds {' '.join(others)}" if others else "")))
        boxes = [bounds for _, bounds in members.values()]
        centre_x = min(b[0] for b in boxes) + max(b[2] for b in boxes)
        centre_y = min(b[1] for b in boxes) + max(b[3] for b in boxes)
        check.offsets[number] = abs(centre_x - 2 * group.x * units) + abs(centre_y - 2 * group.y * units)

        delay = members.get(DELAY_KIND)
        instance = prefix + DELAY_KIND
        if group.delay and delay is None:
            faults.append((PLAN_DELAY, f"group {number} is planned with a delay cell and has no {instance}"))
        elif not group.delay and delay is not None:
            faults.append((PLAN_DELAY, f"group {number} is planned without a delay cell and holds {instance}"))
        elif delay is not None:
            if delay[0] != DELAY_CELL:
                faults.append((PLAN_DELAY, f"{instance} is {delay[0]}, not {DELAY_CELL}"))
            net_name = netlist.pin_net.get((instance, "A"))
            if net_name != prefix + DELAY_NET:
                faults.append((PLAN_DELAY, f"{instance}/A on {net_name or 'no net'}, not {prefix}{DELAY_NET}"))
            for pin in netlist.library.outputs(delay[0]):
                if (instance, pin) in netlist.pin_net:
                    faults.append((PLAN_DELAY, f"{instance}/{pin} drives {netlist.pin_net[(instance, pin)]}"))

        flop = prefix + "flop_0"
        if is_scan_flop(members.get("flop_0", ("",))[0]):
            clock, inversions, fault = netlist.source(flop, "CLK", through_gates=True)
            port = clock[1] if clock and clock[0] is None and not fault and inversions % 2 == 0 else None
            check.clocks[number] = port
            if port != group.clock:
                faults.append((PLAN_CLOCK, f"{flop}/CLK from {source_text(clock, inversions, fault)}, "
                                           f"planned on port {group.clock}"))
            reset, inversions, fault = netlist.source(flop, "RESET_B")
            wanted = (DOMAIN_RESETS[group.clock], "X")
            if reset != wanted or fault or inversions % 2:
                faults.append((PLAN_CLOCK, f"{flop}/RESET_B from {source_text(reset, inversions, fault)}, "
                                           f"planned on {pin_text(wanted)}, the {group.clock} reset"))
        if faults:
            check.faults[number] = faults
    check.unplanned = sorted(number for number in result.groups if number not in plan)

    # (b) every flip-flop near a spare flip-flop of its own clock
    group_centres = {number: (x, y) for number, x, y in result.centres}
    for number in result.counted:
        faults = check.faults.get(number, [])
        if number in plan and number not in result.miswired and all(kind != PLAN_CLOCK for kind, _ in faults):
            port = plan[number].clock
            check.reach[port].spares.append((number,) + centres_of[f"spare_{number}_flop_0"])
    for component in design.components:
        name = unescape(component.name)
        if name.startswith("spare_") or not is_flop(component.master):
            continue
        clock, inversions, fault = netlist.source(name, "CLK", through_gates=True)
        port = clock[1] if clock and clock[0] is None and not fault and inversions % 2 == 0 else None
        if port not in check.reach:
            check.unclocked.append((component.name, source_text(clock, inversions, fault)))
            continue
        reach = check.reach[port]
        reach.flops += 1
        x, y = centres_of[name]
        nearest = None
        within = []
        for number, spare_x, spare_y in reach.spares:
            distance = abs(x - spare_x) + abs(y - spare_y)
            if distance <= limit:
                within.append(number)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, number)
        check.flop_spares.append((name, port, tuple(within)))
        if nearest is None or nearest[0] > limit:
            # The nearest group centre is reported beside it, because the spare
            # flip-flop sits a row off its centre.
            centre = min(((abs(x - group_centres[number][0]) + abs(y - group_centres[number][1]), number)
                          for number, _, _ in reach.spares), default=None)
            reach.beyond.append((nearest, component.name, x, y, centre))
        if nearest is not None and (reach.worst is None or nearest[0] > reach.worst[0][0]):
            reach.worst = (nearest, component.name)
    for reach in check.reach.values():
        reach.beyond.sort(key=lambda entry: -1 if entry[0] is None else entry[0][0], reverse=True)

    # (c) every cell near the delay cell of a complete, unused group
    delays = [(number,) + centres_of[f"spare_{number}_{DELAY_KIND}"] for number, _, _ in result.centres
              if result.groups[number].get(DELAY_KIND, (None,))[0] == DELAY_CELL]
    check.delays = delays
    check.delay_groups = [number for number, _, _ in delays]
    check.orphans = dict.fromkeys(check.delay_groups, 0)
    distances = []
    for name, master, x, y in cells:
        if is_physical(master) or unescape(name).startswith("spare_"):
            continue
        best = second = nearest = None
        for number, delay_x, delay_y in delays:
            distance = abs(x - delay_x) + abs(y - delay_y)
            if best is None or distance < best:
                best, second, nearest = distance, best, number
            elif second is None or distance < second:
                second = distance
        distances.append((best, name, master, x, y, nearest))
        if best is not None and best <= limit and (second is None or second > limit):
            check.orphans[nearest] += 1
    check.checked = len(distances)
    check.beyond = sum(1 for entry in distances if entry[0] is None or entry[0] > limit)
    distances.sort(key=lambda entry: -1 if entry[0] is None else entry[0], reverse=True)
    check.worst = distances[:WORST_LISTED]

    # Verdict and details
    kinds = {kind for faults in check.faults.values() for kind, _ in faults}
    for reason in (PLAN_MISSING, PLAN_DELAY, PLAN_CLOCK):
        if reason in kinds:
            check.reasons.append(reason)
    if check.unplanned:
        check.reasons.append(PLAN_EXTRA)
    check.rules = dict.fromkeys(check.reasons, "(a)")
    if any(reach.beyond for reach in check.reach.values()):
        check.reasons.append(plan_flop_reason(max_um))
        check.rules[plan_flop_reason(max_um)] = "(b)"
    if check.unclocked:
        check.reasons.append(PLAN_UNCLOCKED)
        check.rules[PLAN_UNCLOCKED] = "(b)"
    if check.beyond:
        check.reasons.append(plan_cell_reason(max_um))
        check.rules[plan_cell_reason(max_um)] = "(c)"
    result.reasons += check.reasons
    for number, faults in sorted(check.faults.items()):
        result.details.append(f"spare_coverage: plan group {number}, {'; '.join(text for _, text in faults)}")
    if check.unplanned:
        result.details.append(f"spare_coverage: groups not in the plan: {' '.join(map(str, check.unplanned))}")

    planned = sum(1 for number in plan if number not in check.faults)
    offset = max(check.offsets.values(), default=None)
    offset = f"{um(offset, units):.2f} um" if offset is not None else "none"
    parts = []
    for port, reach in check.reach.items():
        if reach.worst:
            worst = f"worst {um(reach.worst[0][0], units):.1f} um at {reach.worst[1]}"
        else:
            worst = "worst none (no spare flip-flop)"
        parts.append(f"{port} {len(reach.spares)} spare flip-flops, {reach.flops} flip-flops, "
                     f"{len(reach.beyond)} beyond {max_um:g} um, {worst}")
    if check.unclocked:
        parts.append(f"{len(check.unclocked)} flip-flops on no clock port (first {check.unclocked[0][0]})")
    if check.worst and check.worst[0][0] is not None:
        worst = (f"worst {um(check.worst[0][0], units):.1f} um at {check.worst[0][1]} "
                 f"to spare_{check.worst[0][5]}_{DELAY_KIND}")
    else:
        worst = "worst none (no group with its delay cell)"
    verdict = "PASS" if not check.reasons else f"FAIL ({', '.join(check.reasons)})"
    check.summary = (f"spare_coverage: plan {verdict}; "
                     f"(a) {planned} of {len(plan)} planned groups as planned, "
                     f"{len(check.unplanned)} groups not in the plan, largest centre offset {offset}; "
                     f"(b) {'; '.join(parts)}; "
                     f"(c) {len(check.delay_groups)} delay cells in complete, unused groups, "
                     f"{check.checked} cells checked, "
                     f"{worst}, {check.beyond} cells beyond {max_um:g} um")
    return check


def um(doubled, units):
    return doubled / (2.0 * units)


def check(path, library, max_um, declared=(), taken_cells=(), plan=None):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = read_def(path, lines)
    return design, lines, measure(design, library, max_um, path, declared, taken_cells, plan)


def print_result(result):
    for line in result.details[:DETAILS_LISTED]:
        print(line)
    if len(result.details) > DETAILS_LISTED:
        print(f"spare_coverage: {len(result.details) - DETAILS_LISTED} more groups and flip-flops not listed")
    print(result.summary)
    print(result.clock_summary)
    print(result.type_summary)
    if result.plan:
        print(result.plan.summary)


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
                  f"{'group':>6}  {'centre x (um)':>14}  {'centre y (um)':>14}  {'cells':>5}  "
                  f"{'clock':<9}  status"]
        centres = {number: (x, y) for number, x, y in result.centres}
        for number in sorted(result.groups):
            count = len(result.groups[number])
            clock = result.flops.get(number) or "-"
            if number in centres:
                x, y = centres[number]
                lines.append(f"{number:>6}  {um(x, units):>14.2f}  {um(y, units):>14.2f}  {count:>5}  "
                             f"{clock:<9}  complete, unused")
            elif number in result.used:
                lines.append(f"{number:>6}  {'-':>14}  {'-':>14}  {count:>5}  {clock:<9}  used or miswired")
                lines += [f"{'':>8}{fault}" for fault in result.used[number]]
            elif number in result.taken:
                lines.append(f"{number:>6}  {'-':>14}  {'-':>14}  {count:>5}  {clock:<9}  used, as the mapping names")
            elif number in result.idle:
                lines.append(f"{number:>6}  {'-':>14}  {'-':>14}  {count:>5}  {clock:<9}  named used, but unused")
            else:
                lines.append(f"{number:>6}  {'-':>14}  {'-':>14}  {count:>5}  {clock:<9}  incomplete")

        lines += ["", "Spare flip-flop wiring", ""]
        if result.miswired:
            for number, faults in sorted(result.miswired.items()):
                lines += [f"spare_{number}_flop_0  {text}" for _, text in faults]
        else:
            lines.append(f"Every spare flip-flop has CLK, RESET_B and SCE from its own domain "
                         f"({len(result.flops)} checked).")

        lines += ["", "Worst cells", "",
                  f"{'distance (um)':>13}  {'x (um)':>9}  {'y (um)':>9}  {'group':>5}  {'cell':<18}  instance"]
        for distance, name, master, x, y, nearest in result.worst:
            shown = "-" if distance is None else f"{um(distance, units):.2f}"
            group = "-" if nearest is None else str(nearest)
            lines.append(f"{shown:>13}  {um(x, units):>9.2f}  {um(y, units):>9.2f}  {group:>5}  {master:<18}  {name}")

        lines += ["", "Spare flip-flops by clock", "",
                  "Reach counts the spare flip-flops of complete, unused groups only.", "",
                  f"{'clock':<9}  {'spares':>6}  {'unused':>6}  {'flip-flops':>10}  "
                  f"{'beyond':>6}  {'worst (um)':>10}  worst flip-flop"]
        for port, reach in result.clocks.items():
            worst = f"{um(reach.worst[0], units):.2f}" if reach.worst else "-"
            name = reach.worst[1] if reach.worst else "-"
            lines.append(f"{port:<9}  {len(reach.spares):>6}  {len(reach.free):>6}  {reach.flops:>10}  "
                         f"{reach.beyond:>6}  {worst:>10}  {name}")
        for name, source in result.unclocked[:WORST_LISTED]:
            lines.append(f"no clock port: {name}, CLK from {source}")

        lines += ["", "Spare cells by type", "",
                  "Reach of the nearest free cell of each type, whether its group is used or not. A figure, not a bar.", "",
                  f"{'cell':<18}  {'free':>5}  {'beyond':>6}  {'worst (um)':>10}  worst cell"]
        for master, (count, beyond, worst) in result.types.items():
            shown = f"{um(worst[0], units):.2f}" if worst else "-"
            lines.append(f"{master:<18}  {count:>5}  {beyond:>6}  {shown:>10}  {worst[1] if worst else '-'}")
        if result.plan:
            lines += plan_report(result, units, max_um)
        lines += ["", result.summary, result.clock_summary, result.type_summary]
        if result.plan:
            lines.append(result.plan.summary)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def plan_report(result, units, max_um):
    check = result.plan
    lines = ["", "Spare plan", "",
             f"Rule (a): every group of the plan is complete in the DEF, holds {DELAY_CELL} on "
             f"spare_<n>_{DELAY_NET} where the plan gives a delay cell and none elsewhere, and its flip-flop "
             "takes the planned clock port (through buffers, inverters and clock gates) and that clock's reset.",
             "No group is in the DEF that the plan lacks. The offset is the distance from the planned centre to "
             "the centre of the group's cells, a figure.", "",
             f"{'group':>6}  {'x (um)':>9}  {'y (um)':>9}  {'clock':<9}  {'delay':<5}  {'origin':<6}  "
             f"{'offset (um)':>11}  {'traced clock':<12}  status"]
    for number, group in sorted(check.plan.items()):
        offset = f"{um(check.offsets[number], units):.2f}" if number in check.offsets else "-"
        traced = check.clocks.get(number) or "-"
        faults = check.faults.get(number, [])
        lines.append(f"{number:>6}  {group.x:>9.2f}  {group.y:>9.2f}  {group.clock:<9}  "
                     f"{'yes' if group.delay else 'no':<5}  {group.origin:<6}  {offset:>11}  {traced:<12}  "
                     f"{'as planned' if not faults else 'not as planned'}")
        lines += [f"{'':>8}{text}" for _, text in faults]
    for number in check.unplanned:
        lines.append(f"{number:>6}  group in the DEF, not in the plan")

    lines += ["", f"Rule (b): every flip-flop lies within {max_um:g} um (Manhattan, centre to centre) of the spare "
              "flip-flop of a complete, unused group planned on its clock.",
              "Flip-flops are the cells of the kit's flip-flop masters (sg13g2_df*, sg13g2_sdf*) whose names do "
              "not begin with spare_, and their clock is traced back through buffers, inverters and clock gates "
              "to a clock port. Latches (sg13g2_dl*, the lockup latches among them) and clock gates are not "
              "flip-flops.", "",
              f"{'clock':<9}  {'spares':>6}  {'flip-flops':>10}  {'beyond':>6}  {'worst (um)':>10}  worst flip-flop"]
    for port, reach in check.reach.items():
        worst = f"{um(reach.worst[0][0], units):.2f}" if reach.worst else "-"
        lines.append(f"{port:<9}  {len(reach.spares):>6}  {reach.flops:>10}  {len(reach.beyond):>6}  "
                     f"{worst:>10}  {reach.worst[1] if reach.worst else '-'}")
    for name, source in check.unclocked[:WORST_LISTED]:
        lines.append(f"no clock port: {name}, CLK from {source}")
    for port, reach in check.reach.items():
        if not reach.beyond:
            continue
        lines += ["", f"{port} flip-flops beyond {max_um:g} um, farthest first "
                  f"({min(len(reach.beyond), WORST_LISTED)} of {len(reach.beyond)})", "",
                  "Each flip-flop is given with its distance to the nearest spare flip-flop of its clock, "
                  "which the rule measures, and to the nearest centre of a group on its clock, a figure.", "",
                  f"{'to spare (um)':>13}  {'group':>5}  {'to centre (um)':>14}  {'group':>5}  "
                  f"{'x (um)':>9}  {'y (um)':>9}  flip-flop"]
        for nearest, name, x, y, centre in reach.beyond[:WORST_LISTED]:
            shown = "-" if nearest is None else f"{um(nearest[0], units):.2f}"
            group = "-" if nearest is None else str(nearest[1])
            to_centre = "-" if centre is None else f"{um(centre[0], units):.2f}"
            centre_group = "-" if centre is None else str(centre[1])
            lines.append(f"{shown:>13}  {group:>5}  {to_centre:>14}  {centre_group:>5}  "
                         f"{um(x, units):>9.2f}  {um(y, units):>9.2f}  {name}")

    lines += ["", f"Rule (c): every standard cell lies within {max_um:g} um (Manhattan, centre to centre) of the "
              f"delay cell (spare_<n>_{DELAY_KIND}) of a complete, unused group that holds it. Rule 1 still "
              "measures to the group centre. Spare cells and cells without function (fill, decap, antenna "
              "diodes) are left out.",
              f"{len(check.delay_groups)} delay cells in complete, unused groups, {check.checked} cells checked, "
              f"{check.beyond} beyond {max_um:g} um.", "",
              f"{'distance (um)':>13}  {'x (um)':>9}  {'y (um)':>9}  {'delay cell':<14}  {'cell':<18}  instance"]
    for distance, name, master, x, y, nearest in check.worst:
        shown = "-" if distance is None else f"{um(distance, units):.2f}"
        delay = "-" if nearest is None else f"spare_{nearest}_{DELAY_KIND}"
        lines.append(f"{shown:>13}  {um(x, units):>9.2f}  {um(y, units):>9.2f}  {delay:<14}  {master:<18}  {name}")
    return lines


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


def name_pattern(name):
    return "".join(re.escape(char) if char.isalnum() or char == "_" else r"\\?" + re.escape(char)
                   for char in name)


def remove_connection(lines, net, key):
    # Returns the connection as written, escapes included
    pattern = re.compile(r"\(\s*" + name_pattern(key[0]) + r"\s+" + name_pattern(key[1]) + r"\s*\)\s?")
    for index in range(net.first_line, net.last_line + 1):
        match = pattern.search(lines[index])
        if match:
            lines[index] = lines[index][:match.start()] + lines[index][match.end():]
            return match.group(0).strip()
    raise InputError(f"cannot move {pin_text(key)}, it is not on net {net.name}")


def add_connection(lines, net, connection):
    lines[net.first_line] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} {connection}",
                                   lines[net.first_line], count=1)


def move_connection(design, lines, key, source, target):
    lines = list(lines)
    add_connection(lines, design.nets[target], remove_connection(lines, design.nets[source], key))
    return lines


def without_components(design, netlist, lines, names):
    # Nets lose the pins of the removed cells, and the chain link of a
    # removed spare flip-flop is closed again, so that only the cells go
    # missing.
    lines = list(lines)
    for net in design.nets.values():
        for key in net.pins:
            if key[0] in names:
                remove_connection(lines, net, key)
    for name in names:
        if not name.endswith("_flop_0"):
            continue
        flop_q = design.nets.get(name[:-len("flop_0")] + "flop_q")
        loads = [key for key in flop_q.pins if key[0] not in names] if flop_q else []
        previous = netlist.pin_net.get((name, "SCD"))
        if len(loads) == 1 and previous:
            add_connection(lines, design.nets[previous], remove_connection(lines, flop_q, loads[0]))

    dropped = set()
    kept = len(design.components)
    for component in design.components:
        if unescape(component.name) in names:
            dropped.update(range(component.first_line, component.last_line + 1))
            kept -= 1
    result = [line for index, line in enumerate(lines) if index not in dropped]
    result[design.header_line] = f"COMPONENTS {kept} ;"
    return result


def nearest_data_net(design, library, netlist, centre):
    best = None
    for component in design.components:
        name = unescape(component.name)
        if not is_scan_flop(component.master) or name.startswith("spare_"):
            continue
        x0, y0, x1, y1 = box(component, library.sizes, design.units)
        distance = abs(x0 + x1 - centre[0]) + abs(y0 + y1 - centre[1])
        if (name, "D") in netlist.pin_net and (best is None or distance < best[0]):
            best = (distance, netlist.pin_net[(name, "D")])
    return best[1] if best else None


def clock_net(design, netlist, port, preferred):
    # CLK net of a flip-flop on the clock tree of port, spares first
    names = preferred + [unescape(component.name) for component in design.components
                         if is_scan_flop(component.master)]
    for name in names:
        source, inversions, fault = netlist.source(name, "CLK")
        if source == (None, port) and not fault and inversions % 2 == 0:
            return netlist.pin_net[(name, "CLK")]
    return None


def reset_net(design, netlist, port, preferred):
    # RESET_B net of a flip-flop in the reset domain of port, spares first
    names = preferred + [unescape(component.name) for component in design.components
                         if is_scan_flop(component.master)]
    for name in names:
        source, inversions, fault = netlist.source(name, "RESET_B")
        if source == (DOMAIN_RESETS[port], "X") and not fault and inversions % 2 == 0:
            return netlist.pin_net[(name, "RESET_B")]
    return None


def plan_cases(design, netlist, lines, good, plan, max_um, first):
    check = good.plan
    cases = []

    # The flip-flop with the fewest spare flip-flops of its clock in reach
    # loses all of them to the other clock. The plan follows the DEF, so
    # that only rule (b) is left to catch it.
    spares = {port: len(reach.spares) for port, reach in check.reach.items()}
    candidates = [(len(numbers), spares[port], name, port, numbers)
                  for name, port, numbers in check.flop_spares if numbers]
    if not candidates:
        raise InputError("no flip-flop has a spare flip-flop of its clock in reach")
    _, _, target, port, numbers = min(candidates)
    other = next(name for name in DOMAIN_RESETS if name != port)
    preferred = [f"spare_{number}_flop_0" for number, _, _ in check.reach[other].spares]
    other_clock = clock_net(design, netlist, other, preferred)
    other_reset = reset_net(design, netlist, other, preferred)
    if other_clock is None or other_reset is None:
        raise InputError(f"no clock or reset net of {other} to move a spare flip-flop to")
    reclocked = lines
    for number in numbers:
        flop = f"spare_{number}_flop_0"
        reclocked = move_connection(design, reclocked, (flop, "CLK"), netlist.pin_net[(flop, "CLK")], other_clock)
        reclocked = move_connection(design, reclocked, (flop, "RESET_B"), netlist.pin_net[(flop, "RESET_B")],
                                    other_reset)
    moved_plan = {number: copy.copy(group) for number, group in plan.items()}
    for number in numbers:
        moved_plan[number].clock = other
    groups = " ".join(str(number) for number in numbers)
    plural = "s" if len(numbers) > 1 else ""
    cases.append((f"(i) spare flip-flop{plural} of group{plural} {groups}, all {port} spares in reach of "
                  f"{target}, moved to {other_clock} and {other_reset} of {other}, and so planned",
                  reclocked, plan_flop_reason(max_um), None, None, plan_text(moved_plan), (),
                  ("(a)", "1", "(c)"), None))

    # Delay cell of the group that the most cells depend on
    if not check.delay_groups:
        raise InputError("no group holds its delay cell")
    lacking = max(check.delay_groups, key=lambda number: (check.orphans[number], -number))
    also = (plan_cell_reason(max_um),) if check.orphans[lacking] else ()
    cases.append((f"(j) spare_{lacking}_{DELAY_KIND} removed, {check.orphans[lacking]} cells left with no group "
                  f"with its delay cell in reach",
                  without_components(design, netlist, lines, {f"spare_{lacking}_{DELAY_KIND}"}),
                  PLAN_DELAY, None, None, None, also, (), None))

    # Clock against the plan, a group that the plan lacks, an unparsed line
    cases.append(("(k) the DEF of (i) against the plan as given", reclocked, PLAN_CLOCK, None, None, None,
                  (), (), None))
    cases.append((f"(l) group {first} left out of the plan", lines, PLAN_EXTRA, None, None,
                  plan_text({number: group for number, group in plan.items() if number != first}), (), (), None))
    broken = [" ".join(line.split()[:4]) if line.split()[:1] == [str(first)] else line for line in plan_text(plan)]
    cases.append((f"(m) plan line of group {first} without its delay and origin", lines, "input error",
                  None, None, broken, (), (), None))

    # Rule 1 alone against the plan: the groups that alone reach some cells
    # leave the DEF and the plan together. Their delay cells and spare
    # flip-flops leave with them, so rules (b) and (c) may fail as well.
    units = design.units
    flop_reach = {name: frozenset(numbers) for name, _, numbers in check.flop_spares}
    functional = [(x, y) for name, _, x, y in good.cells if not unescape(name).startswith("spare_")]
    removed, count = smallest_cut(functional, good.centres, round(2 * max_um * units),
                                  set(interior_groups(good)), flop_reach)
    if not removed:
        raise InputError("no set of interior groups alone reaches any cell")
    names = {f"spare_{number}_{kind}" for number in removed for kind in good.groups[number]}
    listed = " ".join(str(number) for number in sorted(removed))
    plural = "s" if len(removed) > 1 else ""
    cases.append((f"(n) interior group{plural} {listed} removed from the DEF and the plan, {count} "
                  f"cell{'s' if count > 1 else ''} left with no group in reach",
                  without_components(design, netlist, lines, names),
                  f"cells beyond {max_um:g} um", None, None,
                  plan_text({number: group for number, group in plan.items() if number not in removed}),
                  (), ("(a)",), None))

    # Rule (c) alone: delay cells removed and planned so
    removed, count = smallest_cut(
        [(x, y) for name, master, x, y in good.cells
         if not is_physical(master) and not unescape(name).startswith("spare_")],
        check.delays, round(2 * max_um * units), set(check.delay_groups))
    if not removed:
        raise InputError("no set of delay cells alone reaches any cell")
    lean_plan = {number: copy.copy(group) for number, group in plan.items()}
    for number in removed:
        lean_plan[number].delay = False
    listed = " ".join(f"spare_{number}_{DELAY_KIND}" for number in sorted(removed))
    cases.append((f"(o) {listed} removed and the plan without {'them' if len(removed) > 1 else 'it'}, "
                  f"{count} cell{'s' if count > 1 else ''} left with no delay cell in reach",
                  without_components(design, netlist, lines, {f"spare_{number}_{DELAY_KIND}" for number in removed}),
                  plan_cell_reason(max_um), None, None, plan_text(lean_plan), (), ("(a)", "1", "(b)"), None))

    # Rules (b) and (c) measured to the spare flip-flop and the delay cell,
    # not to the group centre
    cases.append(moved_flop_case(design, netlist, lines, good, max_um))
    cases.append(moved_logic_case(design, netlist, lines, good, max_um))
    return cases


def smallest_cut(cells, points, limit, allowed, flop_reach=None):
    # A cell's reach set is every group within limit of it. The smallest
    # set of allowed groups that is some cell's reach set leaves that cell
    # out of reach once removed. Among equal sizes, sets that leave every
    # flip-flop a spare of its clock come first, then the most cells.
    counts = {}
    for x, y in cells:
        reach = frozenset(number for number, point_x, point_y in points
                          if abs(x - point_x) + abs(y - point_y) <= limit)
        if reach and reach <= allowed:
            counts[reach] = counts.get(reach, 0) + 1
    if not counts:
        return None, 0

    def key(numbers):
        flops = sum(1 for reach in (flop_reach or {}).values() if reach and reach <= numbers)
        return len(numbers), flops > 0, -counts[numbers], sorted(numbers)

    chosen = min(counts, key=key)
    return chosen, counts[chosen]


def moved_cell(design, netlist, lines, good, max_um, setups):
    # A cell is moved onto the diamond 1 um inside the reach of a group
    # centre, to a place more than 1 um beyond every point that the rule
    # measures to. Such places lie on the side away from the group's own
    # point (its spare flip-flop or delay cell), which sits off the centre.
    # Places within reach of a preferred point come first, so that the
    # other rules still pass. Each setup is (anchors, points, movers,
    # preferred), with anchors and points as (group, x, y).
    units = design.units
    limit = round(2 * max_um * units)
    margin = 2 * units
    radius = limit - margin
    step = 4 * units
    die_x0, die_y0, die_x1, die_y1 = (2 * value for value in design.die)
    edge = 40 * units  # 20 um, so that the moved cell stays inside the die
    best = None
    for index, (anchors, points, movers, preferred) in enumerate(setups):
        if not movers:
            continue
        for number, centre_x, centre_y in anchors:
            for offset in range(0, 4 * radius, step):
                side, along = divmod(offset, radius)
                x, y = ((centre_x + radius - along, centre_y + along),
                        (centre_x - along, centre_y + radius - along),
                        (centre_x - radius + along, centre_y - along),
                        (centre_x + along, centre_y - radius + along))[side]
                if any(abs(x - point_x) + abs(y - point_y) <= limit + margin for _, point_x, point_y in points):
                    continue
                if not (die_x0 + edge < x < die_x1 - edge and die_y0 + edge < y < die_y1 - edge):
                    continue
                kept = all(any(abs(x - point_x) + abs(y - point_y) <= limit - margin for _, point_x, point_y in group)
                           for group in preferred)
                candidate = (not kept, number, index, offset, x, y)
                if best is None or candidate < best:
                    best = candidate
    if best is None:
        return None
    missed, number, index, _, x, y = best
    anchors, points, movers, _ = setups[index]

    # The nearest mover takes the place
    places = good.places
    name = min(movers, key=lambda mover: (abs(places[mover][0] - x) + abs(places[mover][1] - y), mover))
    component = next(component for component in design.components if unescape(component.name) == name)
    x0, y0, x1, y1 = box(component, netlist.library.sizes, units)
    new_x, new_y = (x - (x1 - x0)) // 2, (y - (y1 - y0)) // 2
    moved = list(lines)
    pattern = re.compile(r"\b(PLACED|FIXED|COVER)(\s*\(\s*)-?\d+(\s+)-?\d+(\s*\))")
    for line in range(component.first_line, component.last_line + 1):
        text, found = pattern.subn(lambda match: f"{match.group(1)}{match.group(2)}{new_x}{match.group(3)}{new_y}"
                                                 f"{match.group(4)}", moved[line], count=1)
        if found:
            moved[line] = text
            break
    else:
        raise InputError(f"cannot move {name}, its placement is not found")
    x, y = 2 * new_x + (x1 - x0), 2 * new_y + (y1 - y0)
    centre_x, centre_y = next((ax, ay) for anchor, ax, ay in anchors if anchor == number)
    point_x, point_y = next((px, py) for point, px, py in points if point == number)
    place = (f"moved to ({um(x, units):.2f}, {um(y, units):.2f}) um, "
             f"{um(abs(x - centre_x) + abs(y - centre_y), units):.2f} um from the centre of group {number} and "
             f"{um(abs(x - point_x) + abs(y - point_y), units):.2f} um from")
    return component.name, number, index, place, moved, missed


# The places of the spare flip-flops and delay cells are taken from the DEF,
# not from the check, so that a check that measures to the centre fails.

def moved_flop_case(design, netlist, lines, good, max_um):
    check = good.plan
    centres = {number: (x, y) for number, x, y in good.centres}
    delays = [(number,) + good.places[f"spare_{number}_{DELAY_KIND}"] for number in check.delay_groups]
    ports = list(check.reach)
    setups = []
    for port in ports:
        numbers = [number for number, _, _ in check.reach[port].spares]
        setups.append(([(number,) + centres[number] for number in numbers],
                       [(number,) + good.places[f"spare_{number}_flop_0"] for number in numbers],
                       [name for name, clock, _ in check.flop_spares if clock == port], [delays]))
    moved = moved_cell(design, netlist, lines, good, max_um, setups)
    if moved is None:
        raise InputError("no place lies within reach of a group centre and beyond reach of every spare "
                         "flip-flop of its clock")
    name, number, index, place, moved_lines, missed = moved
    port = ports[index]
    return (f"(p) {name} of {port} {place} spare_{number}_flop_0", moved_lines, plan_flop_reason(max_um),
            None, None, None, (), ("(a)", "1") if missed else ("(a)", "1", "(c)"), ("(b)", port, name))


def moved_logic_case(design, netlist, lines, good, max_um):
    check = good.plan
    centres = {number: (x, y) for number, x, y in good.centres}
    movers = [unescape(name) for name, master, _, _ in good.cells
              if not (is_flop(master) or is_physical(master) or unescape(name).startswith("spare_"))]
    setups = [([(number,) + centres[number] for number in check.delay_groups],
               [(number,) + good.places[f"spare_{number}_{DELAY_KIND}"] for number in check.delay_groups],
               movers, [])]
    moved = moved_cell(design, netlist, lines, good, max_um, setups)
    if moved is None:
        raise InputError("no place lies within reach of a group centre and beyond reach of every delay cell")
    name, number, _, place, moved_lines, _ = moved
    return (f"(q) {name} {place} spare_{number}_{DELAY_KIND}", moved_lines, plan_cell_reason(max_um),
            None, None, None, (), ("(a)", "1", "(b)"), ("(c)", None, name))


PLAN_RULES = {PLAN_MISSING: "(a)", PLAN_EXTRA: "(a)", PLAN_DELAY: "(a)", PLAN_CLOCK: "(a)", PLAN_UNCLOCKED: "(b)"}


def rule_label(reason, max_um):
    # Rule 1 is the base reach to the group centre; the other base faults
    # (wiring, incomplete groups) stay under "base".
    if reason == "input error":
        return "reader"
    if reason == f"cells beyond {max_um:g} um":
        return "1"
    if reason == plan_flop_reason(max_um):
        return "(b)"
    if reason == plan_cell_reason(max_um):
        return "(c)"
    return PLAN_RULES.get(reason, "base")


def label_text(rule):
    return rule if rule in ("reader", "base") else f"rule {rule}"


def rules_failed(bad, reasons, max_um):
    failed = []
    for reason in reasons:
        rule = "reader" if bad is None else rule_label(reason, max_um)
        if rule not in failed:
            failed.append(rule)
    return failed


def caught_by(bad, reasons, max_um):
    if bad is None:
        return [f"reader: {reason}" for reason in reasons]
    return [f"{label_text(rule_label(reason, max_um))}: {reason}" for reason in reasons]


def watched_cell(bad, watch, max_um, units):
    # The moved cell must be listed by its rule beyond the limit, and must
    # lie within it of a group centre, as the report gives both.
    rule, port, name = watch
    if bad is None or bad.plan is None:
        return [], [f"{name} not checked"]
    limit = round(2 * max_um * units)
    report = plan_report(bad, units, max_um)
    misses = []
    if rule == "(b)":
        entry = next((entry for entry in bad.plan.reach[port].beyond if entry[1] == name), None)
        if entry is None:
            return [], [f"{name} not listed beyond {max_um:g} um of a spare flip-flop of {port}"]
        nearest, _, _, _, centre = entry
        if centre is None or centre[0] > limit:
            misses.append(f"{name} not within {max_um:g} um of a group centre")
        start = next(index for index, line in enumerate(report) if line.startswith(f"{port} flip-flops beyond"))
        header = next(line for line in report[start:] if line.startswith("to spare (um)"))
        spare = "no spare flip-flop" if nearest is None else (f"{um(nearest[0], units):.2f} um to "
                                                              f"spare_{nearest[1]}_flop_0, the nearest of {port}")
        text = (f"rule (b) lists {name}: {spare}, "
                + ("no group centre" if centre is None else
                   f"{um(centre[0], units):.2f} um to the centre of group {centre[1]}"))
    else:
        entry = next((entry for entry in bad.plan.worst if entry[1] == name), None)
        if entry is None or entry[0] is None or entry[0] <= limit:
            return [], [f"{name} not listed beyond {max_um:g} um of a delay cell"]
        centre = next((item for item in bad.worst if item[1] == name), None)
        if centre is None or centre[0] > limit:
            misses.append(f"{name} not within {max_um:g} um of a group centre by rule 1")
        start = next(index for index, line in enumerate(report) if line.startswith("Rule (c)"))
        header = next(line for line in report[start:] if line.lstrip().startswith("distance (um)"))
        text = (f"rule (c) lists {name}: {um(entry[0], units):.2f} um to spare_{entry[5]}_{DELAY_KIND}, "
                f"the nearest delay cell, "
                + ("rule 1 gives no distance" if centre is None else
                   f"rule 1 {um(centre[0], units):.2f} um to the centre of group {centre[5]}"))
    row = next((line for line in report[start:] if line.endswith(f"  {name}")), None)
    if row is None:
        misses.append(f"{name} not in the report's rule {rule} table")
        return [text], misses
    return [text, f"report: {header}", f"report: {row}"], misses


def selftest(path, library, max_um, report, declared=(), plan=None):
    prefix = "spare_coverage selftest:"
    try:
        design, lines, good = check(path, library, max_um, declared, plan=plan)
    except InputError as error:
        print(f"{prefix} good DEF {path}: spare_coverage: FAIL, {error}")
        print(f"{prefix} FAIL, the good DEF does not pass")
        return 1
    if report:
        write_report(report, path, max_um, design, good)
    print(f"{prefix} good DEF {path}: {good.summary}")
    print(f"{prefix} good DEF {path}: {good.clock_summary}")
    if good.plan:
        print(f"{prefix} good DEF {path}: {good.plan.summary}")
    if good.reasons:
        print(f"{prefix} FAIL, the good DEF does not pass")
        return 1
    netlist = Netlist(design, library, path)

    # Groups and nets for the bad copies
    interior = interior_groups(good)
    if not interior:
        print(f"{prefix} FAIL, no complete group has other groups on both sides in x and y")
        return 1
    removed = max(interior, key=lambda number: (good.orphans[number], -number))
    first = good.counted[0]
    centre = next((x, y) for number, x, y in good.centres if number == removed)
    data_net = nearest_data_net(design, library, netlist, centre)

    moved = other = other_net = None
    for port in DOMAIN_RESETS:
        flops = [number for number, clock in sorted(good.flops.items()) if clock == port]
        other = next(name for name in DOMAIN_RESETS if name != port)
        spares = [f"spare_{number}_flop_0" for number, clock in sorted(good.flops.items()) if clock == other]
        other_net = clock_net(design, netlist, other, spares)
        if flops and other_net:
            moved = flops[0]
            break
    if data_net is None or moved is None:
        print(f"{prefix} FAIL, no functional data net or no clock net of the other domain to move a pin to")
        return 1
    moved_flop = f"spare_{moved}_flop_0"
    own_net = netlist.pin_net[(moved_flop, "CLK")]

    cut = (design.header_line + design.end_line) // 2
    first_net = design.nets[next(iter(design.nets))]
    damaged = list(lines)
    damaged[first_net.first_line] = damaged[first_net.first_line].replace(" )", "", 1)

    beyond = f"cells beyond {max_um:g} um"
    cell_reach = ()
    if plan is not None and good.plan.orphans.get(removed):
        cell_reach = (plan_cell_reason(max_um),)
    try:
        cases = [
            (f"(a) interior group {removed} removed, {good.orphans[removed]} cells left with no group in reach",
             without_components(design, netlist, lines,
                                {f"spare_{removed}_{kind}" for kind in good.groups[removed]}),
             beyond, None, None, None, cell_reach, (), None),
            (f"(b) spare_{first}_nor_0 removed",
             without_components(design, netlist, lines, {f"spare_{first}_nor_0"}),
             "incomplete group", None, None, None, (), (), None),
            (f"(c) truncated at line {cut + 1}, inside COMPONENTS",
             lines[:cut],
             "input error", None, None, None, (), (), None),
            (f"(d) spare_{removed}_nand_0/A moved from spare_{removed}_low_0 to functional net {data_net}",
             move_connection(design, lines, (f"spare_{removed}_nand_0", "A"), f"spare_{removed}_low_0", data_net),
             beyond, removed, None, None, (), (), None),
            (f"(e) {moved_flop}/CLK moved from {own_net} to {other_net} of {other}",
             move_connection(design, lines, (moved_flop, "CLK"), own_net, other_net),
             "spare flip-flop miswired", None, moved, None, (), (), None),
            (f"(f) spare_{first}_nor_0/A moved from spare_{first}_low_1 to spare_{first}_low_0",
             move_connection(design, lines, (f"spare_{first}_nor_0", "A"),
                             f"spare_{first}_low_1", f"spare_{first}_low_0"),
             None, first, None, None, (), (), None),
            (f"(g) first connection of net {first_net.name} without its ')'",
             damaged,
             "input error", None, None, None, (), (), None),
        ]
        if declared:
            # Reach is a figure here, so the removed group fails nothing, and
            # the moved pin makes a group used that the mapping does not name.
            cases = [case for case in cases if not case[0].startswith("(a)")]
            cases = [(title, bad, "used group that the mapping does not name" if title.startswith("(d)") else expected,
                      used, paired, bad_plan, also, clean, watch)
                     for title, bad, expected, used, paired, bad_plan, also, clean, watch in cases]
            cases.append((f"(h) unused group {first} named used beside groups {' '.join(str(n) for n in declared)}",
                          lines, "group named used is unused", None, None, None, (), (), None))
        if plan is not None:
            cases += plan_cases(design, netlist, lines, good, plan, max_um, first)
    except InputError as error:
        print(f"{prefix} FAIL, {error}")
        return 1

    refused = 0
    summary = []
    with tempfile.TemporaryDirectory(prefix="spare_coverage_") as folder:
        for title, bad_lines, expected, used, paired, bad_plan, also, clean, watch in cases:
            bad_path = write_lines(folder, "bad.def", bad_lines)
            named = list(declared) + [first] if title.startswith("(h)") else declared
            try:
                given_plan = plan
                if bad_plan is not None:
                    given_plan = read_plan(write_lines(folder, "bad_plan.txt", bad_plan))
                _, _, bad = check(bad_path, library, max_um, named, plan=given_plan)
                given, reasons = bad.summary, bad.reasons
            except InputError as error:
                bad, given, reasons = None, f"spare_coverage: FAIL, {error}", ["input error"]

            misses = []
            findings = []
            wanted = ([expected] if expected else []) + list(also)
            if wanted and not reasons:
                misses.append("passed")
            else:
                misses += [f"not failed for {reason}" for reason in wanted if reason not in reasons]
            if used is not None:
                if bad and used in bad.used:
                    findings.append(f"group {used} used or miswired, {'; '.join(bad.used[used])}")
                else:
                    misses.append(f"group {used} not reported used or miswired")
            if paired is not None:
                faults = bad.miswired.get(paired, []) if bad else []
                findings += [f"spare_{paired}_flop_0 miswired, {text}" for _, text in faults]
                if all(kind != "pairing" for kind, _ in faults):
                    misses.append(f"spare_{paired}_flop_0 not reported for its clock and reset pairing")
            failed = rules_failed(bad, reasons, max_um)
            misses += [f"rule {rule} failed too" for rule in clean if rule in failed]
            if watch is not None:
                shown, missed = watched_cell(bad, watch, max_um, design.units)
                findings += shown
                misses += missed

            if misses:
                print(f"{prefix} {title}: wrong, {', '.join(misses)}: {given}")
            else:
                refused += 1
                outcome = "failed as it must" if expected else "reported as it must"
                print(f"{prefix} {title}: {outcome}: {given}")
            for line in findings:
                print(f"{prefix}     {line}")
            if plan is not None:
                print(f"{prefix}     caught by {'; '.join(caught_by(bad, reasons, max_um)) or 'no rule'}")
                target = label_text(rule_label(expected, max_um)) if expected else "base"
                passed = ""
                if clean:
                    required = ", ".join(label_text(rule) for rule in clean)
                    passed = f"; required to pass: {required}" if misses else f"; {required} passed as required"
                summary.append(f"{title.split(' ', 1)[0]} target {target}, caught by "
                               f"{', '.join(label_text(rule) for rule in failed) or 'no rule'}{passed}"
                               f"{'' if not misses else ', WRONG'}")

    for line in summary:
        print(f"{prefix} summary {line}")

    if refused != len(cases):
        print(f"{prefix} FAIL, {len(cases) - refused} of {len(cases)} bad inputs not refused as expected")
        return 1
    print(f"{prefix} PASS, good DEF passed and {refused} of {len(cases)} bad inputs were refused as expected")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Check that every standard cell of a DEF lies within reach of a complete, unused spare group.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--max-um", type=float, default=200.0)
    parser.add_argument("--report", default=None)
    parser.add_argument("--lef", action="append", default=None,
                        help="cell LEF (repeatable; default $PLATFORM_DIR/lef/sg13g2_stdcell.lef)")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--used", type=int, nargs="+", default=[],
                        help="groups that a change from spares uses, as its mapping names them")
    parser.add_argument("--mapping", default=None,
                        help="the change's mapping, whose spare cells count as taken in the figures by type")
    parser.add_argument("--plan", default=None,
                        help="spare plan (group, x_um, y_um, clock, delay, origin), whose rules are checked too")
    args = parser.parse_args()
    if args.max_um <= 0:
        parser.error("--max-um must be positive")

    try:
        library = read_library(args.lef or [default_lef()])
    except InputError as error:
        print(f"spare_coverage: FAIL, {error}")
        return 1

    plan = None
    if args.plan:
        try:
            plan = read_plan(args.plan)
        except InputError as error:
            print(f"spare_coverage: FAIL, {error}")
            if args.report and not args.selftest:
                write_report(args.report, args.def_file, args.max_um, None, None, error)
            return 1

    if args.selftest:
        return selftest(args.def_file, library, args.max_um, args.report, args.used, plan)

    taken_cells = set()
    if args.mapping:
        try:
            with open(args.mapping) as handle:
                for line in handle:
                    fields = line.split()
                    if fields and fields[0] == "spare":
                        taken_cells.add(fields[1])
        except OSError as error:
            print(f"spare_coverage: FAIL, cannot read {args.mapping}: {error.strerror}")
            return 1
        if not taken_cells:
            print(f"spare_coverage: FAIL, no spare cell in {args.mapping}")
            return 1

    try:
        design, _, result = check(args.def_file, library, args.max_um, args.used, taken_cells, plan)
    except InputError as error:
        print(f"spare_coverage: FAIL, {error}")
        if args.report:
            write_report(args.report, args.def_file, args.max_um, None, None, error)
        return 1
    if args.report:
        write_report(args.report, args.def_file, args.max_um, design, result)
    print_result(result)
    return 1 if result.reasons else 0


if __name__ == "__main__":
    sys.exit(main())
