#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power by cell group and register
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
import tempfile

TRIAL = "build/trial/detect_power"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS = {"flop": ("CLK",), "latch": ("GATE", "GATE_N"), "clock_gate": ("CLK",), "macro": ("A_CLK",)}

COMBINATIONAL = re.compile(
    r"sg13g2_(buf|inv|dlygate4sd[123]|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2"
    r"|a21oi|a21o|a22oi|a221oi|a2111oi|o21ai|mux2|mux4|ebufn|einvn|sighold)_\d+")
KINDS = [
    ("flop", re.compile(r"sg13g2_s?dfr[a-z]*_\d+|sg13g2_sdfbbp_\d+")),
    ("latch", re.compile(r"sg13g2_dl[hl][a-z]*_\d+")),
    ("clock_gate", re.compile(r"sg13g2_s?lgcp_\d+")),
    ("macro", re.compile(r"RM_IHPSG13_\w+")),
    ("fill", re.compile(r"sg13g2_(fill|decap)_\d+")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)")),
    ("antenna", re.compile(r"sg13g2_antennanp")),
    ("combinational", COMBINATIONAL),
]
PHYSICAL_ONLY = {"fill"}


class Failure(Exception):
    pass


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.fullmatch(cell):
            return kind
    return None


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} columns, expected {len(HEADER)}")
            name, cell = plain(fields[0]), fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: power not a number: {fields[2:]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: power not finite: {fields[2:]}")
            # The timer's sum of the three parts may differ from its total in the last digits only.
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Failure(f"{path}:{number}: parts do not add up to total_w")
            kind = kind_of(cell)
            if kind is None:
                raise Failure(f"{path}:{number}: unknown cell kind {cell}")
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, kind, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def net_list(tokens):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
        elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            nets.append(f"{plain(token)}[{tokens[index + 2]}]")
            index += 4
        else:
            nets.append(None if "'" in token else plain(token))
            index += 1
    return nets


def read_netlist(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances, ports, aliases = {}, set(), []
    statement = []
    inside = False
    naming = False
    for token in tokens:
        if naming:
            inside, naming, statement = token == top, False, []
            continue
        if token == "module":
            naming = True
            continue
        if token == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement[:-1], []
        if not words or words[0] == "(":
            continue
        if words[0] in DECLARATIONS:
            if words[0] in ("input", "output", "inout"):
                ports.update(plain(word) for word in words[1:] if word[0].isalpha() or word[0] in "_\\")
            continue
        if words[0] == "assign":
            equal = words.index("=")
            aliases.append((net_list(words[1:equal]), net_list(words[equal + 1:])))
            continue
        if len(words) < 3 or words[2] != "(":
            raise Failure(f"{path}: cannot read statement {' '.join(words[:6])}")
        cell, name = words[0], plain(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise Failure(f"{path}: cannot read pins of {name}")
            pin = words[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            pins[pin] = net_list(words[index + 3:end - 1])
            index = end
        if name in instances:
            raise Failure(f"{path}: instance {name} declared twice")
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances in module {top}")
    return instances, ports, aliases


def read_def_components(path):
    components = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components[plain(fields[1])] = fields[2]
    return components


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(instances, kinds, ports, aliases):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        driver[net] = name
    same = {}
    for left, right in aliases:
        for target, source in zip(left, right):
            if target is not None and source is not None:
                same[target] = source

    def source_of(net):
        seen = set()
        while net in same and net not in seen:
            seen.add(net)
            net = same[net]
        return net

    # sink pins
    sinks = []
    for name, (cell, pins) in instances.items():
        for pin in CLOCK_PINS.get(kinds[name], ()):
            for net in pins.get(pin, ()):
                if net is not None:
                    sinks.append((name, source_of(net)))

    # backward through buffers, inverters, delay cells and the gates' clock input
    network, roots, leaf, below = {}, {}, {}, {}
    for sink, net in sinks:
        path = []
        while True:
            cell_name = driver.get(net)
            if cell_name is None:
                root = net if net in ports else f"undriven net {net}"
                break
            kind = kinds[cell_name]
            cell, pins = instances[cell_name]
            if kind == "clock_gate":
                follow = pins.get("CLK", [])
            elif kind == "combinational":
                follow = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets if net is not None]
            else:
                root = f"{cell_name} ({cell})"
                break
            if cell_name in path:
                root = f"loop at {cell_name}"
                break
            path.append(cell_name)
            # A gate that mixes the clock with other signals is counted in the network and ends the trace.
            if len(follow) != 1:
                root = f"{cell_name} ({cell}, {len(follow)} inputs)"
                break
            net = source_of(follow[0])
        if path:
            leaf[sink] = path[0]
        for cell_name in path:
            network[cell_name] = root
            below.setdefault(cell_name, []).append(sink)
        roots.setdefault(root, 0)
        roots[root] += 1
    leaves = set(leaf.values())
    return network, roots, leaf, leaves, below


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def read_activity(path):
    if os.path.isdir(path):
        path = os.path.join(path, "activity.tcl")
    rates = {}
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = entry.fullmatch(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: cannot read activity line")
            try:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            except ValueError:
                raise Failure(f"{path}:{number}: toggle rate not a number")
    if not rates:
        raise Failure(f"{path}: no per-pin toggle rates")
    return rates


# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

def register_group(name):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def fmt(value, digits):
    if value is None:
        return "-"
    if 0 < abs(value) < 0.5 * 10 ** -digits:
        return f"<{10 ** -digits:.{digits}f}"
    return f"{value:.{digits}f}"


def print_table(title, columns, rows, aligns):
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(columns, *rows)]
    for line in [columns] + rows:
        cells = [str(item).ljust(width) if align == "l" else str(item).rjust(width)
                 for item, width, align in zip(line, widths, aligns)]
        print("  " + "  ".join(cells).rstrip())
    print()


def split(args):
    table = read_table(args.instances)
    instances, ports, aliases = read_netlist(args.netlist, args.module)

    # every table row in the netlist, fillers in the DEF
    missing = [name for name in table if name not in instances]
    for name in missing:
        if table[name][1] not in PHYSICAL_ONLY:
            raise Failure(f"{args.instances}: {name} ({table[name][0]}) is not in {args.netlist}")
    if missing:
        physical = read_def_components(args.def_file)
        for name in missing:
            if physical.get(name) != table[name][0]:
                raise Failure(f"{args.instances}: filler {name} is neither in {args.netlist} nor in {args.def_file}")
    for name, (cell, _pins) in instances.items():
        if name in table and table[name][0] != cell:
            raise Failure(f"{name} is {table[name][0]} in the table and {cell} in the netlist")
        if name not in table and kind_of(cell) not in ("fill", "tie", "antenna"):
            raise Failure(f"{name} ({cell}) of the netlist has no power in the table")
    kinds = {name: kind_of(cell) for name, (cell, _pins) in instances.items()}
    for name, kind in kinds.items():
        if kind is None:
            raise Failure(f"{args.netlist}: unknown cell kind {instances[name][0]} of {name}")

    network, roots, leaf, leaves, below = trace_clocks(instances, kinds, ports, aliases)
    total = sum(power for _cell, _kind, power in table.values())

    # cell groups
    groups = {}
    clock_parts = {}
    for name, (cell, kind, power) in table.items():
        if name in network:
            group = "clock network"
            if kind == "clock_gate":
                part = "clock gates"
            elif network[name] == "axi_clk":
                part = "axi_clk tree and port delay buffers"
            elif name in leaves and all(kinds[sink] == "macro" for sink in below[name]):
                part = "SRAM clock taps"
            elif name in leaves:
                part = f"{network[name]} leaf buffers"
            else:
                part = f"{network[name]} upper tree"
            count, summed = clock_parts.get(part, (0, 0.0))
            clock_parts[part] = (count + 1, summed + power)
        elif kind in ("flop", "latch"):
            group = "sequential"
        elif kind == "combinational":
            group = "combinational"
        elif kind == "macro":
            group = "SRAM macros"
        elif kind == "clock_gate":
            group = "others (clock gate off the clock tree)"
        else:
            group = f"others ({kind})"
        count, summed = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, summed + power)

    order = ["clock network", "sequential", "combinational", "SRAM macros"]
    order += sorted(group for group in groups if group not in order)
    rows = []
    for group in order:
        if group not in groups:
            continue
        count, power = groups[group]
        rows.append([group, count, fmt(power * 1e3, 3), f"{100 * power / total:.1f}%"])
        if group == "clock network":
            for part in sorted(clock_parts, key=lambda part: -clock_parts[part][1]):
                part_count, part_power = clock_parts[part]
                rows.append([f"  {part}", part_count, fmt(part_power * 1e3, 3), f"{100 * part_power / total:.1f}%"])
    grouped = sum(power for count, power in groups.values())
    rows.append(["total", sum(count for count, _power in groups.values()), f"{grouped * 1e3:.3f}", "100.0%"])
    if abs(grouped - total) > 1e-9:
        raise Failure(f"groups add up to {grouped * 1e3:.6f} mW against {total * 1e3:.6f} mW")
    print(f"table {args.instances}: {len(table)} instances, {total * 1e3:.3f} mW")
    print("clock roots: " + ", ".join(f"{root} ({count} sinks)" for root, count in sorted(roots.items())))
    print()
    print_table("Power by group", ["group", "cells", "mW", "share"], rows, "lrrr")

    # clock cell power shared among the sinks below it
    tree_share, leaf_share = {}, {}
    for name, sinks in below.items():
        power = table[name][2] if name in table else 0.0
        for sink in sinks:
            tree_share[sink] = tree_share.get(sink, 0.0) + power / len(sinks)
            if name in leaves:
                leaf_share[sink] = leaf_share.get(sink, 0.0) + power / len(sinks)

    # register groups
    rates = read_activity(args.activity) if args.activity else None
    registers = {}
    for name, (cell, kind, power) in table.items():
        if kind != "flop":
            continue
        group = registers.setdefault(register_group(name), {
            "flops": 0, "power": 0.0, "leaf": 0.0, "tree": 0.0, "changes": [], "clocked": [], "leaves": set()})
        group["flops"] += 1
        group["power"] += power
        group["leaf"] += leaf_share.get(name, 0.0)
        group["tree"] += tree_share.get(name, 0.0)
        if name in leaf:
            group["leaves"].add(leaf[name])
        if rates is not None:
            clock_rate, data_rate = rates.get(f"{name}.CLK"), rates.get(f"{name}.Q")
            root_rate = rates.get(network.get(leaf.get(name), ""))
            if clock_rate and data_rate is not None:
                group["changes"].append(data_rate / (clock_rate / 2))
            if clock_rate is not None and root_rate:
                group["clocked"].append(clock_rate / root_rate)

    # leaf buffers all of whose sinks are in the group
    owner = {}
    for name, group in registers.items():
        for buffer in group["leaves"]:
            owner.setdefault(buffer, set()).add(name)
    for name, group in registers.items():
        own = [buffer for buffer in group["leaves"] if owner[buffer] == {name}
               and all(register_group(sink) == name for sink in below[buffer])]
        group["own_leaves"] = len(own)
        group["own_leaf_power"] = sum(table[buffer][2] for buffer in own)

    def mean(values, count):
        # A group with a flop missing from the activity gets no figure at all.
        return sum(values) / len(values) if values and len(values) == count else None

    def summary(name, members):
        flops = sum(group["flops"] for group in members)
        power = sum(group["power"] for group in members)
        record = {
            "group": name, "flops": flops, "power_mw": power * 1e3, "uw_per_flop": power / flops * 1e6,
            "leaf_mw": sum(group["leaf"] for group in members) * 1e3,
            "own_leaf_mw": sum(group["own_leaf_power"] for group in members) * 1e3,
            "own_leaves": sum(group["own_leaves"] for group in members),
            "leaves": len(set().union(*(group["leaves"] for group in members))),
            "tree_mw": sum(group["tree"] for group in members) * 1e3,
            "clocked": None, "changed": None,
        }
        if rates is not None and len(members) == 1:
            record["clocked"] = mean(members[0]["clocked"], flops)
            record["changed"] = mean(members[0]["changes"], flops)
        return record

    ranked = [summary(name, [group]) for name, group in sorted(registers.items(), key=lambda item: -item[1]["power"])]
    rest = [registers[record["group"]] for record in ranked[args.top:]]
    lines = ranked[:args.top]
    if rest:
        lines.append(summary(f"remainder ({len(rest)} groups)", rest))
    lines.append(summary("all flip-flops", list(registers.values())))

    columns = ["register group", "flops", "mW", "uW/flop", "leaf mW", "own leaf mW", "tree mW"]
    if rates is not None:
        columns += ["clocked", "changed"]
    rows = []
    for record in lines:
        row = [record["group"], record["flops"], fmt(record["power_mw"], 3), fmt(record["uw_per_flop"], 2),
               fmt(record["leaf_mw"], 3), f"{record['own_leaf_mw']:.3f} ({record['own_leaves']}/{record['leaves']})",
               fmt(record["tree_mw"], 3)]
        if rates is not None:
            row += ["" if record["clocked"] is None and record["group"] not in registers else fmt(record["clocked"], 3),
                    "" if record["changed"] is None and record["group"] not in registers else fmt(record["changed"], 3)]
        rows.append(row)
    print_table("Power by register group", columns, rows, "lrrrrrrrr")
    print("leaf mW, tree mW: power of the leaf buffers, and of the whole clock path, shared equally among the sinks below")
    print("own leaf mW: leaf buffers that drive this group alone (count of all leaves that reach the group)")
    if rates is None:
        print("activity not read: no clocked and changed columns")
    else:
        print("clocked: clock edges at the flops per cycle of their root clock")
        print("changed: Q toggles per clock edge at the flops, the share of edges with D unequal to Q")

    if args.csv:
        fields = ["group", "flops", "power_mw", "uw_per_flop", "leaf_mw", "own_leaf_mw", "own_leaves", "leaves",
                  "tree_mw", "clocked", "changed"]
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(fields)
            for record in ranked:
                writer.writerow([record[field] if isinstance(record[field], (str, int))
                                 else "" if record[field] is None else f"{record[field]:.6f}" for field in fields])


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(args):
    with open(args.instances) as table:
        lines = table.readlines()
    corruptions = [
        ("a flip-flop's total power not a number", lambda fields: fields[:5] + ["6.2e-6x"]),
        ("a missing column", lambda fields: fields[:5]),
        ("an unknown cell", lambda fields: [fields[0], "sg13g2_dfxyz_1"] + fields[2:]),
        ("an instance not in the netlist", lambda fields: ["u_nowhere.reg$_DFF_P_"] + fields[1:]),
    ]
    target = next(number for number, line in enumerate(lines) if "\tsg13g2_sdfrbpq_1\t" in line)
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, corrupt in corruptions:
            bad = list(lines)
            bad[target] = "\t".join(corrupt(bad[target].rstrip("\n").split("\t"))) + "\n"
            path = os.path.join(folder, "instances.tsv")
            with open(path, "w") as table:
                table.writelines(bad)
            try:
                split(argparse.Namespace(**{**vars(args), "instances": path, "csv": None, "activity": None}))
            except Failure as error:
                print(f"selftest: {title}: failed as it must: {error}")
                failed += 1
            else:
                print(f"selftest: {title}: accepted, which is wrong")
    if failed != len(corruptions):
        raise Failure(f"selftest: {len(corruptions) - failed} of {len(corruptions)} bad tables accepted")
    print(f"selftest: PASS, {failed} of {len(corruptions)} bad tables refused")


def main():
    parser = argparse.ArgumentParser(description="Split sign-off power by cell group and register group.")
    parser.add_argument("--instances", default=f"{TRIAL}/power/instances.tsv")
    parser.add_argument("--netlist", default="build/eco/detect/flow/final.v")
    parser.add_argument("--def", dest="def_file", default=None, help="layout for fillers (default: beside the netlist)")
    parser.add_argument("--activity", default=None, help="activity.tcl or its folder")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--module", default="rdp")
    parser.add_argument("--csv", default=None)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = os.path.splitext(args.netlist)[0] + ".def"
    try:
        if args.selftest:
            selftest(args)
        else:
            split(args)
    except (Failure, OSError) as error:
        print(f"power_split: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
