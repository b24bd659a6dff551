#!/usr/bin/env python3
# ============================================================================
# coverage_by_file.py : Verilator coverage points counted per source file
# ============================================================================

import re
import sys
from collections import defaultdict

KINDS = ("v_line", "v_branch", "v_toggle")
POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(message):
    print(f"coverage_by_file: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail("usage: coverage_by_file.py COVERAGE_DAT MISSED_LIST FILE_NAME...")
    source, missed_path, names = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Points of each kind by file name, and the points never hit
    total = defaultdict(int)
    hit = defaultdict(int)
    missed = []
    try:
        lines = open(source).read().splitlines()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    for line in lines:
        if not line.startswith("C '"):
            continue
        match = POINT.match(line)
        if not match:
            fail(f"unparsed line in {source}: {line[:80]}")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        name = fields.get("f", "").rsplit("/", 1)[-1]
        kind = fields.get("page", "").split("/", 1)[0]
        if name not in names or kind not in KINDS:
            continue
        total[name, kind] += 1
        if int(match.group(2)) > 0:
            hit[name, kind] += 1
        else:
            missed.append(f"{name}:{fields.get('l', '?')} {kind} {fields.get('o', '')} {fields.get('h', '')}")

    # Table
    print(f"{'file':24} {'line':>14} {'branch':>14} {'toggle':>16}")
    empty = []
    for name in names:
        cells = []
        for kind in KINDS:
            count = total[name, kind]
            share = f"{100.0 * hit[name, kind] / count:.1f}%" if count else "-"
            cells.append(f"{hit[name, kind]}/{count} {share}")
        print(f"{name:24} {cells[0]:>14} {cells[1]:>14} {cells[2]:>16}")
        if not any(total[name, kind] for kind in KINDS):
            empty.append(name)
    with open(missed_path, "w") as output:
        output.write("\n".join(missed) + ("\n" if missed else ""))
    print(f"{len(missed)} points never hit, listed in {missed_path}")
    if empty:
        fail(f"no coverage points for {' '.join(empty)} in {source}")


if __name__ == "__main__":
    main()
