#!/usr/bin/env python3
# =============================================================================
# eco_derive.py
# Netlist change of an ECO, from two netlists
# =============================================================================
#
# Usage: eco_derive.py LIBERTY ROUTED.v PATCHED.v PREFIX CHANGE.tcl REPORT.json
#
# ROUTED.v is the routed netlist of the released layout and PATCHED.v a
# synthesis of the patched RTL. Nets are compared by their values under
# random register and port values, simulated in both netlists. Registers
# pair by name. The script writes the change as Tcl calls for the layout's
# ECO stage and a report of what changed.

import json
import re
import sys
from collections import defaultdict

import numpy

WORDS = 256
SEED = 20261223


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 0
            pin_start = pin.end() - 1
            for pin_index in range(pin_start, len(body)):
                if body[pin_index] == '{':
                    depth += 1
                elif body[pin_index] == '}':
                    depth -= 1
                    if depth == 0:
                        break
            pin_body = body[pin_start:pin_index]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        flop = bool(re.search(r'\bff\s*\(', body))
        cells[name] = {"sequential": sequential, "flop": flop, "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    if expression.strip() in ("0", "1"):
        value = int(expression.strip())
        return [], lambda: (numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF)) if value
                            else numpy.zeros(WORDS, numpy.uint64))
    code = "lambda %s: %s" % (", ".join(names), expression)
    return names, eval(code)


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bh][0-9a-fA-F]+|\d+|[()\[\];,.:{}]')


def net_name(tokens, index):
    """Reads one net reference, returns (name, next index)."""
    token = tokens[index]
    if token.startswith("\\"):
        name = token[1:]
    else:
        name = token
    index += 1
    if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


def constant_bits(token):
    width, value = token.split("'")
    number = int(value[1:], 2 if value[0] == "b" else 16)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout"):
            direction = token
            index += 1
            width = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                width = (high, low)
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index].lstrip("\\")
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports["%s[%d]" % (name, bit)] = direction
                    else:
                        ports[name] = direction
                index += 1
            index += 1
        elif token == "wire":
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token in ("module", "endmodule"):
            if token == "module":
                while tokens[index] != ";":
                    index += 1
            index += 1
        elif token == "assign":
            raise SystemExit("eco_derive: %s holds an assign, which is not read" % path)
        elif re.match(r'[A-Za-z_]', token) and index + 2 < len(tokens) and tokens[index + 2] == "(":
            master = token
            name = tokens[index + 1].lstrip("\\")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        index += 1
                    elif tokens[index] == "{":
                        index += 1
                        parts = []
                        while tokens[index] != "}":
                            if tokens[index] == ",":
                                index += 1
                            elif re.match(r"\d+'", tokens[index]):
                                parts.extend(constant_bits(tokens[index]))
                                index += 1
                            else:
                                net, index = net_name(tokens, index)
                                parts.append(net)
                        for position, net in enumerate(parts):
                            pins["%s[%d]" % (pin, len(parts) - 1 - position)] = net
                        index += 2
                    else:
                        if re.match(r"\d+'", tokens[index]):
                            bits = constant_bits(tokens[index])
                            if len(bits) != 1:
                                raise SystemExit("eco_derive: constant %s on one pin" % tokens[index])
                            net = bits[0]
                            index += 1
                        else:
                            net, index = net_name(tokens, index)
                        pins[pin] = net
                        index += 1
                else:
                    index += 1
            index += 2
            instances.append((name, master, pins))
        else:
            index += 1
    return ports, instances


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def register_name(instance):
    return instance.split("$")[0]


def random_words(generator, count):
    """Words of mixed bias, so that wide AND and OR terms see both values."""
    words = generator.integers(0, 2**63, size=(count, WORDS), dtype=numpy.uint64) * numpy.uint64(2) \
        + generator.integers(0, 2, size=(count, WORDS), dtype=numpy.uint64)
    others = [generator.integers(0, 2**63, size=(count, WORDS), dtype=numpy.uint64) * numpy.uint64(2)
              + generator.integers(0, 2, size=(count, WORDS), dtype=numpy.uint64) for _ in range(3)]
    quarter = WORDS // 4
    words[:, quarter:2 * quarter] &= others[0][:, quarter:2 * quarter]
    words[:, 2 * quarter:3 * quarter] |= others[0][:, 2 * quarter:3 * quarter]
    words[:, 3 * quarter:] &= others[0][:, 3 * quarter:] & others[1][:, 3 * quarter:] & others[2][:, 3 * quarter:]
    return words


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_name = {}
        for instance in self.instances:
            name, master, pins = instance
            self.by_name[name] = instance
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("input", None))[0] if cell else self.macro_direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit("eco_derive: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        self.values = {}

    @staticmethod
    def macro_direction(pin):
        return "output" if pin.startswith("A_DOUT") else "input"

    def sequential(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]

    def flops(self):
        return {register_name(name): (name, master, pins) for name, master, pins in self.instances
                if master in self.cells and self.cells[master]["flop"]}

    def evaluate(self, variables):
        """Fills self.values for every net from free variables."""
        values = self.values
        compiled = {}

        def free(key):
            return variables(key)

        order = []
        state = {}
        for net in list(self.driver):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                name, pin = self.driver.get(current, (None, None))
                if name is None:
                    values[current] = free("UNDRIVEN:" + current)
                    stack.pop()
                    continue
                if name == "PORT":
                    values[current] = free("PORT:" + pin)
                    stack.pop()
                    continue
                _, master, pins = self.by_name[name]
                cell = self.cells.get(master)
                if cell is None or cell["sequential"]:
                    function = cell["pins"][pin][1] if cell else None
                    if function == "IQ":
                        values[current] = free("REG:" + register_name(name))
                    elif function == "IQN":
                        values[current] = ~free("REG:" + register_name(name))
                    else:
                        values[current] = free("SEQ:%s/%s" % (name, pin))
                    stack.pop()
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(cell["pins"][pin][1])
                inputs, function = compiled[key]
                missing = [pins[i] for i in inputs if pins.get(i) is not None and pins[i] not in values]
                if missing and state.get(current) != "open":
                    state[current] = "open"
                    stack.extend(missing)
                    continue
                arguments = []
                for i in inputs:
                    source = pins.get(i)
                    if source is None:
                        raise SystemExit("eco_derive: %s pin %s is unconnected" % (name, i))
                    if source.startswith("1'b"):
                        arguments.append(numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF)) if source.endswith("1")
                                         else numpy.zeros(WORDS, numpy.uint64))
                    else:
                        arguments.append(values[source])
                values[current] = function(*arguments)
                stack.pop()
        return values

    def value(self, net):
        if net.startswith("1'b"):
            return (numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF)) if net.endswith("1")
                    else numpy.zeros(WORDS, numpy.uint64))
        return self.values[net]


def signature(array):
    return array.tobytes()


# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

def clock_root(netlist, net):
    """Follows a clock net back through buffers to its port or gate."""
    for _ in range(64):
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return "undriven"
        if name == "PORT":
            return pin
        _, master, pins = netlist.by_name[name]
        if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
            net = pins["A"]
            continue
        return "gate:" + name
    return "unknown"


def main(argv):
    if len(argv) != 7:
        print(__doc__ if __doc__ else "usage: eco_derive.py LIBERTY ROUTED.v PATCHED.v PREFIX CHANGE.tcl REPORT.json")
        return 2
    liberty, routed_path, patched_path, prefix, change_path, report_path = argv[1:]
    cells = read_liberty(liberty)
    routed = Netlist(routed_path, cells)
    patched = Netlist(patched_path, cells)

    generator = numpy.random.default_rng(SEED)
    pool = {}

    def variables(key):
        if key not in pool:
            pool[key] = random_words(generator, 1)[0]
        return pool[key]

    # Scan data and enable are held in their functional state, since the
    # patched netlist has no scan. test_mode stays free, so that a test
    # bypass never pairs with its functional twin.
    for held in ("PORT:scan_en",) + tuple("PORT:scan_in[%d]" % i for i in range(8)):
        pool[held] = numpy.zeros(WORDS, numpy.uint64)
    routed.evaluate(variables)
    patched.evaluate(variables)

    # Functions of the routed netlist
    # Nets of a buffer tree share one function. The candidates are kept in
    # order of free fanout slots, most first.
    by_signature = defaultdict(list)
    for net, array in routed.values.items():
        if net.startswith("scan_") or net in routed.ports and routed.ports[net] == "output":
            continue
        by_signature[signature(array)].append(net)
    zero = signature(numpy.zeros(WORDS, numpy.uint64))
    one = signature(numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF)))
    by_signature.pop(zero, None)
    by_signature.pop(one, None)
    # A port net is taken last, since every input reaches the logic through
    # its own buffer.
    for candidates in by_signature.values():
        candidates.sort(key=lambda net: (net in routed.ports, len(routed.loads.get(net, [])), net))

    # Changed points
    routed_flops = routed.flops()
    patched_flops = patched.flops()
    missing = sorted(set(routed_flops) - set(patched_flops))
    if missing:
        raise SystemExit("eco_derive: registers of the released netlist missing from the patch: %s"
                         % ", ".join(missing[:10]))
    new_flops = sorted(set(patched_flops) - set(routed_flops))
    changed_flops = []
    for register in sorted(set(patched_flops) & set(routed_flops)):
        _, _, patched_pins = patched_flops[register]
        _, _, routed_pins = routed_flops[register]
        for pin in ("D", "RESET_B", "SET_B"):
            if (pin in patched_pins) != (pin in routed_pins):
                raise SystemExit("eco_derive: register %s changes its cell pins" % register)
            if pin in patched_pins and signature(patched.value(patched_pins[pin])) != signature(routed.value(routed_pins[pin])):
                changed_flops.append((register, pin))
        patched_root = clock_root(patched, patched_pins["CLK"])
        routed_root = clock_root(routed, routed_pins["CLK"])
        if patched_root in patched.ports and routed_root in routed.ports and patched_root != routed_root:
            raise SystemExit("eco_derive: register %s changes its clock" % register)
    changed_outputs = [port for port, direction in sorted(patched.ports.items()) if direction == "output"
                       and not port.startswith("scan_out")
                       and signature(patched.value(port)) != signature(routed.value(port))]

    # Cone copy
    lines = []
    new_nets = {}
    new_cells = []
    mapped = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return "%s_%s%d" % (prefix, kind, counter[0])

    new_flop_instances = {patched_flops[register][0]: register for register in new_flops}

    def need(net):
        """A net of the routed netlist, old or new, with the function of a patched net."""
        if net in mapped:
            return mapped[net]
        if net.startswith("1'b"):
            raise SystemExit("eco_derive: constant %s at a copied input" % net)
        candidates = by_signature.get(signature(patched.value(net)))
        driver = patched.driver.get(net)
        if driver and driver[0] in new_flop_instances:
            candidates = None
        if candidates:
            mapped[net] = candidates[0]
            return candidates[0]
        if driver is None:
            raise SystemExit("eco_derive: patched net %s has no driver" % net)
        name, pin = driver
        if name == "PORT":
            mapped[net] = net
            return net
        target = fresh("net")
        mapped[net] = target
        new_nets[target] = net
        if name in new_flop_instances:
            return target
        _, master, pins = patched.by_name[name]
        if patched.sequential(master):
            raise SystemExit("eco_derive: net %s comes from sequential cell %s of no pairing" % (net, name))
        cell = fresh("cell")
        new_cells.append((cell, master))
        connections = []
        for input_pin, source in sorted(pins.items()):
            if input_pin == pin:
                connections.append((input_pin, target))
            elif source.startswith("1'b"):
                raise SystemExit("eco_derive: cell %s has a constant input" % name)
            else:
                connections.append((input_pin, need(source)))
        lines.append(("cell", cell, master, connections))
        return target

    flop_lines = []
    for register in new_flops:
        name, master, pins = patched_flops[register]
        q_net = need(pins["Q"]) if "Q" in pins else None
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "Q":
                continue
            if pin == "CLK":
                connections.append(("CLK", "clock:" + clock_root(patched, net)))
            elif pin in ("RESET_B", "SET_B"):
                if net.startswith("1'b"):
                    connections.append((pin, "tie:" + net[-1]))
                else:
                    connections.append((pin, "family:" + need(net)))
            else:
                connections.append((pin, need(net)))
        flop_lines.append((name, master, q_net, connections))

    reconnect = []
    for register, pin in changed_flops:
        name, _, pins = patched_flops[register]
        routed_name = routed_flops[register][0]
        reconnect.append((routed_name, pin, need(pins[pin])))
    for port in changed_outputs:
        name, pin = routed.driver[port]
        _, master, pins = routed.by_name[name]
        if not master.startswith("sg13g2_buf"):
            raise SystemExit("eco_derive: output %s is driven by %s, not an output buffer" % (port, master))
        source_driver = patched.driver[port]
        _, patched_master, patched_pins = patched.by_name[source_driver[0]]
        if patched_master.startswith("sg13g2_buf"):
            reconnect.append((name, "A", need(patched_pins["A"])))
        else:
            reconnect.append((name, "A", need(port)))

    # Dead cells
    # A released cell whose outputs then drive nothing is removed, and its
    # inputs are looked at again.
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for name, pin, _ in reconnect:
        old = routed.by_name[name][2].get(pin)
        if old is not None:
            load_count[old] -= 1
    uses = [net for _, _, _, connections in lines for _, net in connections]
    uses += [net.split(":", 1)[-1] for _, _, _, connections in flop_lines for _, net in connections]
    uses += [net for _, _, net in reconnect]
    for net in uses:
        if net not in new_nets:
            load_count[net] = load_count.get(net, 0) + 1
    removed = []
    work = [routed.by_name[name][2].get(pin) for name, pin, _ in reconnect]
    while work:
        net = work.pop()
        if net is None or load_count.get(net, 0) > 0 or net in routed.ports:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        name = driver[0]
        _, master, pins = routed.by_name[name]
        if routed.sequential(master) or name in removed:
            continue
        outputs = [n for p, n in pins.items() if cells[master]["pins"].get(p, ("input",))[0] == "output"]
        if any(load_count.get(n, 0) > 0 or n in routed.ports for n in outputs):
            continue
        removed.append(name)
        for p, n in pins.items():
            if cells[master]["pins"].get(p, ("input",))[0] != "output" and not n.startswith("1'b"):
                load_count[n] -= 1
                work.append(n)

    # Tcl
    with open(change_path, "w") as out:
        out.write("# Netlist change written by scripts/eco_derive.py from %s and %s\n" % (routed_path, patched_path))
        for net in sorted(new_nets, key=lambda n: int(re.sub(r'\D', '', n.split("_")[-1]))):
            out.write("eco_net %s\n" % net)
        for kind, cell, master, connections in lines:
            out.write("eco_cell %s %s {%s}\n" % (cell, master,
                                                 " ".join("{%s %s}" % (p, n) for p, n in connections)))
        for name, master, q_net, connections in flop_lines:
            out.write("eco_flop {%s} %s %s {%s}\n" % (name, master, q_net,
                                                     " ".join("{%s {%s}}" % (p, n) for p, n in connections)))
        for name, pin, net in reconnect:
            out.write("eco_reconnect {%s} %s {%s}\n" % (name, pin, net))
        for name in removed:
            out.write("eco_remove {%s}\n" % name)

    report = {
        "routed_netlist": routed_path,
        "patched_netlist": patched_path,
        "patterns": WORDS * 64,
        "new_registers": new_flops,
        "changed_registers": ["%s/%s" % point for point in changed_flops],
        "changed_outputs": changed_outputs,
        "cells_copied": len(new_cells),
        "flops_added": len(flop_lines),
        "cells_removed": removed,
        "nets_new": len(new_nets),
        "old_nets_read": sorted(set(n for n in mapped.values() if n not in new_nets)),
        "masters_copied": dict(sorted(defaultdict(int, {m: sum(1 for _, mm in new_cells if mm == m)
                                                       for _, m in new_cells}).items())),
    }
    with open(report_path, "w") as out:
        json.dump(report, out, indent=1)
    print("eco_derive: %d new registers, %d changed register pins, %d changed outputs, %d cells copied, "
          "%d cells removed, %d new nets, %d released nets read"
          % (len(new_flops), len(changed_flops), len(changed_outputs), len(new_cells), len(removed),
             len(new_nets), len(report["old_nets_read"])))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
