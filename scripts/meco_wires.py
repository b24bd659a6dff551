#!/usr/bin/env python3
# =============================================================================
# meco_wires.py
# Holds, releases and compares the wiring of a metal-only change
# =============================================================================

import argparse
import re
import sys

# =============================================================================
# DEF sections
# =============================================================================

def sections(path):
    """Lines of the DEF, each tagged with the section it stands in."""
    section = ""
    for line in open(path):
        word = line.split(" ", 1)[0].strip()
        if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
            section = word
            yield "", line
            continue
        if line.startswith("END ") and line.split()[1] == section:
            section = ""
        yield section, line


def hold(source, target):
    """Marks every regular wire FIXED, so that the router keeps it."""
    count = 0
    with open(target, "w") as out:
        for section, line in sections(source):
            if section == "NETS":
                if "+ COVER" in line:
                    sys.exit("meco_wires: %s has COVER wiring" % source)
                if "+ ROUTED" in line:
                    count += 1
                    line = line.replace("+ ROUTED", "+ FIXED")
            out.write(line)
    print("meco_wires: %d wires of %s held" % (count, source))


def release(source, target):
    """Turns the held wiring back into routed wiring."""
    count = 0
    with open(target, "w") as out:
        for section, line in sections(source):
            if section == "NETS" and "+ FIXED" in line:
                count += 1
                line = line.replace("+ FIXED", "+ ROUTED")
            out.write(line)
    print("meco_wires: %d wires of %s released" % (count, source))


def splice(base, routed, nets, target):
    """The base with the named nets' statements taken from the routed DEF."""
    named = [line.split()[0] for line in open(nets) if line.strip()]
    routed_nets = statements(routed, "NETS")
    missing = [name for name in named if name not in routed_nets]
    if missing:
        sys.exit("meco_wires: the routed DEF lacks %s" % " ".join(missing))
    base_nets = statements(base, "NETS")
    with open(target, "w") as out:
        skipping = False
        for section, line in sections(base):
            if section == "" and line.startswith("NETS "):
                count = len(set(base_nets) | set(named))
                out.write("NETS %d ;\n" % count)
                continue
            if section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    skipping = text.split()[1] in named
                if skipping:
                    continue
            if section == "" and line.startswith("END NETS"):
                for name in named:
                    out.write("    " + routed_nets[name].replace("+ FIXED", "+ ROUTED") + "\n")
            out.write(line)
    print("meco_wires: %d nets of %s spliced into %s" % (len(named), routed, base))


# =============================================================================
# Comparison
# =============================================================================

def statements(path, wanted):
    """Statements of one section, keyed by their name."""
    found = {}
    current = None
    for section, line in sections(path):
        if section != wanted:
            continue
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1]
            found[current] = [text]
        elif current is not None and text:
            found[current].append(text)
    return {name: " ".join(parts) for name, parts in found.items()}


def via_layers(lef_paths, def_path):
    """Layers of each via, from the LEFs and the DEF's own vias."""
    layers = {}
    for path in lef_paths:
        via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                via = words[1]
                layers[via] = []
            elif via and words[:1] == ["LAYER"]:
                layers[via].append(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    for name, text in statements(def_path, "VIAS").items():
        found = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
        generated = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        layers[name] = found + (list(generated.groups()) if generated else [])
    return layers


def net_parts(text):
    """Pins and wiring elements of one NETS statement."""
    head, _, wiring = text.partition(" + ")
    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head))
    wiring = " + " + wiring
    elements = []
    for chunk in re.split(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", wiring)[1:]:
        chunk = re.split(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)| ;", chunk)[0].strip()
        if chunk:
            elements.append(chunk)
    return pins, elements


def element_layers(element, vias):
    """Layers that one wiring element draws on."""
    words = element.split()
    layer = words[0]
    names = [word for word in words[1:] if word in vias]
    drawn = set()
    if names:
        for name in names:
            drawn.update(vias[name])
    if re.search(r"\) \( |RECT", element) or not names:
        drawn.add(layer)
    return drawn


def segment_length(element):
    """Length in DEF units of a wire segment, 0 for a via or patch."""
    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element)
    if len(points) != 2 or "RECT" in element:
        return 0
    (x0, y0), (x1, y1) = points
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    return abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))


def compare(args):
    base_nets = statements(args.base, "NETS")
    eco_nets = statements(args.eco, "NETS")
    vias = via_layers(args.lef, args.eco)
    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before = statements(args.base, section)
        after = statements(args.eco, section)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        print("%-12s added %d, removed %d, changed %d" % (section.lower(), len(added), len(removed), len(changed)))
        for name in (added + removed + changed)[:10]:
            faults.append("%s %s differs from the base" % (section.lower(), name))

    named = set()
    for line in open(args.nets):
        if line.strip():
            named.add(line.split()[0])

    shapes_added = {}
    shapes_removed = {}
    length_added = {}
    length_removed = {}
    report = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(name)
        after = eco_nets.get(name)
        if before == after:
            continue
        if name not in named:
            faults.append("net %s changed, which the change does not name" % name)
            continue
        pins_before, wires_before = net_parts(before) if before else ([], [])
        pins_after, wires_after = net_parts(after) if after else ([], [])
        kept = [element for element in wires_before if element in wires_after]
        gone = [element for element in wires_before if element not in wires_after]
        new = [element for element in wires_after if element not in wires_before]
        lost_pin = any(pin not in pins_after for pin in pins_before)
        if gone and not lost_pin:
            faults.append("net %s lost %d of its wiring elements, though it only gained loads" % (name, len(gone)))
        for element in gone:
            for layer in element_layers(element, vias):
                shapes_removed[layer] = shapes_removed.get(layer, 0) + 1
            layer = element.split()[0]
            length_removed[layer] = length_removed.get(layer, 0) + segment_length(element)
        for element in new:
            for layer in element_layers(element, vias):
                shapes_added[layer] = shapes_added.get(layer, 0) + 1
            layer = element.split()[0]
            length_added[layer] = length_added.get(layer, 0) + segment_length(element)
        report.append("%-22s pins %2d -> %2d  elements kept %3d, removed %3d, added %3d" %
                      (name, len(pins_before), len(pins_after), len(kept), len(gone), len(new)))

    print("nets changed %d (of %d named)" % (len(report), len(named)))
    for line in report:
        print("  " + line)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.eco).read(4096)).group(1))
    print("layer        shapes added  shapes removed  wire added um  wire removed um")
    for layer in sorted(set(shapes_added) | set(shapes_removed)):
        print("%-12s %12d %15d %14.1f %16.1f" % (layer, shapes_added.get(layer, 0), shapes_removed.get(layer, 0),
                                              length_added.get(layer, 0) / units, length_removed.get(layer, 0) / units))
    for layer in args.frozen:
        if shapes_added.get(layer) or shapes_removed.get(layer):
            faults.append("layer %s changed, whose mask the change keeps" % layer)
    for fault in faults:
        print("meco_wires: FAIL, " + fault)
    if faults:
        sys.exit(1)
    print("meco_wires: PASS, only the named nets changed, and each net that gained loads kept its wiring")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("hold", "release"):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("target")
    command = commands.add_parser("splice")
    for name in ("base", "routed", "nets", "target"):
        command.add_argument(name)
    command = commands.add_parser("compare")
    command.add_argument("base")
    command.add_argument("eco")
    command.add_argument("nets")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--frozen", nargs="*", default=[])
    args = parser.parse_args()
    if args.command == "hold":
        hold(args.source, args.target)
    elif args.command == "release":
        release(args.source, args.target)
    elif args.command == "splice":
        splice(args.base, args.routed, args.nets, args.target)
    else:
        compare(args)


if __name__ == "__main__":
    main()
