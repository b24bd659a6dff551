#!/usr/bin/env python3
# ============================================================================
# sram_power.py : workload power with joint SRAM pin states
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sram_figures

PINS = ("A_MEN", "A_WEN", "A_REN")
TYPICAL = "typ_1p20V_25C"
LENGTH_TOLERANCE = 0.01
DUTY_TOLERANCE = 0.005


def fail(message):
    print(f"sram_power: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Bench of a release
# ----------------------------------------------------------------------------

def bench(arguments):
    try:
        with open(arguments.config, "rb") as stream:
            config = tomllib.load(stream)
        with open(config["design"]) as stream:
            design = json.load(stream)
        workload = config["power"]["workload"].split()
        files = design["files"] + design["bench"]["files"]
        top = design["bench"]["top"]
        periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the workload of {arguments.config}: {error}")
    if "core_clk" not in periods:
        fail(f"the design file of {arguments.config} gives no period for core_clk")
    plusargs = [argument if argument.startswith("+") else "+" + argument for argument in workload]

    os.makedirs(arguments.out, exist_ok=True)
    binds = os.path.join(arguments.out, "binds.sv")
    with open(binds, "w") as stream:
        for cell in arguments.cells:
            stream.write(f"bind {cell} sram_access_count #(.CELL(\"{cell}\")) u_access_count "
                         "(.clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        for line in arguments.defines + arguments.models + files + [arguments.counter, binds]:
            stream.write(line + "\n")
    with open(os.path.join(arguments.out, "bench.txt"), "w") as stream:
        stream.write(f"top {top}\nperiod_ns {periods['core_clk']}\nplusargs {' '.join(plusargs)}\n")


# ----------------------------------------------------------------------------
# Kit figures
# ----------------------------------------------------------------------------

# A when condition of the clock pin over the three control pins
def holds(condition, state):
    expression = condition
    for pin in PINS:
        expression = re.sub(rf"\b{pin}\b", "1" if state[pin] else "0", expression)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    if not re.fullmatch(r"[01()\s]*(?:(?:not|and|or)[01()\s]*)*", expression):
        fail(f"cannot read the condition '{condition}'")
    return bool(eval(expression))


def states():
    for index in range(8):
        yield index, {"A_MEN": bool(index & 4), "A_WEN": bool(index & 2), "A_REN": bool(index & 1)}


# Rising-edge energy of the clock pin in each of the eight states, in pJ
def clock_energies(liberty_dir, cell):
    path = os.path.join(liberty_dir, f"{cell}_{TYPICAL}.lib")
    library = sram_figures.read_liberty(path)
    pins = [pin for pin in sram_figures.find_cell(library, cell, path).groups("pin") if pin.name == "A_CLK"]
    if len(pins) != 1:
        fail(f"{path}: {len(pins)} pins named A_CLK")
    tables = []
    for group in pins[0].groups("internal_power"):
        rises = group.groups("rise_power")
        if "when" not in group.attributes or len(rises) != 1 or "values" not in rises[0].attributes:
            fail(f"{path}: an internal power group of A_CLK without a condition or a scalar rise energy")
        values = rises[0].attributes["values"]
        numbers = sram_figures.numbers(values, f"{cell} A_CLK rise_power")
        if len(numbers) != 1:
            fail(f"{path}: A_CLK rise_power of '{group.attributes['when']}' is not a scalar")
        tables.append((group.attributes["when"], numbers[0]))

    energies = []
    for index, state in states():
        matched = [energy for condition, energy in tables if holds(condition, state)]
        if len(matched) != 1:
            fail(f"{path}: {len(matched)} conditions of A_CLK hold in state {index:03b}")
        energies.append(matched[0])
    return energies


# ----------------------------------------------------------------------------
# Counts of the workload
# ----------------------------------------------------------------------------

COUNT = re.compile(r"^SRAM ACCESS (\S+) cell (\S+) edges (\d+) unknown (\d+) states((?: \d+){8}) "
                   r"length_ns (\S+) high_ns (\S+) (\S+) (\S+)$")


def read_counts(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not any(line.startswith("BENCH PASS") for line in lines):
        fail(f"{path}: the workload did not end in BENCH PASS")

    macros = {}
    for line in lines:
        if not line.startswith("SRAM ACCESS"):
            continue
        match = COUNT.match(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        path_name = match.group(1)
        if not path_name.endswith(".u_access_count") or ".dut." not in path_name:
            fail(f"{path}: counter outside the design at {path_name}")
        instance = path_name.split(".dut.", 1)[1].rsplit(".u_access_count", 1)[0]
        macros[instance] = {
            "cell": match.group(2),
            "edges": int(match.group(3)),
            "unknown": int(match.group(4)),
            "states": [int(value) for value in match.group(5).split()],
            "length_ns": float(match.group(6)),
            "high_ns": dict(zip(PINS, (float(match.group(index)) for index in (7, 8, 9)))),
        }
        if sum(macros[instance]["states"]) + macros[instance]["unknown"] != macros[instance]["edges"]:
            fail(f"{path}: the states of {instance} do not add up to its edges")
    if not macros:
        fail(f"{path}: no SRAM counts")
    return macros


# ----------------------------------------------------------------------------
# Sign-off's figures
# ----------------------------------------------------------------------------

def read_run(run):
    try:
        with open(os.path.join(run, "report.json")) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {run}/report.json: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{run}/report.json has no figure {name}")

    instances = {}
    path = os.path.join(run, "power", "instances.tsv")
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for row in rows:
        try:
            instances[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]) * 1e3)
        except (KeyError, ValueError):
            fail(f"{path}: cannot read the row {row}")
    return figures, instances


# Each macro pin's transition density (per second) and duty in the
# activity that sign-off's power analysis was given
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    activity = {}
    for line in lines:
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no pin activity")
    return activity


# The bench's counts must be the workload that sign-off ran: the same
# clock edges and the same duties on the control pins.
def compare_activity(instance, macro, activity, length):
    pins = {pin: activity.get(f"{instance}.{pin}") for pin in PINS + ("A_CLK",)}
    for pin, figures in pins.items():
        if figures is None:
            fail(f"sign-off's activity has no pin {instance}.{pin}")
    rises = pins["A_CLK"][0] * length * 1e-9 / 2
    if abs(rises - macro["edges"]) > LENGTH_TOLERANCE * max(macro["edges"], 1):
        fail(f"{instance}: {macro['edges']} clock edges in the bench, {rises:.0f} in sign-off's activity")
    for pin in PINS:
        duty = macro["high_ns"][pin] / macro["length_ns"]
        if abs(duty - pins[pin][1]) > DUTY_TOLERANCE:
            fail(f"{instance}.{pin}: duty {duty:.4f} in the bench, {pins[pin][1]:.4f} in sign-off's activity")


# The workload power goal of a sign-off configuration and its includes
def power_goal(path, seen=()):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    goals = [goal["max"] for goal in config.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include not in seen:
            found = power_goal(include, seen + (path,))
            if found is not None:
                goals.append(found)
    return min(goals) if goals else None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(arguments):
    macros = read_counts(arguments.counts)
    goal = arguments.goal if arguments.goal is not None else power_goal(arguments.config)
    figures, instances = read_run(arguments.run)
    activity = read_activity(arguments.run)
    length = figures["workload_ns"]

    energies = {}
    rows = []
    change = 0.0
    for instance in sorted(macros):
        macro = macros[instance]
        if instance not in instances:
            fail(f"the layout's power has no instance {instance}")
        cell, tool_mw = instances[instance]
        if cell != macro["cell"]:
            fail(f"{instance} is a {cell} in the layout and a {macro['cell']} in the bench")
        if abs(macro["length_ns"] - length) > LENGTH_TOLERANCE * length:
            fail(f"the bench ran {macro['length_ns']:.1f} ns and sign-off's workload {length:.1f} ns")
        compare_activity(instance, macro, activity, length)
        if cell not in energies:
            energies[cell] = clock_energies(arguments.liberty_dir, cell)
        energy = energies[cell]

        # Unknown edges, before reset, are taken at the highest energy.
        joint = sum(count * energy[index] for index, count in enumerate(macro["states"]))
        joint += macro["unknown"] * max(energy)
        duty = {pin: macro["high_ns"][pin] / macro["length_ns"] for pin in PINS}
        independent = 0.0
        for index, state in states():
            weight = math.prod(duty[pin] if state[pin] else 1.0 - duty[pin] for pin in PINS)
            independent += macro["edges"] * weight * energy[index]
        joint_mw = joint / macro["length_ns"]
        independent_mw = independent / macro["length_ns"]
        if independent_mw > tool_mw * (1.0 + LENGTH_TOLERANCE):
            fail(f"{instance}: the clock pin's energy weighted by independent duties ({independent_mw:.3f} mW) "
                 f"exceeds the layout's {tool_mw:.3f} mW for the instance, so sign-off's figure is not read as assumed")
        corrected_mw = tool_mw - independent_mw + joint_mw
        change += corrected_mw - tool_mw
        reads = macro["states"][0b101] + macro["states"][0b111]
        writes = macro["states"][0b110] + macro["states"][0b111]
        rows.append((instance, cell, macro["edges"], reads, writes, duty, tool_mw, independent_mw, joint_mw, corrected_mw))

    missing = [name for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13") and name not in macros]
    if missing:
        fail(f"no counts for the macros {' '.join(sorted(missing))}")

    corrected = figures["power_mw"] + change
    lines = [f"# {arguments.name}: sign-off run {arguments.run}, bench counts {arguments.counts}",
             f"# clock-pin energy of the kit's {TYPICAL} views; power in mW over {length:.1f} ns",
             f"{'instance':<44} {'edges':>7} {'reads':>7} {'writes':>7} {'MEN':>6} {'WEN':>6} {'REN':>6} "
             f"{'signoff':>8} {'indep':>7} {'joint':>7} {'corrected':>9}"]
    for instance, cell, edges, reads, writes, duty, tool_mw, independent_mw, joint_mw, corrected_mw in rows:
        lines.append(f"{instance:<44} {edges:>7} {reads:>7} {writes:>7} {duty['A_MEN']:>6.3f} {duty['A_WEN']:>6.3f} "
                     f"{duty['A_REN']:>6.3f} {tool_mw:>8.3f} {independent_mw:>7.3f} {joint_mw:>7.3f} {corrected_mw:>9.3f}")
    verdict = "figure"
    if goal is not None:
        verdict = "pass" if corrected <= goal else "MISS"
    bound = f" against at most {goal:.1f}" if goal is not None else ", no goal"
    summary = (f"sram_power {arguments.name} signoff {figures['power_mw']:.2f} corrected {corrected:.2f} mW"
               f" (SRAMs {change:+.2f}){bound} {verdict}")
    lines.append(summary)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict == "MISS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="workload power with joint SRAM pin states")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("bench", help="file list and binds of a release's workload")
    command.add_argument("--config", required=True)
    command.add_argument("--counter", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--cells", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--defines", nargs="*", default=[])
    command.set_defaults(handler=bench)

    command = commands.add_parser("report", help="corrected power of one release")
    command.add_argument("--name", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--counts", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--liberty-dir", required=True)
    command.add_argument("--goal", type=float, help="in place of the configuration's goal")
    command.add_argument("--out", required=True)
    command.set_defaults(handler=report)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
