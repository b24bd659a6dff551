#!/usr/bin/env python3
# ============================================================================
# channel_demand.py : signals and tracks at a macro channel's ends
# ============================================================================
"""Nets and vertical tracks at the ends of a channel between macro rows,
with routing use and overflow by region.

The region file holds one region a line (um):

  channel   NAME X0 Y0 X1 Y1         the channel whose nets are counted
  end       NAME X  Y0 X  Y1         a line across the channel's end
  tracks    NAME X0 Y0 X1 Y1         vertical tracks of X0 to X1, less power
  estimate  NAME X0 Y0 X1 Y1 TRACKS  plain tracks, less TRACKS' blocked share
  use       NAME X0 Y0 X1 Y1         routing use per layer from the guides
  overflow  NAME X0 Y0 X1 Y1         global-route overflow inside the box
"""

import argparse
import os
import re
import sys
from collections import defaultdict

from route_use import DBU, clip

VERTICAL_LAYERS = ("Metal2", "Metal4")
USE_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
KINDS = {"channel": 4, "end": 4, "tracks": 4, "estimate": 5, "use": 4, "overflow": 4}


def fail(message):
    sys.exit(f"channel_demand: {message}")


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        yield from enumerate(handle, 1)


# ----------------------------------------------------------------------------
# Region file
# ----------------------------------------------------------------------------

def read_regions(path):
    regions = defaultdict(list)
    for number, line in lines_of(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind not in KINDS or len(words) != 2 + KINDS[kind]:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        try:
            box = [float(value) for value in words[2:6]]
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        if kind == "end" and box[0] != box[2]:
            fail(f"{path}:{number}: an end is a line of one x")
        if kind != "end" and (box[2] <= box[0] or box[3] <= box[1]):
            fail(f"{path}:{number}: empty box")
        regions[kind].append((words[1], box, words[6:]))
    if len(regions["channel"]) != 1:
        fail(f"{path} must name exactly one channel")
    if not regions["end"]:
        fail(f"{path} names no end line")
    return regions


# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Routing layers (direction, width, pitch, spacing) and macro pin boxes."""
    layers, macros = {}, {}
    for path in paths:
        layer = macro = pin = skip = None
        in_port = spacing_table = False
        for number, line in lines_of(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]

            # Vias, via rules, sites and the like
            if skip:
                if key == "END" and words[1:] == [skip]:
                    skip = None
                continue
            if layer is None and macro is None and key.upper() in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                skip = words[1]
                continue
            if layer is None and macro is None and key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                skip = key
                continue

            # Layers
            if key == "LAYER" and macro is None and layer is None:
                layer = {"name": words[1]}
            elif layer is not None:
                if key == "END" and words[1:] == [layer["name"]]:
                    if layer.get("type") == "ROUTING":
                        layers[layer["name"]] = layer
                    layer = None
                    spacing_table = False
                elif spacing_table and key == "WIDTH" and len(words) > 2:
                    layer.setdefault("spacing", words[2])
                    spacing_table = False
                elif key == "SPACINGTABLE":
                    spacing_table = True
                elif key == "SPACING":
                    layer.setdefault("spacing", words[1])
                elif key in ("TYPE", "DIRECTION", "WIDTH", "PITCH"):
                    layer.setdefault(key.lower(), words[1])

            # Macros
            elif key == "MACRO":
                macro = {"name": words[1], "pins": {}}
            elif macro is not None:
                if key == "END" and words[1:] == [macro["name"]]:
                    macros[macro["name"]] = macro
                    macro = None
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                elif key == "PORT" and pin:
                    in_port = True
                elif key == "END" and in_port:
                    in_port = False
                elif key == "END" and words[1:] == [pin]:
                    pin = None
                elif in_port and key in ("RECT", "POLYGON"):
                    values = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)]
                    xs, ys = values[0::2], values[1::2]
                    if not xs or len(xs) != len(ys):
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    box = (min(xs), min(ys), max(xs), max(ys))
                    old = macro["pins"].get(pin, box)
                    macro["pins"][pin] = (min(old[0], box[0]), min(old[1], box[1]),
                                          max(old[2], box[2]), max(old[3], box[3]))
        if skip or layer is not None or macro is not None:
            fail(f"{path} ends inside a block")
    for name in VERTICAL_LAYERS + USE_LAYERS:
        if not all(field in layers.get(name, {}) for field in ("direction", "width", "pitch", "spacing")):
            fail(f"the LEF files give no direction, width, pitch and spacing for {name}")
    return layers, macros


def placed_box(box, size, x, y, orient):
    """A box of a macro's own frame in the die frame, as DEF places it."""
    width, height = size
    corners = [(box[0], box[1]), (box[2], box[3])]
    turn = {
        "N":  lambda px, py: (px, py),
        "S":  lambda px, py: (width - px, height - py),
        "FN": lambda px, py: (width - px, py),
        "FS": lambda px, py: (px, height - py),
        "W":  lambda px, py: (height - py, px),
        "E":  lambda px, py: (py, width - px),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (height - py, width - px),
    }[orient]
    points = [turn(px, py) for px, py in corners]
    xs, ys = [x + px for px, _ in points], [y + py for _, py in points]
    return min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def path_segments(text):
    """Segments of one DEF routing path, in um."""
    points = []
    for x, y in POINT.findall(text.split(" RECT ", 1)[0]):
        last = points[-1] if points else (None, None)
        x = last[0] if x == "*" else float(x) / DBU
        y = last[1] if y == "*" else float(y) / DBU
        if x is None or y is None:
            return None
        points.append((x, y))
    return list(zip(points, points[1:])), points


class Layout:
    """Places, pins, tracks, power shapes and (with wires) routed paths."""

    def __init__(self, path, macros, wires):
        self.path = path
        self.macros = macros
        self.wires = wires
        self.components = {}
        self.ports = {}
        self.tracks = defaultdict(list)
        self.vias = {}
        self.power = defaultdict(list)
        self.nets = {}
        self.clocks = set()
        self.routes = {}
        self.read()

    def read(self):
        section = ""
        statement = []
        for number, line in lines_of(self.path):
            text = line.strip()
            word = text.split(" ", 1)[0]
            if not section and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                section = word
                continue
            if not section:
                if word == "TRACKS":
                    self.read_tracks(text, number)
                continue
            if text == f"END {section}":
                if statement:
                    fail(f"{self.path}:{number}: {section} ends inside a statement")
                section = ""
                continue
            statement.append(text)
            if text.endswith(";"):
                getattr(self, "read_" + section.lower())(statement, number)
                statement = []
        if section:
            fail(f"{self.path} ends inside {section}")
        if not self.components or not self.nets:
            fail(f"{self.path} holds no components or no nets")

    def read_tracks(self, text, number):
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+) ;", text)
        if not match:
            fail(f"{self.path}:{number}: cannot read '{text}'")
        axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        for layer in match.group(5).split():
            self.tracks[(layer, axis)].append((start, count, step))

    def read_vias(self, statement, number):
        text = " ".join(statement)
        name = text.split()[1]
        fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", text))
        if "VIARULE" not in fields or "OFFSET" in fields or "ORIGIN" in fields:
            fail(f"{self.path}:{number}: cannot read via {name}")
        bottom, _, top = fields["LAYERS"].split()
        cut = [int(value) for value in fields["CUTSIZE"].split()]
        space = [int(value) for value in fields["CUTSPACING"].split()]
        enclose = [int(value) for value in fields["ENCLOSURE"].split()]
        rows, columns = [int(value) for value in fields.get("ROWCOL", "1 1").split()]
        width = columns * cut[0] + (columns - 1) * space[0]
        height = rows * cut[1] + (rows - 1) * space[1]
        self.vias[name] = {
            bottom: ((width + 2 * enclose[0]) / DBU, (height + 2 * enclose[1]) / DBU),
            top: ((width + 2 * enclose[2]) / DBU, (height + 2 * enclose[3]) / DBU),
        }

    def read_components(self, statement, number):
        text = " ".join(statement)
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not match:
            if "UNPLACED" in text:
                return
            fail(f"{self.path}:{number}: cannot read '{text}'")
        name, master = match.group(1), match.group(2)
        if master not in self.macros:
            fail(f"{self.path}:{number}: no LEF view of {master}")
        self.components[name] = (self.macros[master], int(match.group(3)) / DBU,
                                 int(match.group(4)) / DBU, match.group(5))

    def read_pins(self, statement, number):
        text = " ".join(statement)
        name = text.split()[1]
        if "+ SPECIAL" in text:
            return
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            fail(f"{self.path}:{number}: port {name} has no place")
        x, y = int(match.group(1)) / DBU, int(match.group(2)) / DBU
        self.ports[name] = (x, y, x, y)

    def read_specialnets(self, statement, number):
        # Only shapes on the vertical signal layers take tracks.
        for text in statement:
            match = re.search(r"(?:ROUTED|FIXED|NEW) (\w+) (\d+)(.*)", text)
            if not match and re.search(r"\+ (?:RECT|POLYGON|VIA) ", text):
                fail(f"{self.path}:{number}: cannot read '{text}'")
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)) / DBU, match.group(3)
            parsed = path_segments(rest)
            if parsed is None or not parsed[1]:
                fail(f"{self.path}:{number}: cannot read '{text}'")
            segments, points = parsed
            via = rest.rstrip(" ;").split()[-1]
            if via in self.vias:
                for via_layer, (size_x, size_y) in self.vias[via].items():
                    if via_layer in VERTICAL_LAYERS:
                        x, y = points[-1]
                        self.power[via_layer].append((x - size_x / 2, y - size_y / 2,
                                                      x + size_x / 2, y + size_y / 2))
            elif not via.endswith(")"):
                fail(f"{self.path}:{number}: via {via} is not in VIAS")
            if layer in VERTICAL_LAYERS:
                for (ax, ay), (bx, by) in segments:
                    half = width / 2
                    self.power[layer].append((min(ax, bx) - half, min(ay, by) - half,
                                              max(ax, bx) + half, max(ay, by) + half))

    def read_nets(self, statement, number):
        head = " ".join(statement).split(" + ", 1)
        name = head[0].split()[1]
        self.nets[name] = CONNECTION.findall(head[0][len(name) + 2:])
        if "+ USE CLOCK" in " ".join(statement):
            self.clocks.add(name)
        if not self.wires:
            return
        segments = []
        for text in statement:
            match = re.search(r"(?:ROUTED|FIXED|COVER|NEW) (\w+) (.*)", text)
            if not match:
                continue
            parsed = path_segments(match.group(2))
            if parsed is None or not parsed[1]:
                fail(f"{self.path}:{number}: cannot read '{text}'")
            segments += [(match.group(1), a, b, 0.0) for a, b in parsed[0]]
        self.routes[name] = segments

    def pin_box(self, net, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                fail(f"{self.path}: net {net} names port {pin}, which has no place")
            return self.ports[pin]
        if instance not in self.components:
            fail(f"{self.path}: net {net} names instance {instance}, which is not placed")
        macro, x, y, orient = self.components[instance]
        if pin not in macro["pins"]:
            fail(f"{self.path}: {macro['name']} has no pin {pin}")
        return placed_box(macro["pins"][pin], macro["size"], x, y, orient)


# ----------------------------------------------------------------------------
# Global-route guides
# ----------------------------------------------------------------------------

def read_guides(path):
    guides = {}
    net = None
    boxes = None
    for number, line in lines_of(path):
        words = line.split()
        if not words:
            continue
        if boxes is None and len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif words == ["("] and net is not None and boxes is None:
            boxes = []
        elif words == [")"] and boxes is not None:
            guides[net] = boxes
            net = boxes = None
        elif boxes is not None and len(words) == 5:
            try:
                boxes.append(tuple(int(value) / DBU for value in words[:4]) + (words[4],))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if net is not None or boxes is not None:
        fail(f"{path} ends inside the guide of {net}")
    if not guides:
        fail(f"{path} holds no guides")
    return guides


def guide_wires(boxes, layers):
    """Centre lines between the end gcells of boxes longer than one gcell,
    with the half width of the gcell row or column that they run in."""
    for x0, y0, x1, y1, layer in boxes:
        direction = layers.get(layer, {}).get("direction")
        if direction == "HORIZONTAL" and x1 - x0 > y1 - y0:
            half = (y1 - y0) / 2
            yield layer, (x0 + half, y0 + half), (x1 - half, y0 + half), half
        elif direction == "VERTICAL" and y1 - y0 > x1 - x0:
            half = (x1 - x0) / 2
            yield layer, (x0 + half, y0 + half), (x0 + half, y1 - half), half


# ----------------------------------------------------------------------------
# Nets that leave the channel
# ----------------------------------------------------------------------------

def touches(box, region):
    # A macro pin on the channel's edge counts as inside it; the margin
    # covers the rounding of LEF and DEF sums in um.
    margin = 0.001
    return (box[0] <= region[2] + margin and region[0] <= box[2] + margin
            and box[1] <= region[3] + margin and region[1] <= box[3] + margin)


def leaving_nets(layout, channel):
    """Nets with a pin in the channel and a pin outside it."""
    leaving = []
    for net, connections in layout.nets.items():
        inside = outside = 0
        for instance, pin in connections:
            if touches(layout.pin_box(net, instance, pin), channel):
                inside += 1
            else:
                outside += 1
        if inside and outside:
            leaving.append(net)
    if not leaving:
        fail(f"{layout.path}: no net has pins both in and out of the channel")
    return leaving


def crossings(segments, channel, ends):
    """End lines and channel edges that a net's wires cross."""
    crossed = set()
    x0, y0, x1, y1 = channel
    for layer, (ax, ay), (bx, by), half in segments:
        low_x, high_x, low_y, high_y = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
        for name, (x, end_y0, _, end_y1), _ in ends:
            if not low_x < x < high_x:
                continue
            if end_y0 < low_y < end_y1:
                crossed.add(name)
            elif end_y0 < low_y + half and low_y - half < end_y1:
                crossed.add(f"{name}, edge gcells")
        for edge, y in (("south edge", y0), ("north edge", y1)):
            if not (low_y < y < high_y and x0 < low_x < x1):
                continue
            crossed.add(f"{edge} {layer}")
            for name, (x, _, _, _), _ in ends:
                if low_x - half < x < low_x + half:
                    crossed.add(f"{name}, edge gcells")
    return crossed


def classify(nets, routes, channel, ends):
    # A net counts at an end line that it crosses inside the channel, else
    # at an end that it passes in a gcell astride the channel's corner (the
    # guides cannot tell which side of the edge it runs on), else by the
    # channel edges that it crosses.
    counts = defaultdict(int)
    classes = {}
    end_names = [name for name, _, _ in ends]
    for net in nets:
        crossed = crossings(routes[net], channel, ends)
        at_ends = [name for name in end_names if name in crossed]
        near_ends = [name for name in end_names if f"{name}, edge gcells" in crossed]
        if at_ends:
            label = " and ".join(at_ends)
        elif near_ends:
            label = " and ".join(near_ends) + ", edge gcells"
        else:
            edges = sorted(crossed)
            label = "otherwise: " + (", ".join(edges) if edges else "no crossing")
        counts[label] += 1
        classes[net] = label
    return counts, classes


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

def track_positions(layout, layer):
    positions = []
    for start, count, step in layout.tracks.get((layer, "X"), []):
        positions += [(start + index * step) / DBU for index in range(count)]
    if not positions:
        fail(f"{layout.path} has no {layer} tracks along x")
    return sorted(set(positions))


def count_tracks(layout, layers, box):
    """Tracks of each vertical layer inside box, and those that power shapes take."""
    x0, y0, x1, y1 = box
    result = {}
    for layer in VERTICAL_LAYERS:
        reach = float(layers[layer]["width"]) / 2 + float(layers[layer]["spacing"])
        shapes = [shape for shape in layout.power[layer] if shape[1] < y1 and y0 < shape[3]]
        tracks = [x for x in track_positions(layout, layer) if x0 <= x <= x1]
        blocked = [x for x in tracks if any(s[0] - reach < x < s[2] + reach for s in shapes)]
        result[layer] = (len(tracks), len(blocked))
    return result


# ----------------------------------------------------------------------------
# Routing use and overflow
# ----------------------------------------------------------------------------

def region_use(guides, layers, pitches, regions):
    # Same rule as route_use.py: a box longer than one gcell along its
    # layer carries a wire along its centre line, over its whole length.
    length = defaultdict(float)
    for boxes in guides.values():
        for x0, y0, x1, y1, layer in boxes:
            if layer not in USE_LAYERS:
                continue
            horizontal = layers[layer]["direction"] == "HORIZONTAL"
            if (x1 - x0 <= y1 - y0) if horizontal else (y1 - y0 <= x1 - x0):
                continue
            centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            for name, (rx0, ry0, rx1, ry1), _ in regions:
                if horizontal and ry0 <= centre < ry1:
                    length[(name, layer)] += clip(x0, x1, rx0, rx1)
                elif not horizontal and rx0 <= centre < rx1:
                    length[(name, layer)] += clip(y0, y1, ry0, ry1)
    table = []
    for name, (rx0, ry0, rx1, ry1), _ in regions:
        row = [name]
        for layer in USE_LAYERS:
            horizontal = layers[layer]["direction"] == "HORIZONTAL"
            across, along = (ry1 - ry0, rx1 - rx0) if horizontal else (rx1 - rx0, ry1 - ry0)
            tracks = int(across / pitches[layer])
            if tracks <= 0:
                fail(f"region {name} holds no {layer} track")
            used = length[(name, layer)] / along
            row.append((100 * used / tracks, used, tracks))
        table.append(row)
    return table


def read_overflow(log_path, report_path, regions):
    # The last overflow line of the log is the final one, whether it is the
    # summary of a run or the figure of its last pass.
    total = None
    for _, line in lines_of(log_path):
        summary = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
        last_pass = re.search(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges", line)
        if summary:
            total = (int(summary.group(1)), int(summary.group(2)))
        elif last_pass:
            total = (int(last_pass.group(2)), int(last_pass.group(1)))
    if total is None:
        fail(f"{log_path} gives no global-route overflow")

    found = defaultdict(int)
    entries = 0
    congestion = None
    for number, line in lines_of(report_path):
        match = re.search(r"congestion:(-?\d+)", line)
        if match:
            congestion = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if congestion is None:
                fail(f"{report_path}:{number}: a box without its congestion")
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            where = [name for name, box, _ in regions if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            found[where[0] if where else "elsewhere"] += congestion
            entries += 1
            congestion = None
    if total[1] and not entries:
        fail(f"{report_path} lists no congested gcell, the log {total[1]} tracks")
    return total, found, entries


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def print_counts(title, counts, clocks):
    print(f"\n{title}")
    for label in sorted(counts, key=lambda label: (label.startswith("otherwise"), label)):
        print(f"  {label:<44} {counts[label]:6d}   clock {clocks[label]:4d}")
    print(f"  {'total':<44} {sum(counts.values()):6d}")


BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")


def print_groups(specs, layout, nets, classes):
    groups = []
    for spec in specs:
        name, _, pattern = spec.partition("=")
        if not name or not pattern:
            fail(f"cannot read group '{spec}'")
        groups.append((name, re.compile(pattern)))
    by_instance = defaultdict(list)
    for name, connections in layout.nets.items():
        for instance, _ in connections:
            if instance != "PIN":
                by_instance[instance].append(name)
    table = defaultdict(int)
    labels = sorted(set(classes.values()), key=lambda label: (label.startswith("otherwise"), label))
    for net in nets:
        # Through buffers, inverters and delay cells to the cells that the
        # signal joins, in both directions
        seen, found, queue = {net}, set(), [net]
        while queue:
            for instance, _ in layout.nets[queue.pop()]:
                if instance == "PIN":
                    found.add("PIN")
                elif BUFFER.match(layout.components[instance][0]["name"]):
                    for other in by_instance[instance]:
                        if other not in seen:
                            seen.add(other)
                            queue.append(other)
                else:
                    found.add(instance.replace("\\", ""))
        group = next((name for name, pattern in groups if any(pattern.search(i) for i in found)), "other")
        table[(group, classes[net])] += 1
    names = [name for name, _ in groups] + ["other"]
    print("\nLeaving nets by group and end (guides; a net belongs to the first group that one of the")
    print("cells it reaches through buffers, inverters and delay cells matches)")
    print(f"  {'group':<12}" + "".join(f" {label[:22]:>22}" for label in labels) + f" {'total':>7}")
    for name in names:
        row = [table[(name, label)] for label in labels]
        print(f"  {name:<12}" + "".join(f" {count:22d}" for count in row) + f" {sum(row):7d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("regions", help="region file")
    parser.add_argument("--guide", required=True, help="global-route guides")
    parser.add_argument("--guide-def", required=True, help="DEF written with the guides")
    parser.add_argument("--routed-def", help="routed DEF, for wires and tracks")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--log", help="global-route log, for the final overflow")
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--nets", help="file for each leaving net and its class")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                        help="count leaving nets by the first group whose pattern matches one of their"
                             " instances, in the order given")
    args = parser.parse_args()
    if bool(args.log) != bool(args.congestion):
        fail("--log and --congestion go together")

    regions = read_regions(args.regions)
    layers, macros = read_lefs(args.lef)
    channel = regions["channel"][0][1]
    ends = regions["end"]

    # Signals at the ends
    placed = Layout(args.guide_def, macros, wires=False)
    guides = read_guides(args.guide)
    leaving = leaving_nets(placed, channel)
    unguided = [net for net in leaving if net not in guides]
    if unguided:
        fail(f"{len(unguided)} leaving nets have no guide, first {unguided[0]}")
    routes = {net: list(guide_wires(guides[net], layers)) for net in leaving}
    guide_counts, guide_classes = classify(leaving, routes, channel, ends)
    guide_clocks = defaultdict(int)
    for net in leaving:
        guide_clocks[guide_classes[net]] += net in placed.clocks

    print(f"channel {regions['channel'][0][0]} {channel}, ends "
          + ", ".join(f"{name} x {box[0]}" for name, box, _ in ends))
    print_counts(f"Leaving nets by guides ({args.guide})", guide_counts, guide_clocks)
    if args.group:
        print_groups(args.group, placed, leaving, guide_classes)

    tracks_layout = placed
    if args.routed_def:
        routed = Layout(args.routed_def, macros, wires=True)
        routed_leaving = leaving_nets(routed, channel)
        unrouted = [net for net in routed_leaving if not routed.routes.get(net)]
        if unrouted:
            fail(f"{len(unrouted)} leaving nets have no wires in {args.routed_def}, first {unrouted[0]}")
        routed_counts, routed_classes = classify(routed_leaving, routed.routes, channel, ends)
        routed_clocks = defaultdict(int)
        for net in routed_leaving:
            routed_clocks[routed_classes[net]] += net in routed.clocks
        print_counts(f"Leaving nets by routed wires ({args.routed_def})", routed_counts, routed_clocks)
        tracks_layout = routed
    else:
        routed_classes = {}

    if args.nets:
        with open(args.nets, "w") as out:
            out.write(f"{'net':<48} {'guides':<36} routed\n")
            for net in sorted(set(guide_classes) | set(routed_classes)):
                out.write(f"{net:<48} {guide_classes.get(net, '-'):<36} {routed_classes.get(net, '-')}\n")

    # Tracks at the ends
    print(f"\nVertical tracks ({tracks_layout.path}, power shapes of SPECIALNETS)")
    print(f"  {'region':<20} {'x0':>8} {'x1':>8} {'width':>7}"
          + "".join(f" {layer + ' all':>11} {'blocked':>8} {'free':>6}" for layer in VERTICAL_LAYERS))
    measured = {}
    for name, box, _ in regions["tracks"]:
        counts = count_tracks(tracks_layout, layers, box)
        if not any(total for total, _ in counts.values()):
            fail(f"region {name} holds no vertical track")
        measured[name] = counts
        print(f"  {name:<20} {box[0]:8.2f} {box[2]:8.2f} {box[2] - box[0]:7.2f}"
              + "".join(f" {counts[layer][0]:11d} {counts[layer][1]:8d} {counts[layer][0] - counts[layer][1]:6d}"
                        for layer in VERTICAL_LAYERS))
    for name, box, (source,) in regions["estimate"]:
        if source not in measured:
            fail(f"estimate {name} names {source}, which is no tracks region")
        row = []
        for layer in VERTICAL_LAYERS:
            plain = int((box[2] - box[0]) / float(layers[layer]["pitch"]))
            total, blocked = measured[source][layer]
            share = blocked / total if total else 0.0
            row.append((plain, round(plain * share)))
        print(f"  {name:<20} {box[0]:8.2f} {box[2]:8.2f} {box[2] - box[0]:7.2f}"
              + "".join(f" {plain:11d} {blocked:8d} {plain - blocked:6d}" for plain, blocked in row)
              + f"   (plain, {source}'s share)")

    # Routing use
    if regions["use"]:
        pitches = {}
        for layer in USE_LAYERS:
            axis = "Y" if layers[layer]["direction"] == "HORIZONTAL" else "X"
            steps = {step for _, _, step in tracks_layout.tracks.get((layer, axis), [])}
            if len(steps) != 1:
                fail(f"{tracks_layout.path} has no single {layer} track pitch along {axis}")
            pitches[layer] = steps.pop() / DBU
        print(f"\nRouting use from the guides, % of track length and tracks in use of tracks ({args.guide})")
        print(f"  {'region':<20}" + "".join(f" {layer:>18}" for layer in USE_LAYERS))
        for row in region_use(guides, layers, pitches, regions["use"]):
            print(f"  {row[0]:<20}" + "".join(f" {percent:6.2f} {used:5.0f}/{tracks:<5d}"
                                             for percent, used, tracks in row[1:]))

    # Overflow
    if args.log:
        (edges, tracks), found, entries = read_overflow(args.log, args.congestion, regions["overflow"])
        print(f"\nGlobal-route overflow: {tracks} tracks on {edges} gcell edges ({args.log})")
        print(f"  {entries} congested gcells in {args.congestion}, {sum(found.values())} tracks over")
        for name, box, _ in regions["overflow"] + [("elsewhere", None, None)]:
            print(f"  {name:<20} {found.get(name, 0):6d}")


if __name__ == "__main__":
    main()
