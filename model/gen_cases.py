#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import Counter
from functools import lru_cache
from pathlib import Path
from typing import NamedTuple

# keep a model/__pycache__ out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import shr_model as model
from shr_model import Sample

ROOT = Path(__file__).resolve().parent.parent
CASES = ("workload", "edges", "bursts", "random", "tile_f3", "tile_f4", "tile_f5")
SEEDS = {"workload": 0x5348_1001, "edges": 0x5348_1002, "bursts": 0x5348_1003,
         "random": 0x5348_1004, "tile_f3": 0x5348_2003, "tile_f4": 0x5348_2004,
         "tile_f5": 0x5348_2005}
TILE_VECTORS = 2000
MARGIN_VECTORS = 128

# 0, 0.25, 31.6 and 31.99 texels in 5.8, with their neighbours and the i0 steps
EDGE_COORDS = (0, 1, 2, 63, 64, 65, 127, 128, 129, 255, 256, 257, 383, 384,
               7935, 7936, 8062, 8063, 8064, 8065, 8088, 8089, 8090, 8091, 8092,
               8188, 8189, 8190, 8191)
EDGE_DEPTHS = (0, 1, 0xFFFF00, 0xFFFFFF)
EDGE_GRADIENTS = (32767, -32767, -32768, 300, -300, 0)
WINDOW_BASES = tuple(range(0, model.MAX_WINDOW_BASE + 1, 4))


def read_footprint(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"gen_cases: cannot read {path}: {error}")
    match = re.search(r"^\s*localparam\s+int\s+FOOTPRINT\s*=\s*(\d+)\s*;", text, re.M)
    if not match:
        sys.exit(f"gen_cases: no 'localparam int FOOTPRINT = N;' in {path}")
    footprint = int(match.group(1))
    if not 3 <= footprint <= 5:
        sys.exit(f"gen_cases: FOOTPRINT = {footprint} in {path} is outside 3 to 5")
    return footprint


def config_writes(bias, lit_threshold, shadow_threshold, ambiguous_threshold, ray_enable):
    writes = [(model.REG_BIAS0 + c, bias[c] & 0xFFFF) for c in range(model.CASCADES)]
    writes.append((model.REG_THRESHOLD, shadow_threshold << 16 | lit_threshold))
    writes.append((model.REG_AMBIGUOUS, ambiguous_threshold))
    writes.append((model.REG_RAY_ENABLE, ray_enable))
    return writes


# scenes

class Surface(NamedTuple):
    origin: int
    slope_u: int
    slope_v: int
    shape: tuple


class Layer(NamedTuple):
    ground: Surface
    occluders: list
    clear: list


def surface_depth(surface, s_u, s_v):
    return surface.origin + (surface.slope_u * s_u + surface.slope_v * s_v) // 256


def covers(shape, x, y):
    if shape[0] == "rect":
        _, x0, y0, x1, y1 = shape
        return x0 <= x <= x1 and y0 <= y <= y1
    _, cx, cy, radius2 = shape
    return (x - cx) ** 2 + (y - cy) ** 2 <= radius2


def shape_center(shape):
    if shape[0] == "rect":
        return ((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2)
    return shape[1], shape[2]


def random_shape(rng, low, high):
    cx = rng.randint(0, 31)
    cy = rng.randint(0, 31)
    if rng.random() < 0.6:
        half_width = rng.randint(low, high)
        half_height = rng.randint(low, high)
        return ("rect", cx - half_width, cy - half_height, cx + half_width, cy + half_height)
    radius = rng.randint(low, high)
    return ("disc", cx, cy, radius * radius + rng.randint(0, radius))


def random_layer(rng):
    steep = rng.random() < 0.2
    slope_limit = 12000 if steep else 3000
    ground = Surface(rng.randint(0x500000, 0xA00000),
                     rng.randint(-slope_limit, slope_limit),
                     rng.randint(-slope_limit, slope_limit), ("all",))

    occluders = []
    for _ in range(rng.randint(2, 6)):
        shape = random_shape(rng, 1, 5)
        cx, cy = shape_center(shape)
        kind = rng.random()
        if kind < 0.5:
            lift = rng.randint(400, 12000)
        elif kind < 0.8:
            lift = rng.randint(40, 400)
        else:
            lift = rng.randint(4, 60)
        slope_u = ground.slope_u if rng.random() < 0.5 else rng.randint(-1500, 1500)
        slope_v = ground.slope_v if rng.random() < 0.5 else rng.randint(-1500, 1500)
        top = surface_depth(ground, 256 * cx, 256 * cy) - 256 * lift
        origin = top - slope_u * cx - slope_v * cy
        occluders.append(Surface(origin, slope_u, slope_v, shape))

    clear = [random_shape(rng, 2, 5)] if rng.random() < 0.3 else []
    return Layer(ground, occluders, clear)


def layer_plane(layer):
    plane = []
    for y in range(model.MAP_SIZE):
        row = []
        for x in range(model.MAP_SIZE):
            depths = [surface_depth(s, 256 * x, 256 * y)
                      for s in layer.occluders if covers(s.shape, x, y)]
            if not any(covers(shape, x, y) for shape in layer.clear):
                depths.append(surface_depth(layer.ground, 256 * x, 256 * y))
            texel = min(depths) >> 8 if depths else 0xFFFF
            row.append(model.clamp(texel, 0, 0xFFFF))
        plane.append(row)
    return plane


def scene(rng):
    layers = [random_layer(rng) for _ in range(model.CASCADES)]
    return layers, [layer_plane(layer) for layer in layers]


def noise_plane(rng):
    return [[rng.getrandbits(16) for _ in range(model.MAP_SIZE)] for _ in range(model.MAP_SIZE)]


PIN_COORDS = (3, 9, 15, 21, 27)


def pin_plane(rng, background, pin):
    plane = [[background] * model.MAP_SIZE for _ in range(model.MAP_SIZE)]
    for y in PIN_COORDS:
        for x in PIN_COORDS:
            plane[y][x] = pin if pin is not None else rng.randint(0, 0xFFFE)
    return plane


def extreme_plane(rng, style):
    values = (0, 1, 2, 0x7FFF, 0x8000, 0xFFFD, 0xFFFE, 0xFFFF)
    plane = []
    for y in range(model.MAP_SIZE):
        row = []
        for x in range(model.MAP_SIZE):
            if style == "checker":
                texel = 0xFFFF if (x + y) & 1 else 0
            elif style == "border":
                texel = 0 if x in (0, 31) or y in (0, 31) else 0xFFFF
            elif style == "ramp":
                texel = min(0xFFFF, (x * 32 + y) * 64)
            else:
                texel = rng.choice(values)
            row.append(texel)
        plane.append(row)
    return plane


# blocks of close depths on an open background, whose sums are whole multiples of their size
MARGIN_BLOCKS = ((1, 1), (2, 1), (1, 2), (2, 2), (4, 2), (2, 4), (4, 4), (3, 1), (1, 3), (3, 3))
MARGIN_SPREAD = 48


def margin_plane(rng, footprint):
    plane = [[0xFFFF] * model.MAP_SIZE for _ in range(model.MAP_SIZE)]
    sizes = [size for size in MARGIN_BLOCKS if max(size) <= footprint]
    blocks = []
    for index in range(16):
        x = 8 * (index % 4) + 2
        y = 8 * (index // 4) + 2
        width, height = sizes[index % len(sizes)]
        cells = [(x + a, y + b) for b in range(height) for a in range(width)]
        if index == 15:
            values = [0] * len(cells)
        else:
            mean = rng.randint(0x0100, 0xFE00)
            values = [mean + rng.randint(-MARGIN_SPREAD, MARGIN_SPREAD) for _ in cells]
            values[-1] -= sum(values) % len(cells)
        for (cx, cy), value in zip(cells, values):
            plane[cy][cx] = value
        blocks.append((x, y, width, height, sum(values) // len(cells)))
    return plane, blocks


# lanes

@lru_cache(maxsize=None)
def fit_ranges(footprint):
    axes = [model.axis_taps(c, footprint) for c in range(1 << 13)]
    ranges = {}
    for base in WINDOW_BASES:
        inside = [c for c, axis in enumerate(axes)
                  if base <= axis.start and axis.end <= base + model.WINDOW_SIZE - 1]
        assert inside == list(range(inside[0], inside[-1] + 1))
        ranges[base] = (inside[0], inside[-1])
    return ranges


def valid_bases(extent):
    start_u, end_u, start_v, end_v = extent
    along_u = [b for b in WINDOW_BASES if b <= start_u and end_u <= b + model.WINDOW_SIZE - 1]
    along_v = [b for b in WINDOW_BASES if b <= start_v and end_v <= b + model.WINDOW_SIZE - 1]
    return along_u, along_v


def clamp_gradient(value):
    return model.clamp(value, -32768, 32767)


def clamp_depth(value):
    return model.clamp(value, 0, model.MAX_DEPTH)


def surface_lane(rng, layer, cascade, u, v, kind, tag):
    if kind == "occluder" and layer.occluders:
        near = [s for s in layer.occluders if covers(s.shape, (u - 128) >> 8, (v - 128) >> 8)]
        surface = rng.choice(near or layer.occluders)
    else:
        surface = layer.ground
    depth = surface_depth(surface, u - 128, v - 128)
    if kind == "raised":
        depth -= rng.randint(1000, 60000)
    depth += rng.randint(-48, 48)
    return Sample(cascade, u, v, clamp_depth(depth), clamp_gradient(surface.slope_u),
                  clamp_gradient(surface.slope_v), tag)


def coherent_group(rng, layers, cascade, ranges, tags):
    layer = layers[cascade]
    if layer.occluders and rng.random() < 0.6:
        cx, cy = shape_center(rng.choice(layer.occluders).shape)
        target_u = model.clamp(256 * (cx + rng.randint(-5, 5)) + rng.randint(0, 255), 0, 8191)
        target_v = model.clamp(256 * (cy + rng.randint(-5, 5)) + rng.randint(0, 255), 0, 8191)
    else:
        target_u = rng.randint(0, 8191)
        target_v = rng.randint(0, 8191)
    base_u = rng.choice([b for b in WINDOW_BASES if ranges[b][0] <= target_u <= ranges[b][1]])
    base_v = rng.choice([b for b in WINDOW_BASES if ranges[b][0] <= target_v <= ranges[b][1]])
    low_u, high_u = ranges[base_u]
    low_v, high_v = ranges[base_v]
    center_u = model.clamp(target_u, low_u, high_u)
    center_v = model.clamp(target_v, low_v, high_v)

    # screen x and y steps of the group, 4 x 2 pixels, in 1/256 texel
    step_x = (rng.randint(-160, 160), rng.randint(-60, 60))
    step_y = (rng.randint(-60, 60), rng.randint(-160, 160))
    kind = rng.choices(("ground", "occluder", "raised"), (70, 20, 10))[0]

    group = []
    for lane in range(model.LANES):
        column = 2 * (lane % 4) - 3
        row = 2 * (lane // 4) - 1
        u = model.clamp(center_u + (column * step_x[0] + row * step_y[0]) // 2, low_u, high_u)
        v = model.clamp(center_v + (column * step_x[1] + row * step_y[1]) // 2, low_v, high_v)
        group.append(surface_lane(rng, layer, cascade, u, v, kind, tags[lane]))
    return group


def is_rayed(sample, shadow_map, registers, footprint):
    result = model.filter_lane(sample, shadow_map, registers, footprint)
    return bool(registers.ray_enable >> result.cls & 1)


def quiet_lane(sample, shadow_map, registers, footprint):
    step = 256 * max(registers.ambiguous_threshold, 64)
    depths = [sample.depth + k * step for k in (1, 2, 4, 8, 16)]
    depths += [sample.depth - k * step for k in (1, 2, 4, 8, 16)]
    depths.append(0)
    for depth in depths:
        if 0 <= depth <= model.MAX_DEPTH:
            moved = sample._replace(depth=depth)
            if not is_rayed(moved, shadow_map, registers, footprint):
                return moved
    raise AssertionError(f"no depth keeps {sample} off the ray unit")


def rayed_lane(rng, sample, shadow_map, registers, footprint):
    along_u = model.axis_taps(sample.u, footprint)
    along_v = model.axis_taps(sample.v, footprint)
    plane = shadow_map[sample.cascade]
    texels = sorted({plane[y][x] for y in along_v.taps for x in along_u.taps})
    reach = max(registers.ambiguous_threshold, 4)
    depths = [(m + delta) * 256 + rng.randint(0, 255)
              for m in texels for delta in (reach // 8, reach // 4, reach // 2, 3 * reach // 4)]
    rng.shuffle(depths)
    for depth in depths:
        if 0 <= depth <= model.MAX_DEPTH:
            moved = sample._replace(depth=depth)
            if is_rayed(moved, shadow_map, registers, footprint):
                return moved
    return None


def search(propose, accept, tries=4000):
    for _ in range(tries):
        candidate = propose()
        if candidate is not None and accept(candidate):
            return candidate
    raise AssertionError("search found no lane")


def tie_weights(footprint):
    denominator = 16 * (footprint - 1) ** 2
    return [(a, b) for a in range(1, 256) for b in range(1, 256)
            if a * b % denominator == denominator // 2]


def pin_lane(rng, cascade, footprint, weights=None):
    half = (footprint - 1) // 2
    pin_u = rng.choice(PIN_COORDS)
    pin_v = rng.choice(PIN_COORDS)
    if weights:
        weight_u, weight_v = rng.choice(weights)
        tap_u = rng.choice((0, footprint - 1))
        tap_v = rng.choice((0, footprint - 1))
        frac_u = 256 - weight_u if tap_u == 0 else weight_u
        frac_v = 256 - weight_v if tap_v == 0 else weight_v
    else:
        tap_u = rng.randrange(footprint)
        tap_v = rng.randrange(footprint)
        frac_u = rng.randint(0, 255)
        frac_v = rng.randint(0, 255)
    u = 256 * (pin_u + half - tap_u) + 128 + frac_u
    v = 256 * (pin_v + half - tap_v) + 128 + frac_v
    if not (0 <= u < 8192 and 0 <= v < 8192):
        return None
    return Sample(cascade, u, v, rng.randint(0x20000, model.MAX_DEPTH),
                  rng.randint(-300, 300), rng.randint(-300, 300), rng.getrandbits(12))


def is_tie(result, footprint):
    denominator = 16 * (footprint - 1) ** 2
    return 2 * (result.lit_weight % denominator) == denominator


def fully_lit(result):
    return result.visibility == 0xFFF and not result.blockers


def open_lane(rng, cascade):
    return Sample(cascade, rng.randint(0, 8191), rng.randint(0, 8191),
                  rng.randint(0x20000, model.MAX_DEPTH), rng.randint(-300, 300),
                  rng.randint(-300, 300), rng.getrandbits(12))


def almost_lit(result):
    return 0xFF0 <= result.visibility <= 0xFFE or (result.visibility == 0xFFF and result.blockers)


def random_sample(rng):
    return model.unpack_sample(rng.getrandbits(96))


def edge_sample(rng, cascade, layer=None):
    u = rng.choice(EDGE_COORDS) if rng.random() < 0.75 else rng.randint(0, 8191)
    v = rng.choice(EDGE_COORDS) if rng.random() < 0.75 else rng.randint(0, 8191)
    if layer is not None and rng.random() < 0.4:
        return surface_lane(rng, layer, cascade, u, v, "ground", rng.getrandbits(12))
    depth = rng.choice(EDGE_DEPTHS) if rng.random() < 0.4 else rng.getrandbits(24)
    gx = rng.choice(EDGE_GRADIENTS) if rng.random() < 0.5 else rng.randint(-2000, 2000)
    gy = rng.choice(EDGE_GRADIENTS) if rng.random() < 0.5 else rng.randint(-2000, 2000)
    return Sample(cascade, u, v, depth, gx, gy, rng.getrandbits(12))


def extreme_sample(rng, cascade):
    return Sample(cascade, rng.randint(0, 8191), rng.randint(0, 8191),
                  rng.choice(EDGE_DEPTHS), rng.choice(EDGE_GRADIENTS),
                  rng.choice(EDGE_GRADIENTS), rng.getrandbits(12))


def texel_position(first, frac):
    return 256 * first + 128 + frac


def shared_window_group(rng, cascade):
    group = []
    for lane in range(model.LANES):
        u, v = (1178, 1434) if lane % 2 == 0 else (1434, 1178)
        group.append(Sample(cascade, u, v, rng.randint(0x400000, 0xC00000),
                            rng.randint(-2000, 2000), rng.randint(-2000, 2000),
                            rng.getrandbits(12)))
    return group


def diagonal_group(rng, cascade, footprint):
    half = (footprint - 1) // 2
    near = texel_position(1 + half, rng.randint(0, 255))
    far = texel_position(21 + half, rng.randint(0, 255))
    depth = rng.randint(0x400000, 0xC00000)
    lane_0 = Sample(cascade, near, far, depth, rng.randint(-300, 300), rng.randint(-300, 300),
                    rng.getrandbits(12))
    lane_1 = Sample(cascade, far, near, depth, lane_0.gx, lane_0.gy, rng.getrandbits(12))
    return [lane_0, lane_1] + [lane_0] * 6


def tap_depths(sample, bias, footprint):
    half = (footprint - 1) // 2
    along_u = model.axis_taps(sample.u, footprint)
    along_v = model.axis_taps(sample.v, footprint)
    pu = (sample.gx * along_u.frac) >> 8
    pv = (sample.gy * along_v.frac) >> 8
    base = sample.depth - bias - pu - pv
    return {(a, b): base + sample.gx * (a - half) + sample.gy * (b - half)
            for b in range(footprint) for a in range(footprint)}


def compare_flips(depth, texel, shift):
    lit = model.clamp(depth, 0, model.MAX_DEPTH) >> 8 <= texel
    return lit != (model.clamp(depth + shift, 0, model.MAX_DEPTH) >> 8 <= texel)


def seen_at_ports(result, registers):
    rayed = bool(registers.ray_enable >> result.cls & 1)
    return (result.cls, rayed, result.blocker if rayed else result.visibility)


def margin_lane(rng, cascade, block, shadow_map, registers, footprint, past, tries=200):
    # every tap of the block blocks and no other tap does, so the blocker average is the
    # block's exact mean. the lane sits on the ambiguity margin (d16 - average = A - 1),
    # or one step past it when past is set.
    x, y, width, height, average = block
    half = (footprint - 1) // 2
    ambiguous_threshold = registers.ambiguous_threshold
    d16 = average + ambiguous_threshold - 1 + int(past)
    if not 0 <= d16 <= 0xFFFF:
        return None

    for _ in range(tries):
        start_u = rng.randint(x + width - footprint, x)
        start_v = rng.randint(y + height - footprint, y)
        u = 256 * (start_u + half) + 128 + rng.randint(0, 255)
        v = 256 * (start_v + half) + 128 + rng.randint(0, 255)
        if not (0 <= u < 8192 and 0 <= v < 8192):
            continue
        sample = Sample(cascade, u, v, d16 << 8 | rng.randint(0, 255), rng.randint(-300, 300),
                        rng.randint(-300, 300), rng.getrandbits(12))
        result = model.filter_lane(sample, shadow_map, registers, footprint)
        if (result.blockers == width * height and result.blocker == average
                and (result.cls == model.CLASS_AMBIGUOUS) != past):
            return sample
    return None


def margin_groups(rng, shadow_map, blocks, registers, footprint):
    lanes = [margin_lane(rng, cascade, block, shadow_map, registers, footprint, past)
             for past in (False, True) for cascade in range(model.CASCADES)
             for block in blocks[cascade]]
    require(None not in lanes, "no lane found on the ambiguity margin")
    rng.shuffle(lanes)
    return [lanes[k:k + model.LANES] for k in range(0, len(lanes), model.LANES)]


def on_margin(sample, result, registers):
    return (result.blockers > 0
            and (sample.depth >> 8) - result.blocker == registers.ambiguous_threshold - 1)


def boundary_lane(rng, sample, shadow_map, registers, footprint, tries=200):
    # the tap at column h of the first row sits within 8 LSBs of its compare boundary, and
    # no other tap does. the sign of the step follows bit 3 of the bias, so inverting that
    # bit flips exactly this tap.
    half = (footprint - 1) // 2
    bias = registers.bias[sample.cascade]
    shift = 8 if bias & 8 else -8
    plane = shadow_map[sample.cascade]
    for _ in range(tries):
        v = 256 * ((sample.v - 128) >> 8) + 128 + rng.randint(0, 128)
        moved = sample._replace(v=model.clamp(v, 0, 8191))
        along_u = model.axis_taps(moved.u, footprint)
        along_v = model.axis_taps(moved.v, footprint)
        texel = plane[along_v.taps[0]][along_u.taps[half]]
        target = 256 * texel + 248 + rng.randint(0, 7) if shift > 0 else \
            256 * (texel + 1) + rng.randint(0, 7)
        if target > model.MAX_DEPTH:
            continue
        depth = moved.depth + target - tap_depths(moved, bias, footprint)[(half, 0)]
        if not 0 <= depth <= model.MAX_DEPTH:
            continue
        moved = moved._replace(depth=depth)
        flips = [tap for tap, t in tap_depths(moved, bias, footprint).items()
                 if compare_flips(t, plane[along_v.taps[tap[1]]][along_u.taps[tap[0]]], shift)]
        if flips != [(half, 0)]:
            continue
        shifted = moved._replace(depth=depth + shift)
        before = model.filter_lane(moved, shadow_map, registers, footprint)
        after = model.filter_lane(shifted, shadow_map, registers, footprint)
        if seen_at_ports(before, registers) != seen_at_ports(after, registers):
            return moved
    return None


def boundary_group(rng, layers, shadow_map, registers, footprint, ranges):
    while True:
        tags = [rng.getrandbits(12) for _ in range(model.LANES)]
        cascade = rng.randrange(model.CASCADES)
        group = [boundary_lane(rng, sample, shadow_map, registers, footprint)
                 for sample in coherent_group(rng, layers, cascade, ranges, tags)]
        if None not in group:
            return group


def straddle_group(rng, cascade, shadow_map, odd_lane, ranges, footprint):
    # one lane reaches past texel 7 along u and the others start below texel 4, so the
    # group needs two windows although all but one lane share the window at 0
    inside = [u for u in range(ranges[0][0], ranges[0][1] + 1) if u < ranges[4][0]]
    outside = [u for u in range(ranges[4][0], ranges[4][1] + 1) if u > ranges[0][1]]
    base_v = rng.choice(WINDOW_BASES)
    plane = shadow_map[cascade]
    group = []
    for lane in range(model.LANES):
        u = rng.choice(outside if lane == odd_lane else inside)
        v = rng.randint(*ranges[base_v])
        along_u = model.axis_taps(u, footprint)
        along_v = model.axis_taps(v, footprint)
        texels = sorted(plane[y][x] for y in along_v.taps for x in along_u.taps)
        depth = model.clamp(256 * texels[len(texels) // 2] + rng.randint(0, 255), 0,
                            model.MAX_DEPTH)
        group.append(Sample(cascade, u, v, depth, rng.randint(-300, 300), rng.randint(-300, 300),
                            rng.getrandbits(12)))
    return group


# top-level cases

class TopCase(NamedTuple):
    maps: list
    groups: list
    writes: list


def workload_case(rng, footprint):
    scenes = [scene(rng) for _ in range(4)]
    maps = [planes for _, planes in scenes]
    writes = config_writes([0x0180, 0x0200, 0x0300, 0x0400], 0xF00, 0x100, 0x0040, 0b1000)
    registers = model.registers_after(writes)
    ranges = fit_ranges(footprint)

    count = 4 * model.GROUPS_PER_SCREEN_TILE
    wants_ray = [index % 2 == 0 for index in range(count)]
    rng.shuffle(wants_ray)

    groups = []
    while len(groups) < count:
        index = len(groups)
        layers, _ = scenes[index // model.GROUPS_PER_SCREEN_TILE]
        shadow_map = maps[index // model.GROUPS_PER_SCREEN_TILE]
        tags = [(model.LANES * index + lane) & 0xFFF for lane in range(model.LANES)]
        group = coherent_group(rng, layers, rng.randrange(model.CASCADES), ranges, tags)
        rayed = [k for k in range(model.LANES)
                 if is_rayed(group[k], shadow_map, registers, footprint)]

        # one rayed lane in half of the groups, none in the others
        keep = None
        if wants_ray[index]:
            if rayed:
                keep = rng.choice(rayed)
            else:
                for lane in rng.sample(range(model.LANES), model.LANES):
                    moved = rayed_lane(rng, group[lane], shadow_map, registers, footprint)
                    if moved is not None:
                        group[lane] = moved
                        keep = lane
                        break
                if keep is None:
                    continue
        for lane in rayed:
            if lane != keep:
                group[lane] = quiet_lane(group[lane], shadow_map, registers, footprint)
        groups.append(group)

    return TopCase(maps, groups, writes)


def edges_case(rng, footprint):
    layers_0, planes_0 = scene(rng)
    layers_1, planes_1 = scene(rng)
    maps = [
        [planes_0[0], planes_0[1], pin_plane(rng, 0xFFFF, 0), planes_0[3]],
        [noise_plane(rng), pin_plane(rng, 0xFFFF, None), extreme_plane(rng, "values"),
         planes_1[3]],
    ]
    layers = [layers_0, layers_1]
    pin_cascades = [2, 1]
    writes = config_writes([0x0180, -0x0100, 0x7FFF, -0x8000], 0xFC0, 0x040, 0x0100, 0b1110)
    registers = model.registers_after(writes)
    ranges = fit_ranges(footprint)
    ties = tie_weights(footprint)

    def lit_search(shadow_map, accept, propose):
        return search(propose, lambda sample: accept(
            model.filter_lane(sample, shadow_map, registers, footprint)))

    groups = []
    for tile in range(len(maps)):
        shadow_map = maps[tile]
        scene_layers = layers[tile]
        pin_cascade = pin_cascades[tile]
        special = [shared_window_group(rng, rng.randrange(model.CASCADES)),
                   diagonal_group(rng, rng.randrange(model.CASCADES), footprint)]
        special += [shared_window_group(rng, c) for c in range(model.CASCADES)]
        special += [diagonal_group(rng, c, footprint) for c in range(model.CASCADES)]

        kinds = (["edge"] * 61 + ["extreme"] * 40 + ["lit"] * 24 + ["coherent"] * 34
                 + ["boundary"] * 16 + ["mixed"] * 30 + ["spread"] * 32 + ["straddle"])
        rng.shuffle(kinds)
        body = []
        for kind in kinds:
            if kind == "straddle":
                # each group waits behind a two-beat group, so it is judged from the queued copy
                cascade = rng.choice((0, 3))
                body.append(diagonal_group(rng, cascade, footprint))
                for odd_lane in rng.sample(range(model.LANES), model.LANES):
                    body.append(straddle_group(rng, cascade, shadow_map, odd_lane, ranges,
                                               footprint))
                continue
            if kind == "boundary":
                group = boundary_group(rng, scene_layers, shadow_map, registers, footprint, ranges)
            elif kind == "edge":
                group = [edge_sample(rng, c, scene_layers[c])
                         for c in (rng.randrange(model.CASCADES) for _ in range(model.LANES))]
            elif kind == "extreme":
                cascade = rng.randrange(model.CASCADES)
                group = [extreme_sample(rng, cascade if rng.random() < 0.5 else
                                        rng.randrange(model.CASCADES))
                         for _ in range(model.LANES)]
            elif kind == "lit":
                group = []
                for _ in range(model.LANES):
                    pick = rng.random()
                    if pick < 0.3:
                        accept = fully_lit
                        propose = lambda: open_lane(rng, pin_cascade)
                    elif pick < 0.7:
                        accept = almost_lit
                        propose = lambda: pin_lane(rng, pin_cascade, footprint)
                    else:
                        accept = lambda result: is_tie(result, footprint)
                        propose = lambda: pin_lane(rng, pin_cascade, footprint, ties)
                    group.append(lit_search(shadow_map, accept, propose))
            elif kind == "coherent":
                tags = [rng.getrandbits(12) for _ in range(model.LANES)]
                group = coherent_group(rng, scene_layers, rng.randrange(model.CASCADES),
                                       ranges, tags)
            elif kind == "mixed":
                group = [surface_lane(rng, scene_layers[c], c, rng.randint(0, 8191),
                                      rng.randint(0, 8191), "ground", rng.getrandbits(12))
                         for c in (rng.randrange(model.CASCADES) for _ in range(model.LANES))]
            else:
                cascade = rng.randrange(model.CASCADES)
                group = [surface_lane(rng, scene_layers[cascade], cascade, rng.randint(0, 8191),
                                      rng.randint(0, 8191),
                                      rng.choice(("ground", "occluder", "raised")),
                                      rng.getrandbits(12))
                         for _ in range(model.LANES)]
            body.append(group)

        groups += special + body
        assert len(groups) == model.GROUPS_PER_SCREEN_TILE * (tile + 1)

    # a short screen tile of lanes on the ambiguity margin and one step past it
    planes = [margin_plane(rng, footprint) for _ in range(model.CASCADES)]
    shadow_map = [plane for plane, _ in planes]
    maps.append(shadow_map)
    groups += [shared_window_group(rng, rng.randrange(model.CASCADES)),
               diagonal_group(rng, rng.randrange(model.CASCADES), footprint)]
    groups += [shared_window_group(rng, c) for c in range(model.CASCADES)]
    groups += [diagonal_group(rng, c, footprint) for c in range(model.CASCADES)]
    groups += margin_groups(rng, shadow_map, [blocks for _, blocks in planes], registers, footprint)

    return TopCase(maps, groups, writes)


def bursts_case(rng, footprint):
    layers, planes = scene(rng)
    writes = config_writes([0x0100] * model.CASCADES, 0xE00, 0x200, 0x0040, 0b1111)
    ranges = fit_ranges(footprint)
    groups = []
    for index in range(model.GROUPS_PER_SCREEN_TILE):
        tags = [(model.LANES * index + lane) & 0xFFF for lane in range(model.LANES)]
        groups.append(coherent_group(rng, layers, rng.randrange(model.CASCADES), ranges, tags))
    return TopCase([planes], groups, writes)


def random_case(rng, footprint):
    maps = [[noise_plane(rng) for _ in range(model.CASCADES)], scene(rng)[1]]
    bias = [rng.choice((1, -1)) * rng.randint(1, 0x7FFF) for _ in range(model.CASCADES)]
    writes = config_writes(bias, 0xC00, 0x300, 0x0800, 0b1100)
    groups = [[random_sample(rng) for _ in range(model.LANES)]
              for _ in range(2 * model.GROUPS_PER_SCREEN_TILE)]
    return TopCase(maps, groups, writes)


def write_top_case(folder, footprint, seed, case, result):
    rays = []
    for requests in result.rays:
        rays += [0 if request is None else 1 << 64 | request for request in requests]
    beat_counts = [len(beats) for beats in result.beats]
    meta = [footprint, len(case.maps), len(case.groups), len(case.writes),
            sum(word >> 64 for word in rays), sum(beat_counts), seed]

    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "meta.hex", meta, model.META_WIDTH)
    model.write_hex(folder / "config.hex",
                    [address << 32 | data for address, data in case.writes], model.CONFIG_WIDTH)
    model.write_hex(folder / "fill.hex",
                    [model.fill_beat(m, n) for m in case.maps for n in range(model.FILL_BEATS)],
                    model.FILL_WIDTH)
    model.write_hex(folder / "samples.hex", [model.pack_group(group) for group in case.groups],
                    model.SAMPLES_WIDTH)
    model.write_hex(folder / "rays.hex", rays, model.RAYS_WIDTH)
    model.write_hex(folder / "retire.hex", result.retire, model.RETIRE_WIDTH)
    model.write_hex(folder / "beats.hex", beat_counts, model.BEATS_WIDTH)
    return result


def top_summary(name, case, result):
    classes = Counter(r.cls for results in result.filtered for r in results)
    rayed = Counter(sum(request is not None for request in requests) for requests in result.rays)
    beats = Counter(len(b) for b in result.beats)
    visibility = Counter(r.visibility for results in result.filtered for r in results)
    print(f"{name}: {len(case.groups)} groups, {sum(len(b) for b in result.beats)} beats "
          f"{dict(sorted(beats.items()))}, "
          f"{sum(k * n for k, n in rayed.items())} rays, rayed lanes per group "
          f"{dict(sorted(rayed.items()))}")
    print(f"    classes " + ", ".join(f"{model.CLASS_NAMES[c]} {classes[c]}" for c in range(4))
          + f", visibility 0xfff {visibility[0xFFF]}, 0xff0 to 0xffe "
          f"{sum(visibility[v] for v in range(0xFF0, 0xFFF))}")


def require(condition, message):
    if not condition:
        sys.exit(f"gen_cases: {message}")


def check_workload(result):
    require(all(len(beats) == 1 for beats in result.beats), "workload group of two beats")
    counts = [sum(request is not None for request in requests) for requests in result.rays]
    require(max(counts) <= 1, "workload group with two rayed lanes")
    share = sum(counts) / len(counts)
    require(0.45 <= share <= 0.55, f"{share:.2f} of the workload groups take a ray")


def check_edges(case, result, footprint):
    results = [r for lanes in result.filtered for r in lanes]
    classes = Counter(r.cls for r in results)
    require(min(classes[c] for c in range(4)) >= 50, f"edges classes {dict(classes)}")
    visibility = Counter(r.visibility for r in results)
    require(visibility[0xFFF] >= 50, "edges lack fully lit lanes")
    require(sum(visibility[v] for v in range(0xFF0, 0xFFF)) >= 50, "edges lack almost lit lanes")
    require(sum(is_tie(r, footprint) for r in results) >= 20, "edges lack rounding ties")

    for start in range(0, len(case.groups), model.GROUPS_PER_SCREEN_TILE):
        counts = [len(result.beats[start + k]) for k in range(10)]
        require(counts == [1, 2] + [1] * 4 + [2] * 4, f"edges special groups take {counts} beats")
    require(sum(len({s.cascade for s in group}) > 1 for group in case.groups) >= 100,
            "edges lack groups of mixed cascades")
    require(sum(len(beats) > 1 for beats in result.beats) >= 150, "edges lack multi-window groups")

    lanes = [s for group in case.groups for s in group]
    for depth in EDGE_DEPTHS:
        require(sum(s.depth == depth for s in lanes) >= 20, f"edges lack depth {depth:#x}")
    for coord in (0, 64, 8090, 8189):
        require(sum(s.u == coord for s in lanes) >= 10 and sum(s.v == coord for s in lanes) >= 10,
                f"edges lack coordinate {coord}")
    for gradient in EDGE_GRADIENTS:
        require(sum(s.gx == gradient for s in lanes) >= 20
                and sum(s.gy == gradient for s in lanes) >= 20, f"edges lack gradient {gradient}")
    registers = model.registers_after(case.writes)
    biases = registers.bias
    require(all(biases) and min(biases) < 0 < max(biases), "edges lack biases of both signs")

    margin = sum(on_margin(s, r, registers) for s, r in zip(lanes, results))
    require(margin >= 64, f"edges have {margin} lanes on the ambiguity margin")


def check_bursts(result):
    require(all(None not in requests for requests in result.rays), "bursts lane without a ray")


# tile cases

def tile_case(rng, footprint):
    layers, scene_planes = scene(rng)
    pools = {
        "scene": scene_planes,
        "noise": [noise_plane(rng) for _ in range(model.CASCADES)],
        "pins": [pin_plane(rng, 0xFFFF, 0), pin_plane(rng, 0xFFFF, None),
                 pin_plane(rng, 0, 0xFFFF), pin_plane(rng, 0, None)],
        "extreme": [extreme_plane(rng, style)
                    for style in ("checker", "border", "ramp", "values")],
    }
    ties = tie_weights(footprint)
    ranges = fit_ranges(footprint)

    def random_registers():
        return (rng.randint(-0x8000, 0x7FFF), rng.getrandbits(12), rng.getrandbits(12),
                rng.getrandbits(16) if rng.random() < 0.3 else rng.randint(0, 0x400))

    def extreme_registers():
        return (rng.choice((0x7FFF, -0x8000, 0, 1, -1, 0x0180)),
                rng.choice((0, 1, 0x800, 0xFFE, 0xFFF)),
                rng.choice((0, 1, 0x800, 0xFFE, 0xFFF)),
                rng.choice((0, 1, 0x40, 0x7FFF, 0x8000, 0xFFFF)))

    kinds = (["random"] * 850 + ["scene"] * 300 + ["edge"] * 200 + ["extreme"] * 200
             + ["registers"] * 100 + ["lit"] * 100 + ["almost"] * 100 + ["tie"] * 100
             + ["blockers"] * 50)
    assert len(kinds) == TILE_VECTORS
    rng.shuffle(kinds)

    vectors = []
    for kind in kinds:
        registers = random_registers()
        if kind == "random":
            shadow_map = pools[rng.choice(list(pools))]
            sample = random_sample(rng)
        elif kind == "scene":
            shadow_map = scene_planes
            registers = (rng.randint(0, 0x400), rng.randint(0xC00, 0xFFF), rng.randint(0, 0x400),
                         rng.randint(0x10, 0x100))
            sample = rng.choice(coherent_group(rng, layers, rng.randrange(model.CASCADES), ranges,
                                               [rng.getrandbits(12)] * model.LANES))
        elif kind == "edge":
            shadow_map = pools[rng.choice(("scene", "noise", "extreme"))]
            sample = edge_sample(rng, rng.randrange(model.CASCADES))
        elif kind == "extreme":
            shadow_map = pools[rng.choice(("scene", "noise", "extreme"))]
            sample = extreme_sample(rng, rng.randrange(model.CASCADES))
        elif kind == "registers":
            shadow_map = pools[rng.choice(list(pools))]
            registers = extreme_registers()
            sample = random_sample(rng) if rng.random() < 0.5 else \
                edge_sample(rng, rng.randrange(model.CASCADES))
        elif kind == "blockers":
            shadow_map = pools["noise"]
            registers = (0, 0xFFF, 0, rng.getrandbits(16))
            depth = rng.choice((0xFFFFFF, 0xFFFF00, rng.randint(0xC00000, 0xFFFFFF)))
            sample = random_sample(rng)._replace(depth=depth)
        else:
            # pin map cascades 0 and 1 have a lit background, 2 and 3 a blocking one
            shadow_map = pools["pins"]
            cascade = rng.randrange(model.CASCADES if kind == "tie" else 2)
            bias = rng.randint(-0x8000, 0x7FFF)
            registers = (bias,) + random_registers()[1:]
            if kind == "lit":
                accept = fully_lit
                propose = lambda: open_lane(rng, cascade)
            elif kind == "almost":
                accept = almost_lit
                propose = lambda: pin_lane(rng, cascade, footprint)
            else:
                accept = lambda result: is_tie(result, footprint)
                propose = lambda: pin_lane(rng, cascade, footprint, ties)
            sample = search(propose, lambda candidate: accept(
                model.filter_sample(candidate, shadow_map, bias, 0xFFF, 0, 0, footprint)))

        extent = model.lane_footprint(sample, footprint)
        along_u, along_v = valid_bases(extent)
        base_u = rng.choice(along_u)
        base_v = rng.choice(along_v)
        bias, lit_threshold, shadow_threshold, ambiguous_threshold = registers
        result = model.filter_sample(sample, shadow_map, bias, lit_threshold, shadow_threshold,
                                     ambiguous_threshold, footprint)
        vectors.append((sample, base_u, base_v, registers, shadow_map, result))

    # blocker averages on the ambiguity margin and one step past it
    planes = [margin_plane(rng, footprint) for _ in range(model.CASCADES)]
    shadow_map = [plane for plane, _ in planes]
    for index in range(MARGIN_VECTORS):
        cascade = index % model.CASCADES
        block = planes[cascade][1][index // model.CASCADES % 16]
        past = index >= MARGIN_VECTORS // 2
        while True:
            bias = rng.randint(-0x2000, 0x2000)
            registers = model.Registers(bias=[bias] * model.CASCADES,
                                        lit_threshold=rng.getrandbits(12),
                                        shadow_threshold=rng.getrandbits(12),
                                        ambiguous_threshold=rng.randint(0x40, 0x400))
            sample = margin_lane(rng, cascade, block, shadow_map, registers, footprint, past)
            if sample is not None:
                break
        along_u, along_v = valid_bases(model.lane_footprint(sample, footprint))
        result = model.filter_lane(sample, shadow_map, registers, footprint)
        vectors.append((sample, rng.choice(along_u), rng.choice(along_v),
                        (bias, registers.lit_threshold, registers.shadow_threshold,
                         registers.ambiguous_threshold), shadow_map, result))

    return vectors


def write_tile_case(folder, footprint, vectors):
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "meta.hex", [footprint, len(vectors)], model.META_WIDTH)
    model.write_hex(folder / "tile_in.hex",
                    [model.pack_tile_in(sample, base_u, base_v, *registers)
                     for sample, base_u, base_v, registers, _, _ in vectors],
                    model.TILE_IN_WIDTH)
    model.write_hex(folder / "window.hex",
                    [model.window_word(shadow_map, sample.cascade, base_u, base_v)
                     for sample, base_u, base_v, _, shadow_map, _ in vectors],
                    model.WINDOW_WIDTH)
    model.write_hex(folder / "tile_out.hex",
                    [model.pack_tile_out(vector[-1]) for vector in vectors], model.TILE_OUT_WIDTH)


def tile_summary(name, footprint, vectors):
    results = [vector[-1] for vector in vectors]
    classes = Counter(r.cls for r in results)
    ties = sum(is_tie(r, footprint) for r in results)
    full = sum(r.visibility == 0xFFF for r in results)
    almost = sum(0xFF0 <= r.visibility < 0xFFF for r in results)
    print(f"{name}: {len(vectors)} vectors, classes "
          + ", ".join(f"{model.CLASS_NAMES[c]} {classes[c]}" for c in range(4))
          + f", ties {ties}, visibility 0xfff {full}, 0xff0 to 0xffe {almost}")
    require(min(classes[c] for c in range(4)) >= 50, f"{name} classes {dict(classes)}")
    require(ties >= 50 and full >= 50 and almost >= 50, f"{name} lacks ties or lit lanes")


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description="Write the testbench case folders tests/cases/<case> from the reference "
                    "model.\nTop-level cases are made for the FOOTPRINT of the RTL package and "
                    "tile cases\nfor their own footprint. Every case has a fixed seed, so a run "
                    "rewrites\nidentical files.",
        epilog="cases:\n"
               "  workload  4 maps, 1024 groups of one beat, a ray in half of the groups\n"
               "  edges     3 maps, 538 groups at the map edges and the depth, gradient\n"
               "            and visibility extremes, lanes at the compare boundary, groups\n"
               "            that just miss one window, lanes on the ambiguity margin and\n"
               "            one step past it, rays for classes 1 to 3\n"
               "  bursts    1 map, 256 groups of one beat, every lane rayed\n"
               "  random    2 maps, 512 groups of random samples, rays for classes 2 and 3\n"
               "  tile_fN   2128 filter tile vectors for FOOTPRINT = N (3, 4, 5), the last\n"
               "            128 on the ambiguity margin and one step past it\n\n"
               "The expected files of a written folder can be recomputed with\n"
               "  python3 model/shr_model.py --check tests/cases/*")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help=f"cases to write, all by default ({', '.join(CASES)})")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases",
                        help="folder that receives the case folders (default tests/cases)")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "shr_pkg.sv",
                        help="package that holds FOOTPRINT (default rtl/shr_pkg.sv)")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    footprint = None
    if any(not name.startswith("tile_") for name in names):
        footprint = read_footprint(args.package)
        print(f"FOOTPRINT = {footprint} from {args.package}")

    builders = {"workload": workload_case, "edges": edges_case, "bursts": bursts_case,
                "random": random_case}
    for name in names:
        seed = SEEDS[name]
        rng = random.Random(seed)
        folder = args.out / name
        if name.startswith("tile_"):
            tile_footprint = int(name[-1])
            vectors = tile_case(rng, tile_footprint)
            tile_summary(name, tile_footprint, vectors)
            write_tile_case(folder, tile_footprint, vectors)
            continue

        case = builders[name](rng, footprint)
        result = model.run_stream(case.maps, case.groups, case.writes, footprint)
        top_summary(name, case, result)
        if name == "workload":
            check_workload(result)
        elif name == "edges":
            check_edges(case, result, footprint)
        elif name == "bursts":
            check_bursts(result)
        write_top_case(folder, footprint, seed, case, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
