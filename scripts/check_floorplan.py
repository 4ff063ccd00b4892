#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb only exists inside OpenROAD's interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets by level
TARGETS = {
    "shr_tile": {
        "aspect": 1.0,
        "utilization_pct": (None, 2.0),
        "pin_sides": {"*": "south"},
        "pin_layers": {"M3", "M5"},
        "top_layer": "M6",
        "scan_chains": (16, 300),
        "slvt_pct": 32.0,
    },
    "shr_top": {
        "aspect": (2.0, 2.0),
        "pin_sides": {"clk": "south-west", "smp_*": "west", "ret_*": "east",
                      "fill_*": "north-west", "ray_*": "north-east",
                      "cfg_*": "south", "rst_n": "south", "scan_*": "south"},
        "top_layer": "M7",
        "tile_rows": {"master": "shr_tile", "rows": 2, "columns": 4, "channel_um": 10.0,
                      "orientations": {"north": "R0", "south": "MX"}},
        "spine": {"master": "fakeram7_64x256", "count": 8},
        "macro_orientations": {
            "fakeram7_64x256": [(r"g_buffer\\?\[0", "MY"), (r"g_buffer\\?\[1", "R0")],
            "fakeregfile_128x64": [(r"", "R0")],
        },
        "scan_chains": (48, 300),
        "slvt_pct": 32.0,
    },
}


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def die_box(block):
    return block.getDieArea()


def edge_of(block, box):
    die = die_box(block)
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_aspect(block, target, settings):
    # a bare ratio is held to one row, a (ratio, percent) pair to the percentage
    die = die_box(block)
    width, height = die.dx(), die.dy()
    if isinstance(target, tuple):
        ratio, percent = target
        value = width / height
        text = f"die {microns(block, width):.3f} x {microns(block, height):.3f} um, {value:.3f}:1, target {ratio}:1 +- {percent:g}%"
        return abs(value - ratio) <= ratio * percent / 100, text
    row_height = block.getRows()[0].getSite().getHeight()
    off = abs(width - target * height)
    text = f"die {microns(block, width):.3f} x {microns(block, height):.3f} um, target {target}:1"
    return off <= row_height, text


def check_utilization(block, target, settings):
    goal, tolerance = target
    if goal is None:
        goal = float(settings["CORE_UTILIZATION"])
    core = block.getCoreArea()
    # fill and decap cells, added after routing, are not logic
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()
                if inst.isPlaced() and not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    value = 100.0 * cells / (core.dx() * core.dy())
    text = f"{value:.1f}% of the core, target {goal:g} +- {tolerance:g}"
    if unplaced:
        return False, f"{text}, {unplaced} cells unplaced"
    # The clock tree and hold repair add cells after placement (3.6 points
    # on the tile in run tile-g), so a database without wires is held only
    # to the upper bound, and the core to a size chosen for the target.
    if not any(net.getWire() for net in block.getNets()):
        sized = settings.get("CORE_UTILIZATION")
        if sized is not None and float(sized) != goal:
            return False, f"{text}, core sized for {sized}%"
        return value <= goal + tolerance, f"{text}, placed only: at most {goal + tolerance:g} before the tree"
    return abs(value - goal) <= tolerance, text


def signal_pins(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        yield bterm


# A clock "at the corner" lies on its edge within this distance of the corner.
CORNER_UM = 10.0


def on_side(block, box, side):
    # "north-west" is the west half of the north edge, "south-west" the
    # corner end of the south edge, and so on.
    edge, _, part = side.partition("-")
    if edge_of(block, box) != edge:
        return False
    die = die_box(block)
    centre = (box.xMin() + box.xMax()) / 2
    if part == "":
        return True
    if edge in ("north", "south") and part == "west":
        limit = die.xMin() + (CORNER_UM * block.getDbUnitsPerMicron() if edge == "south" else die.dx() / 2)
        return centre <= limit
    if edge in ("north", "south") and part == "east":
        limit = die.xMax() - (CORNER_UM * block.getDbUnitsPerMicron() if edge == "south" else die.dx() / 2)
        return centre >= limit
    return False


def check_pin_sides(block, target, settings):
    if target is None:
        return False, "no pin sides given for this level"
    wrong = []
    for bterm in signal_pins(block):
        side = next((side for pattern, side in target.items()
                     if fnmatch.fnmatchcase(bterm.getName(), pattern)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if side is None or not boxes or not all(on_side(block, box, side) for box in boxes):
            wrong.append(bterm.getName())
    return not wrong, f"{len(wrong)} signal pins off their side {wrong[:5]}"


def check_pin_layers(block, target, settings):
    wrong = []
    for bterm in signal_pins(block):
        layers = {box.getTechLayer().getName()
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if not layers or not layers <= target:
            wrong.append(f"{bterm.getName()} {sorted(layers)}")
    return not wrong, f"{len(wrong)} signal pins off {sorted(target)} {wrong[:5]}"


def check_top_layer(block, target, settings):
    value = settings.get("MAX_ROUTING_LAYER")
    return value == target, f"MAX_ROUTING_LAYER {value}, target {target}"


def scan_successor(net, end_name):
    # Follow the net through buffers and inverters to the next SI pin or the
    # scan output port.
    seen = set()
    pending = [net]
    found = []
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == end_name for bterm in net.getBTerms()):
            found.append(None)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm.getInst())
                continue
            inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"]
            outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT" and m.getSigType() == "SIGNAL"]
            if len(inputs) == 1 and len(outputs) == 1 and master.getType() == "CORE":
                pending.append(iterm.getInst().findITerm(outputs[0].getName()).getNet())
    return found


def check_scan_chains(block, target, settings):
    count, longest = target
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SI"))
    lengths = []
    for chain in range(count):
        start = block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if start is None or block.findBTerm(end_name) is None:
            return False, f"no ports for chain {chain}"
        net = start.getNet()
        length = 0
        while True:
            found = scan_successor(net, end_name)
            if len(found) != 1:
                return False, f"chain {chain} breaks after {length} flops ({len(found)} successors)"
            if found[0] is None:
                break
            length += 1
            if length > flops:
                return False, f"chain {chain} loops"
            net = found[0].findITerm("QN").getNet()
        lengths.append(length)
    text = f"{count} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {flops} scan flops"
    return max(lengths) <= longest and sum(lengths) == flops and min(lengths) > 0, text


def instances_of(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def tile_rows(block, master):
    # tiles grouped by row, south row first, each row west to east
    rows = {}
    for inst in instances_of(block, master):
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    return [sorted(rows[y], key=lambda inst: inst.getBBox().xMin()) for y in sorted(rows)]


def check_tile_rows(block, target, settings):
    rows = tile_rows(block, target["master"])
    shape = [len(row) for row in rows]
    if shape != [target["columns"]] * target["rows"]:
        return False, f"rows of {shape} tiles, target {target['rows']} rows of {target['columns']}"
    problems = []
    widest = 0
    for row, side in zip(rows, ("south", "north")):
        orientation = target["orientations"][side]
        for column, inst in enumerate(row):
            if inst.getOrient() != orientation:
                problems.append(f"{inst.getName()} {inst.getOrient()} in the {side} row")
            # tile t stands in column t / 2, even t in the north row
            index = re.search(r"g_tile\\?\[(\d+)", inst.getName())
            if index and (int(index.group(1)) // 2 != column or (int(index.group(1)) % 2 == 0) != (side == "north")):
                problems.append(f"{inst.getName()} in the {side} row, column {column}")
        for west, east in zip(row, row[1:]):
            channel = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
            widest = max(widest, channel)
            if channel < 0 or channel > target["channel_um"]:
                problems.append(f"channel of {channel:.3f} um east of {west.getName()}")
    for south, north in zip(*rows):
        if south.getBBox().xMin() != north.getBBox().xMin():
            problems.append(f"{south.getName()} and {north.getName()} not in one column")
    text = f"{len(rows)} rows of {shape[0]}, channels up to {widest:.3f} um"
    return not problems, f"{text} {problems[:3]}" if problems else text


def check_spine(block, target, settings):
    rows = tile_rows(block, "shr_tile")
    if len(rows) != 2:
        return False, "no two tile rows to hold a spine"
    bottom = max(inst.getBBox().yMax() for inst in rows[0])
    top = min(inst.getBBox().yMin() for inst in rows[1])
    macros = instances_of(block, target["master"])
    outside = [inst.getName() for inst in macros
               if inst.getBBox().yMin() < bottom or inst.getBBox().yMax() > top]
    levels = {inst.getBBox().yMin() for inst in macros}
    text = (f"spine {microns(block, top - bottom):.3f} um high, {len(macros)} {target['master']}, "
            f"{len(outside)} outside it, in {len(levels)} row(s)")
    return top > bottom and len(macros) == target["count"] and not outside and len(levels) == 1, text


def check_macro_orientations(block, target, settings):
    wrong = []
    count = 0
    for master, rules in target.items():
        for inst in instances_of(block, master):
            count += 1
            orientation = next((orient for pattern, orient in rules if re.search(pattern, inst.getName())), None)
            if inst.getOrient() != orientation:
                wrong.append(f"{inst.getName()} {inst.getOrient()}")
    # a mirrored map macro has its pins on its east edge, so its partner
    # must stand just east of it
    facing = 0
    rams = instances_of(block, "fakeram7_64x256")
    for inst in rams:
        if inst.getOrient() != "MY":
            continue
        partners = [other for other in rams if other.getOrient() == "R0"
                    and other.getBBox().yMin() == inst.getBBox().yMin()
                    and other.getBBox().xMin() > inst.getBBox().xMax()]
        nearest = min(partners, key=lambda other: other.getBBox().xMin(), default=None)
        bank = re.search(r"g_bank\\?\[(\d+)", inst.getName())
        if nearest is not None and bank and re.search(rf"g_bank\\?\[{bank.group(1)}\\?\]", nearest.getName()):
            facing += 1
        else:
            wrong.append(f"{inst.getName()} faces no partner of its bank")
    text = f"{count - len(wrong)} of {count} macros as designed, {facing} map macro pairs face each other"
    return not wrong and count > 0, f"{text} {wrong[:3]}" if wrong else text


def check_slvt_share(block, target, settings):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match is None:
            continue
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        return False, "no standard cells found"
    share = 100.0 * counts["SL"] / cells
    return share <= target, f"SLVT {counts['SL']} of {cells} cells, {share:.1f}% (at most {target:.0f}%)"


CHECKS = {
    "aspect": check_aspect,
    "utilization_pct": check_utilization,
    "pin_sides": check_pin_sides,
    "pin_layers": check_pin_layers,
    "top_layer": check_top_layer,
    "scan_chains": check_scan_chains,
    "tile_rows": check_tile_rows,
    "spine": check_spine,
    "macro_orientations": check_macro_orientations,
    "slvt_pct": check_slvt_share,
}


def main():
    parser = argparse.ArgumentParser(description="Check a placed database against its level's floorplan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database", help="placed .odb")
    parser.add_argument("--config", help="flow settings, by default flow/LEVEL/layout.mk")
    args = parser.parse_args()

    config = args.config or os.path.join(ROOT, "flow", args.level, "layout.mk")
    failed = 0
    settings = {}
    if os.path.exists(config):
        settings = read_settings(config)
    else:
        failed += 1
        print(f"FAIL  settings         no {config}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    for name, target in TARGETS[args.level].items():
        check = CHECKS.get(name)
        if check is None:
            passed, text = False, "no check written for this target yet"
        else:
            passed, text = check(block, target, settings)
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:16s} {text}")
    print(f"{len(TARGETS[args.level]) + (not settings) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
