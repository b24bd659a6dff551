#!/usr/bin/env python3
# ============================================================================
# compare_liberty_arcs.py : timing arcs of two block Liberty models
# ============================================================================

import argparse
import re
import sys


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def fail(message):
    print(f"compare_liberty_arcs: FAIL, {message}")
    sys.exit(1)


TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{};]|[^{};"\s]+(?:\s*\([^{};]*?\))?|\s+', re.S)


def parse(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    root = Group("file", path)
    stack = [root]
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.isspace() or token == "\\\n":
            continue
        if token == "{":
            head = " ".join(statement)
            found = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
            if not found:
                fail(f"{path}: cannot read the group head '{head[:60]}'")
            group = Group(found.group(1), found.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if statement:
                fail(f"{path}: statement '{' '.join(statement)[:60]}' without a semicolon")
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
        elif token == ";":
            line = " ".join(statement)
            if ":" in line:
                key, value = line.split(":", 1)
                stack[-1].attributes[key.strip()] = value.strip().strip('"')
            else:
                found = re.match(r"(\w+)\s*\((.*)\)$", line, re.S)
                if not found:
                    fail(f"{path}: cannot read '{line[:60]}'")
                stack[-1].attributes[found.group(1)] = found.group(2)
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1 or statement:
        fail(f"{path}: unbalanced braces or a statement at the end")

    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cell groups")
    templates = {group.name: group for group in libraries[0].children if group.kind == "lu_table_template"}
    return cells[0], templates


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text.replace('\\', ''))]


def pins(cell):
    found = {}

    def walk(group):
        for child in group.children:
            if child.kind == "pin":
                found[child.name] = child
            elif child.kind == "bus":
                walk(child)
    walk(cell)
    return found


# A table's breakpoints come from its template unless it gives its own.
def indexes(table, templates):
    template = templates.get(table.name)
    if template is None and table.name != "scalar":
        fail(f"table {table.kind} names the unknown template {table.name}")
    found = []
    for index in ("index_1", "index_2", "index_3"):
        text = table.attributes.get(index, template.attributes.get(index) if template else None)
        if text is not None:
            found.append(tuple(numbers(text)))
    return tuple(found)


def arcs(pin, templates):
    found = {}
    for timing in (child for child in pin.children if child.kind == "timing"):
        key = (timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "combinational"),
               timing.attributes.get("timing_sense", "-"), "early" if "sdf_cond" in timing.attributes else "late")
        if key in found:
            fail(f"pin {pin.name} has two arcs {key}")
        tables = {}
        for table in timing.children:
            tables[table.kind] = (indexes(table, templates), numbers(table.attributes.get("values", "")))
        found[key] = tables
    return found


PIN_ATTRIBUTES = ("direction", "capacitance", "max_transition", "max_capacitance", "clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", type=int, default=8)
    options = parser.parse_args()

    before, before_templates = parse(options.before)
    after, after_templates = parse(options.after)
    lines = [f"before {options.before}", f"after  {options.after}"]
    errors = []

    if before.name != after.name:
        errors.append(f"cell {before.name} against {after.name}")

    before_pins = pins(before)
    after_pins = pins(after)
    for name in sorted(set(before_pins) ^ set(after_pins)):
        errors.append(f"pin {name} only in {'before' if name in before_pins else 'after'}")

    changes = []
    reindexed = []
    arc_count = 0
    for name in sorted(set(before_pins) & set(after_pins)):
        old, new = before_pins[name], after_pins[name]
        for attribute in PIN_ATTRIBUTES:
            if old.attributes.get(attribute) != new.attributes.get(attribute):
                if attribute in ("direction", "clock"):
                    errors.append(f"pin {name} {attribute} {old.attributes.get(attribute)} against "
                                  f"{new.attributes.get(attribute)}")
                else:
                    changes.append((abs(float(new.attributes.get(attribute, 0)) - float(old.attributes.get(attribute, 0))),
                                    f"pin {name} {attribute} {old.attributes.get(attribute)} -> {new.attributes.get(attribute)}"))
        old_arcs, new_arcs = arcs(old, before_templates), arcs(new, after_templates)
        for key in sorted(set(old_arcs) ^ set(new_arcs)):
            errors.append(f"arc {name} {' '.join(key)} only in {'before' if key in old_arcs else 'after'}")
        for key in sorted(set(old_arcs) & set(new_arcs)):
            arc_count += 1
            for table in sorted(set(old_arcs[key]) ^ set(new_arcs[key])):
                errors.append(f"arc {name} {' '.join(key)} table {table} only in "
                              f"{'before' if table in old_arcs[key] else 'after'}")
            for table in sorted(set(old_arcs[key]) & set(new_arcs[key])):
                (old_index, old_values), (new_index, new_values) = old_arcs[key][table], new_arcs[key][table]
                if old_index != new_index:
                    reindexed.append(f"arc {name} {' '.join(key)} {table}")
                    continue
                if len(old_values) != len(new_values):
                    errors.append(f"arc {name} {' '.join(key)} table {table} has {len(old_values)} against "
                                  f"{len(new_values)} values")
                    continue
                if old_values:
                    delta = max(abs(b - a) for a, b in zip(old_values, new_values))
                    changes.append((delta, f"arc {name} {' '.join(key)} {table} largest change {delta:.5f}"))

    changes.sort(key=lambda change: -change[0])
    lines.append(f"pins {len(after_pins)}, arcs {arc_count} in both")
    lines.append(f"largest value changes (time in ns, capacitance in pF), {options.top} of {len(changes)}:")
    lines.extend(f"  {text}" for _, text in changes[:options.top])
    lines.append(f"tables with other breakpoints, values not compared: {len(reindexed)}")
    lines.extend(f"  {text}" for text in reindexed)
    for error in errors:
        lines.append(f"MISMATCH {error}")
    verdict = (f"compare_liberty_arcs: FAIL, {len(errors)} mismatches of pins or arcs" if errors else
               f"compare_liberty_arcs: PASS, the same {len(after_pins)} pins and {arc_count} arcs")
    lines.append(verdict)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("MISMATCH"))[:2000])
    print(verdict)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
