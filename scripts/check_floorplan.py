#!/usr/bin/env python3
import argparse
import collections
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
        "pin_sides": {"*": ("south", None)},
        "pin_layers": {"M3", "M5"},
        "top_layer": "M6",
        "scan_chains": (16, 300),
        "slvt_pct": 32.0,
    },
    "shr_top": {
        "aspect": (2.0, 2.0),
        "pin_sides": {"clk": ("south", "west corner"), "smp_*": ("west", "band"),
                      "ret_*": ("east", None), "fill_*": ("north", "west of the tiles"),
                      "ray_*": ("north", "east half"), "cfg_*": ("south", None),
                      "rst_n": ("south", None), "scan_*": ("south", None)},
        "top_layer": "M7",
        "tile_rows": {"master": "shr_tile", "rows": 2, "columns": 4, "channel_um": 10.0,
                      "orientations": {"north": "R0", "south": "MX"}},
        "map_blocks": {"count": 8, "pairs": 2},
        "sample_band_um": 60.0,
        "clear_spine": True,
        "register_files": {"count": 5},
        "macro_orientations": {
            "fakeram7_64x256": [(r"g_buffer\\?\[0", "MY"), (r"g_buffer\\?\[1", "R0")],
            "fakeregfile_128x64": [(r"", "R0")],
        },
        "pin_tracks": ["shr_tile", "fakeram7_64x256", "fakeregfile_128x64"],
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


def on_side(block, box, side, places):
    edge, part = side
    if edge_of(block, box) != edge:
        return False
    die = die_box(block)
    centre = (box.xMin() + box.xMax()) / 2
    if part is None:
        return True
    if part == "west corner":
        return centre <= die.xMin() + CORNER_UM * block.getDbUnitsPerMicron()
    if part == "east half":
        return centre >= die.xMax() - die.dx() / 2
    if part == "west of the tiles":
        span = places["tiles"]
        return span is not None and box.xMax() <= span[0]
    if part == "band":
        band = places["band"]
        return band is not None and box.yMin() >= band[0] and box.yMax() <= band[1]
    return False


def check_pin_sides(block, target, settings):
    if target is None:
        return False, "no pin sides given for this level"
    places = {"tiles": tile_span(block), "band": sample_band(block)}
    wrong = []
    total = 0
    for bterm in signal_pins(block):
        total += 1
        pattern, side = next(((pattern, side) for pattern, side in target.items()
                              if fnmatch.fnmatchcase(bterm.getName(), pattern)), (None, None))
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if side is None or not boxes or not all(on_side(block, box, side, places) for box in boxes):
            wrong.append((pattern or "unlisted", bterm.getName()))
    text = f"{len(wrong)} of {total} signal pins off their side"
    if wrong:
        counts = collections.Counter(pattern for pattern, _ in wrong)
        text += f" ({', '.join(f'{pattern} {count}' for pattern, count in counts.items())}) {[name for _, name in wrong[:3]]}"
    if places["band"] is None and any(part == "band" for _, part in target.values()):
        text += ", no band between the map macro blocks"
    return not wrong, text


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


def label(inst):
    return inst.getName().replace("\\", "")


def tile_span(block):
    # x range of the tile columns
    tiles = instances_of(block, "shr_tile")
    if not tiles:
        return None
    return min(inst.getBBox().xMin() for inst in tiles), max(inst.getBBox().xMax() for inst in tiles)


def spine_box(block):
    # over the tile span, between the two tile rows
    rows = tile_rows(block, "shr_tile")
    if len(rows) != 2:
        return None
    west, east = tile_span(block)
    bottom = max(inst.getBBox().yMax() for inst in rows[0])
    top = min(inst.getBBox().yMin() for inst in rows[1])
    return west, bottom, east, top


def map_blocks(block):
    # map macros south and north of the spine's centre line, and any across it
    spine = spine_box(block)
    if spine is None:
        return None
    middle = (spine[1] + spine[3]) / 2
    blocks = {"south": [], "north": [], "across": []}
    for inst in instances_of(block, "fakeram7_64x256"):
        box = inst.getBBox()
        if box.yMax() <= middle:
            blocks["south"].append(inst)
        elif box.yMin() >= middle:
            blocks["north"].append(inst)
        else:
            blocks["across"].append(inst)
    return blocks


def sample_band(block):
    # y range between the south and north map macro blocks
    blocks = map_blocks(block)
    if blocks is None or blocks["across"] or not blocks["south"] or not blocks["north"]:
        return None
    return (max(inst.getBBox().yMax() for inst in blocks["south"]),
            min(inst.getBBox().yMin() for inst in blocks["north"]))


def bank_pair_problems(block, pair, gaps):
    west, east = sorted(pair, key=lambda inst: inst.getBBox().xMin())
    names = [re.search(r"g_buffer\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)", inst.getName()) for inst in (west, east)]
    if None in names:
        return [f"{label(west)} and {label(east)} are not map buffer banks"]
    if names[0].group(1) != "0" or names[1].group(1) != "1" or names[0].group(2) != names[1].group(2):
        return [f"{label(west)} stands west of {label(east)}, not buffer 0 west of buffer 1 of one bank"]
    gap = east.getBBox().xMin() - west.getBBox().xMax()
    if gap <= 0:
        return [f"{label(west)} and {label(east)} leave no pin gap"]
    gaps.append(microns(block, gap))
    return []


def check_map_blocks(block, target, settings):
    macros = instances_of(block, "fakeram7_64x256")
    span = tile_span(block)
    blocks = map_blocks(block)
    if span is None or blocks is None:
        return False, f"{len(macros)} map macros, but no two tile rows to place them against"
    problems = []
    if len(macros) != target["count"]:
        problems.append(f"{len(macros)} map macros, target {target['count']}")
    inside = [label(inst) for inst in macros if inst.getBBox().xMax() > span[0]]
    if inside:
        problems.append(f"{len(inside)} reach into the tile span ({inside[0]})")
    if blocks["across"]:
        problems.append(f"{len(blocks['across'])} cross the spine's centre line ({label(blocks['across'][0])})")
    gaps = []
    for side in ("south", "north"):
        levels = {}
        for inst in blocks[side]:
            levels.setdefault(inst.getBBox().yMin(), []).append(inst)
        if not levels:
            problems.append(f"no {side} block")
            continue
        if len(levels) != target["pairs"] or any(len(pair) != 2 for pair in levels.values()):
            problems.append(f"{side} block of {len(blocks[side])} macros in {len(levels)} rows, "
                            f"target {target['pairs']} bank pairs stacked")
            continue
        pairs = [levels[y] for y in sorted(levels)]
        for lower, upper in zip(pairs, pairs[1:]):
            if max(inst.getBBox().yMax() for inst in lower) > min(inst.getBBox().yMin() for inst in upper):
                problems.append(f"{side} block has overlapping bank pairs")
        for pair in pairs:
            problems += bank_pair_problems(block, pair, gaps)
    if len(problems) > 3:
        problems[2:] = [f"{problems[2]} and {len(problems) - 3} more"]
    if problems:
        return False, ", ".join(problems)
    return True, (f"{len(macros)} map macros west of the tile span, {len(blocks['south'])} south and "
                  f"{len(blocks['north'])} north of the spine's centre line, {len(gaps)} bank pairs facing, "
                  f"pin gaps {min(gaps):.3f} to {max(gaps):.3f} um (MEMORY_PIN_GAP {settings.get('MEMORY_PIN_GAP')})")


def check_sample_band(block, target, settings):
    band = sample_band(block)
    if band is None:
        return False, "no band, since the map macros are not one block south and one north of the spine's centre line"
    height = microns(block, band[1] - band[0])
    text = (f"{height:.3f} um between the map macro blocks ({microns(block, band[0]):.3f} to "
            f"{microns(block, band[1]):.3f} um), at least {target:g} um")
    return height >= target, text


def check_clear_spine(block, target, settings):
    spine = spine_box(block)
    if spine is None or spine[3] <= spine[1]:
        return False, "no spine between two tile rows"
    west, bottom, east, top = spine
    inside = [label(inst) for inst in block.getInsts() if inst.getMaster().isBlock()
              and inst.getBBox().xMin() < east and inst.getBBox().xMax() > west
              and inst.getBBox().yMin() < top and inst.getBBox().yMax() > bottom]
    text = f"spine {microns(block, east - west):.3f} x {microns(block, top - bottom):.3f} um, {len(inside) or 'no'} macros in it"
    return not inside, f"{text} {inside[:3]}" if inside else text


def check_register_files(block, target, settings):
    files = instances_of(block, "fakeregfile_128x64")
    span = tile_span(block)
    if span is None:
        return False, f"{len(files)} register files, but no tiles to place them against"
    west = [label(inst) for inst in files if inst.getBBox().xMin() < span[1]]
    text = f"{len(files) - len(west)} of {len(files)} register files east of the tile span, target {target['count']}"
    return len(files) == target["count"] and not west, f"{text} {west[:3]}" if west else text


def check_macro_orientations(block, target, settings):
    wrong = []
    count = 0
    for master, rules in target.items():
        for inst in instances_of(block, master):
            count += 1
            orientation = next((orient for pattern, orient in rules if re.search(pattern, inst.getName())), None)
            if inst.getOrient() != orientation:
                wrong.append(f"{label(inst)} {inst.getOrient()}")
    text = f"{count - len(wrong)} of {count} macros as designed"
    return not wrong and count > 0, f"{text} {wrong[:3]}" if wrong else text


def check_pin_tracks(block, target, settings):
    # Every pattern of a layer's track grid counts. A pin is on a track when
    # its centre is, along x on vertical layers and along y on horizontal ones.
    tracks = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        positions = grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()
        tracks[layer.getName()] = (layer.getDirection(), set(positions))
    pins = 0
    missed = collections.Counter()
    for inst in block.getInsts():
        if inst.getMaster().getName() not in target:
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pins += 1
            shapes = iterm.getGeometries()
            off = set() if shapes else {"no shape"}
            for layer, box in shapes:
                direction, positions = tracks.get(layer.getName(), (None, set()))
                doubled = box.xMin() + box.xMax() if direction == "VERTICAL" else box.yMin() + box.yMax()
                if doubled % 2 or doubled // 2 not in positions:
                    off.add(layer.getName())
            if off:
                missed[min(off)] += 1
    if pins == 0:
        return False, f"no signal pins on {', '.join(target)}"
    text = f"{sum(missed.values())} of {pins} macro signal pins off the top's tracks"
    if missed:
        text += f" ({', '.join(f'{layer} {count}' for layer, count in sorted(missed.items()))})"
    return not missed, text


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
    "map_blocks": check_map_blocks,
    "sample_band_um": check_sample_band,
    "clear_spine": check_clear_spine,
    "register_files": check_register_files,
    "macro_orientations": check_macro_orientations,
    "pin_tracks": check_pin_tracks,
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
        print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {text}")
    print(f"{len(TARGETS[args.level]) + (not settings) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
