#!/usr/bin/env python3

import argparse
import bisect
import copy
import os
import random
import struct
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "model"))

import bce_model as model  # noqa: E402

SEED = 0x6BCE
TILE_COUNT = 24
HALF_MAX = 0x7BFF
POS_INF = 0x7C00
NEG_INF = 0xFC00
NAN = 0x7E00
NEG_ZERO = 0x8000

# mapped value of every finite magnitude, for the inverse map
UNSIGNED_VALUES = [model.map_half(mag, False) for mag in range(HALF_MAX + 1)]
SIGNED_VALUES = [model.map_half(mag, True) for mag in range(HALF_MAX + 1)]


def half_for_value(t, signed):
    """Half whose mapped value is nearest to t."""
    table = SIGNED_VALUES if signed else UNSIGNED_VALUES
    magnitude = min(abs(t), table[-1]) if signed else min(max(t, 0), table[-1])
    position = bisect.bisect_left(table, magnitude)
    if position > 0 and (position == len(table)
                         or magnitude - table[position - 1] < table[position] - magnitude):
        position -= 1
    if signed and t < 0:
        return 0x8000 | position
    return position


def half_from_float(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def value_limits(signed):
    return (-32764, 32764) if signed else (0, 65530)


def clamp(t, signed):
    low, high = value_limits(signed)
    return max(low, min(high, t))


# tile pictures, each a 16x16 list of (R, G, B) halves

def empty_tile():
    return [[(0, 0, 0)] * 16 for _ in range(16)]


def smooth_gradient(rng, signed):
    low, high = value_limits(signed)
    origin = [rng.randrange(low // 2, high // 2) for _ in range(3)]
    slope_x = [rng.randrange(-300, 300) for _ in range(3)]
    slope_y = [rng.randrange(-300, 300) for _ in range(3)]
    tile = empty_tile()
    for row in range(16):
        for column in range(16):
            tile[row][column] = tuple(
                half_for_value(clamp(origin[c] + slope_x[c] * column + slope_y[c] * row, signed),
                               signed) for c in range(3))
    return tile


def exponential_ramp(rng, signed):
    tile = empty_tile()
    base = [rng.uniform(0.001, 0.5) for _ in range(3)]
    growth = [rng.uniform(1.1, 1.7) for _ in range(3)]
    for row in range(16):
        for column in range(16):
            texel = []
            for c in range(3):
                value = min(base[c] * growth[c] ** ((row + column) / 2.0), 60000.0)
                if signed and (row // 4 + column // 4 + c) % 3 == 0:
                    value = -value
                texel.append(half_from_float(value))
            tile[row][column] = tuple(texel)
    return tile


def noise(rng, signed, low_half, high_half):
    tile = empty_tile()
    for row in range(16):
        for column in range(16):
            texel = []
            for c in range(3):
                h = rng.randrange(low_half, high_half)
                if signed and rng.random() < 0.5:
                    h |= 0x8000
                texel.append(h)
            tile[row][column] = tuple(texel)
    return tile


def small_noise_levels(rng, signed):
    tile = empty_tile()
    for by in range(4):
        for bx in range(4):
            level = [rng.randrange(0x0400, 0x7800) for _ in range(3)]
            amplitude = rng.choice((1, 2, 4, 16, 64))
            sign = 0x8000 if signed and rng.random() < 0.5 else 0
            for i in range(16):
                tile[4 * by + i // 4][4 * bx + i % 4] = tuple(
                    sign | (level[c] + rng.randrange(amplitude)) for c in range(3))
    return tile


def special_values(rng, signed):
    specials = [POS_INF, NEG_INF, NAN, 0xFE01, 0x7C01, NEG_ZERO, 0x0000, 0x0001, 0x03FF,
                0x8001, 0x83FF, HALF_MAX, 0xFBFF, 0x0400, 0x3C00, 0xBC00]
    tile = smooth_gradient(rng, signed)
    for row in range(16):
        for column in range(16):
            if rng.random() < 0.4:
                texel = list(tile[row][column])
                texel[rng.randrange(3)] = rng.choice(specials)
                if rng.random() < 0.3:
                    texel = [rng.choice(specials) for _ in range(3)]
                tile[row][column] = tuple(texel)
    return tile


def constant_blocks(rng, signed):
    constants = [(0, 0, 0), (NEG_ZERO, NEG_ZERO, NEG_ZERO), (HALF_MAX, HALF_MAX, HALF_MAX),
                 (POS_INF, NEG_INF, NAN), (0x0001, 0x0002, 0x0003), (0x3C00, 0x3C00, 0x3C00),
                 (0xBC00, 0x3800, 0xC000), (0x03FF, 0x8200, 0x0400), (0x7BFF, 0x0000, 0xFBFF)]
    tile = empty_tile()
    for block in range(16):
        if block < len(constants):
            texel = constants[block]
        else:
            texel = tuple(rng.randrange(0x10000) & (0xFFFF if signed else 0x7FFF)
                          for _ in range(3))
        bx = block % 4
        by = block // 4
        for i in range(16):
            tile[4 * by + i // 4][4 * bx + i % 4] = texel
    return tile


def denormals(rng, signed):
    tile = empty_tile()
    for row in range(16):
        for column in range(16):
            texel = []
            for c in range(3):
                h = rng.choice((rng.randrange(0x0000, 0x0400), rng.randrange(0x0400, 0x1000)))
                if signed and rng.random() < 0.4:
                    h |= 0x8000
                texel.append(h)
            tile[row][column] = tuple(texel)
    return tile


def large_values(rng, signed):
    tile = empty_tile()
    for row in range(16):
        for column in range(16):
            texel = []
            for c in range(3):
                h = rng.randrange(0x6000, 0x7C00)
                if rng.random() < 0.05:
                    h = POS_INF
                if signed and rng.random() < 0.5:
                    h |= 0x8000
                texel.append(h)
            tile[row][column] = tuple(texel)
    return tile


def hard_edges(rng, signed):
    tile = empty_tile()
    low, high = value_limits(signed)
    colors = [[rng.randrange(low, high) for _ in range(3)] for _ in range(2)]
    angle_x = rng.uniform(-1, 1)
    angle_y = rng.uniform(-1, 1)
    offset = rng.uniform(-4, 4)
    for row in range(16):
        for column in range(16):
            side = 1 if angle_x * (column - 7.5) + angle_y * (row - 7.5) > offset else 0
            if (row * 16 + column) % 37 == 0:
                side ^= 1
            tile[row][column] = tuple(half_for_value(colors[side][c] + rng.randrange(-20, 21),
                                                     signed) for c in range(3))
    return tile


# steered blocks

def place_block(tile, block, texels):
    bx = block % 4
    by = block // 4
    for i in range(16):
        tile[4 * by + i // 4][4 * bx + i % 4] = texels[i]


def line_texels(lo, hi, fractions, signed):
    texels = []
    for fraction in fractions:
        texel = [half_for_value(clamp(lo[c] + round(fraction * (hi[c] - lo[c])), signed), signed)
                 for c in range(3)]
        texels.append(tuple(texel))
    return texels


def random_base(rng, signed, margin):
    low, high = value_limits(signed)
    return [rng.randrange(low + margin, high - margin) for _ in range(3)]


def two_region_candidate(rng, signed, mode, partition):
    """Two regions, each a gradient along its box diagonal, offset off the diagonal."""
    regions, precision, delta_bits, transformed = model.MODES[mode]
    step = 1 << (16 - precision)
    if transformed:
        reach = [(1 << (bits - 1)) * step for bits in delta_bits]
    else:
        reach = [rng.choice((16000, 30000))] * 3
    scale = rng.uniform(0.3, 0.95)
    span = [max(1, int(reach[c] * scale * rng.uniform(0.3, 1.0))) for c in range(3)]
    base = random_base(rng, signed, max(reach) + 64)
    lows = [base, [base[c] + rng.choice((-1, 1)) * int(reach[c] * scale * rng.uniform(0.2, 1.0))
                   for c in range(3)]]
    mask = model.PARTITION_MASKS[partition]
    texels = [None] * 16
    for region in range(2):
        members = [i for i in range(16) if (mask >> i) & 1 == region]
        lo = [clamp(v, signed) for v in lows[region]]
        hi = [clamp(lo[c] + rng.randrange(0, span[c] + 1) // 2, signed) for c in range(3)]
        fractions = [0.0, 1.0] + [rng.random() for _ in members[2:]]
        rng.shuffle(fractions)
        for i, texel in zip(members, line_texels(lo, hi, fractions, signed)):
            texels[i] = texel
    return texels


def one_region_candidate(rng, signed, mode):
    regions, precision, delta_bits, transformed = model.MODES[mode]
    if transformed:
        reach = (1 << (delta_bits[0] - 1)) * (1 << (16 - precision))
    else:
        reach = 30000
    span = [max(1, int(reach * rng.uniform(0.3, 0.95))) for _ in range(3)]
    base = random_base(rng, signed, reach + 64)
    hi = [clamp(base[c] + span[c], signed) for c in range(3)]
    fractions = [i / 15.0 for i in range(16)]
    rng.shuffle(fractions)
    return line_texels(base, hi, fractions, signed)


def anchor_fix_candidate(rng, signed):
    """Anchor texel exactly halfway along the box diagonal, so its index rounds up."""
    base = random_base(rng, signed, 9000)
    span = rng.choice((6, 2 * rng.randrange(100, 2000), 2 * rng.randrange(2000, 8000)))
    hi = [clamp(base[c] + span, signed) for c in range(3)]
    fractions = [0.5, 0.0, 1.0] + [rng.random() for _ in range(13)]
    return line_texels(base, hi, fractions, signed)


def region_anchor_candidate(rng, signed):
    """Two regions with the anchor of region 1 (texel 8) halfway along its box diagonal."""
    partition = rng.choice((18, 21, 22, 25, 28, 29))
    texels = two_region_candidate(rng, signed, rng.choice((1, 6, 7, 2)), partition)
    mask = model.PARTITION_MASKS[partition]
    members = [i for i in range(16) if (mask >> i) & 1 and i != 8]
    values = model.map_texels([texels[i] for i in members], signed)
    middle = [(min(v[c] for v in values) + max(v[c] for v in values)) // 2 for c in range(3)]
    texels[8] = tuple(half_for_value(middle[c], signed) for c in range(3))
    return texels


def steer(rng, signed, make, accept, tries=4000):
    config = model.case_configs()[0]
    for _ in range(tries):
        texels = make()
        result = model.encode_block(texels, signed, config)
        if accept(result):
            return texels
    raise RuntimeError("no block found for a steered target")


def partition_tile(rng, signed, partitions):
    tile = empty_tile()
    for block, partition in enumerate(partitions):
        mode = rng.choice((1, 6, 7, 8, 9, 2, 10))

        def make():
            return two_region_candidate(rng, signed, mode, partition)

        def accept(result):
            return result.partition == partition and result.mode <= 10

        place_block(tile, block, steer(rng, signed, make, accept))
    return tile


def mode_tile(rng, signed, modes):
    tile = empty_tile()
    for block, mode in enumerate(modes):
        if mode == "anchor":
            def make():
                return anchor_fix_candidate(rng, signed)

            def accept(result):
                return result.anchor_fixed
        elif mode == "anchor 8":
            def make():
                return region_anchor_candidate(rng, signed)

            def accept(result):
                return 8 in result.best.anchor_fixed
        elif mode <= 10:
            partition = rng.randrange(32)

            def make():
                return two_region_candidate(rng, signed, mode, partition)

            def accept(result, mode=mode):
                return result.mode == mode
        else:
            def make():
                return one_region_candidate(rng, signed, mode)

            def accept(result, mode=mode):
                return result.mode == mode
        place_block(tile, block, steer(rng, signed, make, accept))
    return tile


# delta range blocks

def quantized_value(rng, q, carry, signed, shift):
    """Mapped value that quantizes to q, negative with dropped bits exactly when carry is set."""
    step = 1 << shift
    if not signed:
        choices = [q * step + r for r in range(step)]
    elif carry:
        choices = [-(abs(q) * step + r) for r in range(1, step)]
    elif q > 0:
        choices = [q * step + r for r in range(step)]
    elif q == 0:
        choices = list(range(step))
    else:
        choices = [q * step]
    rng.shuffle(choices)
    for value in choices:
        if model.map_half(half_for_value(value, signed), signed) == value:
            return value
    return None


def delta_limits(mode, channel):
    bits = model.MODES[mode][2][channel]
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def ordered(first, second):
    return (all(x <= y for x, y in zip(first, second))
            or all(x >= y for x, y in zip(first, second)))


def forced_search(values, signed, search, mode, weights):
    """The partition's candidate had the range check let mode through."""
    forced = model.Search(search.partition, 2)
    forced.regions = [copy.copy(region) for region in search.regions]
    forced.quantized = search.quantized
    forced.mode = mode
    model.score(forced, values, signed, weights)
    return forced


def range_block(rng, signed, mode, target, every_carry=False, tries=6000):
    """Two regions whose endpoint deltas sit where target asks, winning or deciding the block.

    target is (endpoint, channel, delta, carry). A delta inside the mode's range must win the
    block with that mode; one outside must lose it to a later mode while the mode itself, had it
    been let through, would have won.
    """
    regions, precision, delta_bits, transformed = model.MODES[mode]
    shift = 16 - precision
    limit = 32764 >> shift if signed else 65530 >> shift
    config = model.case_configs()[0]
    endpoint, channel, delta, carry = target
    low, high = delta_limits(mode, channel)
    inside = low <= delta <= high
    earlier = model.TWO_REGION_ORDER[:model.TWO_REGION_ORDER.index(mode)]
    for _ in range(tries):
        partition = rng.randrange(32)
        base_q = [rng.randrange(-limit // 2 if signed else 0, limit // 2) for _ in range(3)]
        if carry:
            base_q[channel] = (max(0, -limit - delta) + rng.randrange(0, 4) if delta < 0
                               else -rng.randrange(delta + 1, delta + 40))
        if every_carry:
            base_q = [rng.randrange(0, 3) for _ in range(3)]
        wide = rng.randrange(3)
        deltas = {}
        for e in (1, 2, 3):
            for c in range(3):
                lo, hi = delta_limits(mode, c)
                if every_carry:
                    hi = -3
                elif rng.random() < 0.5:
                    lo, hi = lo // 2, hi // 2
                deltas[(e, c)] = rng.randrange(lo, hi + 1)
        wide_endpoint = rng.choice((1, 2, 3))
        lo, hi = delta_limits(mode, wide)
        edges = (lo, lo + 1) if every_carry else (lo, lo + 1, hi - 1, hi)
        deltas[(wide_endpoint, wide)] = rng.choice(edges)
        deltas[(endpoint, channel)] = delta
        corners = [[quantized_value(rng, base_q[c], False, signed, shift) for c in range(3)]]
        for e in (1, 2, 3):
            corner = []
            for c in range(3):
                q = base_q[c] + deltas[(e, c)]
                with_carry = (e, c) == (endpoint, channel) and carry
                if signed and not with_carry and q <= 0 and (every_carry or rng.random() < 0.5):
                    with_carry = True
                corner.append(quantized_value(rng, q, with_carry, signed, shift))
            corners.append(corner)
        if None in corners[0] + corners[1] + corners[2] + corners[3]:
            continue
        texels = region_corner_texels(corners, partition, signed)
        if texels is None:
            continue
        result = model.encode_block(texels, signed, config, keep_searches=True)
        search = result.searches[1 + partition]
        if [search.regions[0].a, search.regions[0].b,
                search.regions[1].a, search.regions[1].b] != corners:
            continue
        quantized = search.quantized[precision]
        actual = quantized[endpoint][channel] - quantized[0][channel]
        dropped = corners[endpoint][channel] < 0 and corners[endpoint][channel] % (1 << shift) != 0
        if actual != delta or dropped != carry or any(search.fits[m] for m in earlier):
            continue
        if inside:
            if result.partition == partition and result.mode == mode:
                return texels
            continue
        others = {(e, c): quantized[e][c] - quantized[0][c] for e in (1, 2, 3) for c in range(3)}
        del others[(endpoint, channel)]
        if any(not delta_limits(mode, c)[0] <= d <= delta_limits(mode, c)[1]
               for (e, c), d in others.items()):
            continue
        if search.mode == mode or result.mode == mode:
            continue
        weights = config.tile_for_partition(partition).weights
        forced = forced_search(result.values, signed, search, mode, weights)
        if (forced.err, mode, partition) < (result.err, result.mode, result.partition):
            return texels
    raise RuntimeError("no block found for mode %d target %s" % (mode, target))


def region_corner_texels(corners, partition, signed):
    """Texels on the corners only, each region's anchor on its first corner."""
    if not ordered(corners[0], corners[1]) or not ordered(corners[2], corners[3]):
        return None
    low, high = value_limits(signed)
    values = [v for corner in corners for v in corner]
    if min(values) < low or max(values) > high:
        return None
    halves = [tuple(half_for_value(v, signed) for v in corner) for corner in corners]
    if any(model.map_texels([h], signed)[0] != corner for h, corner in zip(halves, corners)):
        return None
    mask = model.PARTITION_MASKS[partition]
    anchors = (0, model.ANCHOR_REGION_1[partition])
    texels = [None] * 16
    for region in range(2):
        members = [i for i in range(16) if (mask >> i) & 1 == region]
        others = [i for i in members if i != anchors[region]]
        texels[anchors[region]] = halves[2 * region]
        for k, i in enumerate(others):
            texels[i] = halves[2 * region + (1 - k % 2)]
    return texels


def range_tile(rng, signed, targets):
    tile = empty_tile()
    for block, (mode, target, every_carry) in enumerate(targets):
        place_block(tile, block, range_block(rng, signed, mode, target, every_carry))
    return tile


ELEMENTS = [(endpoint, channel) for endpoint in (1, 2, 3) for channel in range(3)]

# A negative endpoint that drops bits quantizes one step above its floor, so against a positive or
# exact E0 its delta is checked against bounds shifted by one. The signed targets keep to that case.
SIGNED_RANGE_TARGETS_A = (
    [(5, (e, c, -1030 if c == 2 else -1027, True), False) for e, c in ELEMENTS]
    + [(4, (1, 1, -16, True), True), (4, (3, 0, -8, True), True),
       (5, (2, 2, -16, True), False), (5, (1, 2, -17, True), False),
       (6, (3, 1, -16, True), False), (6, (2, 0, -17, True), False),
       (4, (2, 2, -9, True), False)]
)

SIGNED_RANGE_TARGETS_B = (
    [(6, (e, c, 16, True), False) for e, c in ELEMENTS]
    + [(6, (1, 2, 15, True), False), (6, (3, 0, 15, True), False),
       (4, (2, 1, 15, True), False), (4, (1, 1, 16, True), False),
       (5, (3, 2, 15, True), False), (5, (2, 0, 7, True), False), (5, (1, 1, 8, True), False)]
)

UNSIGNED_RANGE_TARGETS = [
    (4, (1, 0, -8, False), False), (4, (2, 0, -9, False), False),
    (4, (3, 2, 7, False), False), (4, (1, 2, 8, False), False),
    (4, (2, 1, -16, False), False), (4, (3, 1, 16, False), False),
    (5, (1, 1, -8, False), False), (5, (2, 1, -9, False), False),
    (5, (3, 0, 7, False), False), (5, (1, 0, 8, False), False),
    (5, (2, 2, 15, False), False), (5, (3, 2, -17, False), False),
    (6, (1, 0, -16, False), False), (6, (2, 1, -17, False), False),
    (6, (3, 2, 15, False), False), (6, (1, 1, 16, False), False),
]


def mixed_tile(rng, signed):
    sources = [smooth_gradient(rng, signed), noise(rng, signed, 0x2000, 0x5000),
               special_values(rng, signed), hard_edges(rng, signed), denormals(rng, signed),
               small_noise_levels(rng, signed)]
    tile = empty_tile()
    for row in range(16):
        for column in range(16):
            source = sources[(row // 4 * 4 + column // 4) % len(sources)]
            tile[row][column] = source[row][column]
    return tile


ALL_MODES = list(range(1, 15))


def build_tiles(rng):
    builders = [
        smooth_gradient,
        lambda rng, signed: noise(rng, signed, 0x2800, 0x4C00),
        smooth_gradient,
        special_values,
        constant_blocks,
        special_values,
        denormals,
        large_values,
        lambda rng, signed: noise(rng, signed, 0x0000, 0x7C00),
        lambda rng, signed: partition_tile(rng, signed, list(range(16))),
        lambda rng, signed: partition_tile(rng, signed, list(range(16, 32))),
        lambda rng, signed: partition_tile(rng, signed, list(range(0, 32, 2))),
        lambda rng, signed: mode_tile(rng, signed, ALL_MODES + ["anchor", "anchor"]),
        lambda rng, signed: mode_tile(rng, signed, ALL_MODES[::-1] + ["anchor", 1]),
        lambda rng, signed: mode_tile(rng, signed, ALL_MODES + ["anchor", "anchor"]),
        lambda rng, signed: mode_tile(rng, signed, ["anchor"] * 8 + [3, 4, 5, 2, 12, 13, 14, 10]),
        exponential_ramp,
        lambda rng, signed: range_tile(rng, signed, SIGNED_RANGE_TARGETS_A),
        hard_edges,
        mixed_tile,
        lambda rng, signed: range_tile(rng, signed, SIGNED_RANGE_TARGETS_B),
        lambda rng, signed: range_tile(rng, signed, UNSIGNED_RANGE_TARGETS),
        lambda rng, signed: partition_tile(rng, signed, list(range(31, -1, -2))),
        lambda rng, signed: mode_tile(rng, signed, ALL_MODES[::-1] + ["anchor", "anchor 8"]),
    ]
    assert len(builders) == TILE_COUNT

    # every third tile is signed
    return [(n % 3 == 2, builder(rng, n % 3 == 2)) for n, builder in enumerate(builders)]


def tile_addresses(rng):
    addresses = {0x00_0000_0000, 0xFF_FFFF_FF00}
    while len(addresses) < TILE_COUNT:
        addresses.add(rng.randrange(1 << 32) << 8)
    ordered = sorted(addresses)
    rng.shuffle(ordered)
    return ordered


def pixel_word(texel):
    red, green, blue = texel
    return red | green << 16 | blue << 32


def write_hex(path, comment, words, digits):
    with open(path, "w") as stream:
        stream.write("// %s\n" % comment)
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def histogram_lines(results, config_count):
    lines = []
    for k in range(config_count):
        counts = [0] * 15
        for (n, config, block), result in results.items():
            if config == k:
                counts[result.mode] += 1
        lines.append(counts[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="write the encoder's test case files")
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()
    start = time.time()
    rng = random.Random(SEED)
    generator = "written by tests/cases/generate.py"

    tiles = build_tiles(rng)
    addresses = tile_addresses(random.Random(SEED + 1))
    configs = model.case_configs()

    pixels = []
    for signed, tile in tiles:
        for row in range(16):
            for column in range(16):
                pixels.append(pixel_word(tile[row][column]))
    descriptors = [int(signed) << 40 | address for (signed, tile), address in zip(tiles, addresses)]

    expected = []
    results = {}
    for n, (signed, tile) in enumerate(tiles):
        for k, config in enumerate(configs):
            for block in range(16):
                texels = model.block_texels(pixels[n * 256:(n + 1) * 256], block)
                result = model.encode_block(texels, signed, config)
                results[(n, k, block)] = result
                expected.append(result.block)

    write_hex(os.path.join(args.out, "pixels.hex"), generator + ", pix_data of tile n pixel m on line n*256+m",
              pixels, 16)
    write_hex(os.path.join(args.out, "tiles.hex"), generator + ", {signed, surface address[39:0]} a tile",
              descriptors, 11)
    write_hex(os.path.join(args.out, "configs.hex"), generator + ", ring vector V[223:0] a configuration",
              [config.vector() for config in configs], 56)
    write_hex(os.path.join(args.out, "expected.hex"),
              generator + ", block of tile n, configuration k, block b on line (n*6+k)*16+b",
              expected, 32)

    elapsed = time.time() - start
    print("generation took %.1f s" % elapsed)
    print("modes won (1..14) per configuration:")
    for k, counts in enumerate(histogram_lines(results, len(configs))):
        print("  config %d: %s" % (k, " ".join("%3d" % c for c in counts)))
    partitions = sorted({r.partition for key, r in results.items() if key[1] == 0 and r.mode <= 10})
    print("two-region partitions won under config 0: %s" % partitions)
    fixed = sum(1 for key, r in results.items() if key[1] == 0 and r.anchor_fixed)
    print("blocks with the anchor fix under config 0: %d" % fixed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
