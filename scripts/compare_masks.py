#!/usr/bin/env python3
# =============================================================================
# compare_masks.py
# Layer-by-layer difference of two GDS layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


# =============================================================================
# Layers
# =============================================================================

def layer_names(path):
    """GDS layer and datatype to the kit's layer name, from a layer properties file."""
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("compare_masks: %s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# =============================================================================
# Comparison
# =============================================================================

def differences(before, before_top, after, after_top, names, store, quiet=False):
    """Layers whose drawn shapes differ, with a table of every layer."""
    before_layers = layers_of(before)
    after_layers = layers_of(after)
    changed = []
    if not quiet:
        print("%-8s %-24s %12s %12s %14s" % ("layer", "name", "shapes 1", "shapes 2", "xor area um2"))
    for key in sorted(set(before_layers) | set(after_layers)):
        name = names.get(key, "")
        region_before = db.Region()
        region_after = db.Region()
        if key in before_layers:
            region_before = db.Region(before_top.begin_shapes_rec(before_layers[key]), store)
        if key in after_layers:
            region_after = db.Region(after_top.begin_shapes_rec(after_layers[key]), store)
        difference = region_before ^ region_after
        if not quiet:
            area = difference.area() * before.dbu * before.dbu
            print("%-8s %-24s %12d %12d %14.4f" % ("%d/%d" % key, name, region_before.count(),
                                                    region_after.count(), area))
        if not difference.is_empty():
            changed.append((key, name))
    return changed


def verdict(changed, allowed):
    """Layers that differ although they may not."""
    return [name or "%d/%d" % key for key, name in changed if name.split(".")[0] not in allowed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", required=True, help="layer properties file of the kit")
    parser.add_argument("--may-change", nargs="+", required=True,
                        help="layer names whose shapes the change may alter; every other layer must not differ")
    parser.add_argument("--selftest", action="store_true",
                        help="also add a shape on Activ and on Metal5 of the second layout, which must fail")
    args = parser.parse_args()

    names = layer_names(args.names)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    store = db.DeepShapeStore()

    changed = differences(before, before_top, after, after_top, names, store)
    print("compare_masks: layers that differ: %s" % (", ".join("%s (%d/%d)" % (name or "-", *key)
                                                            for key, name in changed) or "none"))
    faults = verdict(changed, args.may_change)
    if faults:
        print("compare_masks: FAIL, layers that the change keeps differ: %s" % ", ".join(faults))
        return 1
    print("compare_masks: PASS, only %s may differ, and no other layer does" % " ".join(args.may_change))
    if not args.selftest:
        return 0

    # Bad copies: one box on a base layer and one on Metal5
    missed = 0
    for layer, datatype in ((1, 0), (67, 0)):
        index = after.layer(layer, datatype)
        box = after_top.bbox()
        shape = after_top.shapes(index).insert(db.Box(box.left + 1000, box.bottom + 1000,
                                                      box.left + 2000, box.bottom + 2000))
        bad = verdict(differences(before, before_top, after, after_top, names, db.DeepShapeStore(), quiet=True),
                      args.may_change)
        after_top.shapes(index).erase(shape)
        label = names.get((layer, datatype), "%d/%d" % (layer, datatype))
        if label in bad:
            print("compare_masks selftest: a box added on %s fails as it must" % label)
        else:
            print("compare_masks selftest: FAIL, a box added on %s was not found" % label)
            missed += 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
