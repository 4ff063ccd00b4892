# usage: gds_vias.py DEF GDS
# Fails when the GDS holds fewer via cells than the DEF's signal nets place,
# since KLayout drops the vias of a LEF that it can't find with a warning only.

import collections
import re
import sys

import klayout.db as kdb

KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def def_vias(path):
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"{path}: no NETS section")
    counts = collections.Counter()
    for name in re.findall(r"\)\s+([A-Za-z_][^\s()]*)", nets.group(1)):
        if name not in KEYWORDS:
            counts[name] += 1
    return counts


def gds_vias(path, design):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"{path}: no cell {design}")
    counts = collections.Counter()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty():
            continue
        size = instance.na * instance.nb if instance.is_regular_array() else 1
        counts[re.sub(r"^VIA_", "", cell.name)] += size
    return counts


def main():
    def_path, gds_path = sys.argv[1:3]
    design = re.search(r"^DESIGN (\S+) ;", open(def_path).read(), re.M).group(1)
    wanted = def_vias(def_path)
    found = gds_vias(gds_path, design)
    missing = 0
    print(f"{'via':32} {'def_nets':>9} {'gds_cells':>10}")
    for name in sorted(wanted):
        print(f"{name:32} {wanted[name]:9d} {found[name]:10d}")
        if found[name] < wanted[name]:
            missing += wanted[name] - found[name]
    print(f"signal vias {sum(wanted.values())}, missing in the GDS {missing}")
    if not wanted or missing:
        sys.exit(1)


main()
