#!/usr/bin/env python3

import argparse
import os
import sys

# partitions
PARTITION_MASKS = (
    0xCCCC, 0x8888, 0xEEEE, 0xECC8, 0xC880, 0xFEEC, 0xFEC8, 0xEC80,
    0xC800, 0xFFEC, 0xFE80, 0xE800, 0xFFE8, 0xFF00, 0xFFF0, 0xF000,
    0xF710, 0x008E, 0x7100, 0x08CE, 0x008C, 0x7310, 0x3100, 0x8CCE,
    0x088C, 0x3110, 0x6666, 0x366C, 0x17E8, 0x0FF0, 0x718E, 0x399C,
)
ANCHOR_REGION_1 = (15,) * 17 + (2, 8, 2, 2, 8, 8, 15, 2, 8, 2, 2, 8, 8, 2, 2)

# modes: regions, precision, delta bits (R, G, B), transformed
MODES = {
    1: (2, 10, (5, 5, 5), True),
    2: (2, 7, (6, 6, 6), True),
    3: (2, 11, (5, 4, 4), True),
    4: (2, 11, (4, 5, 4), True),
    5: (2, 11, (4, 4, 5), True),
    6: (2, 9, (5, 5, 5), True),
    7: (2, 8, (6, 5, 5), True),
    8: (2, 8, (5, 6, 5), True),
    9: (2, 8, (5, 5, 6), True),
    10: (2, 6, (6, 6, 6), False),
    11: (1, 10, (10, 10, 10), False),
    12: (1, 11, (9, 9, 9), True),
    13: (1, 12, (8, 8, 8), True),
    14: (1, 16, (4, 4, 4), True),
}
TWO_REGION_ORDER = (3, 4, 5, 1, 6, 7, 8, 9, 2, 10)
ONE_REGION_ORDER = (14, 13, 12, 11)
TWO_REGION_PRECISIONS = (6, 7, 8, 9, 10, 11)
ONE_REGION_PRECISIONS = (10, 11, 12, 16)

WEIGHTS_3 = (0, 9, 18, 27, 37, 46, 55, 64)
WEIGHTS_4 = (0, 4, 9, 13, 17, 21, 26, 30, 34, 38, 43, 47, 51, 55, 60, 64)

# mode field: (value, width)
MODE_FIELDS = {
    1: (0x00, 2), 2: (0x01, 2),
    3: (0x02, 5), 4: (0x06, 5), 5: (0x0A, 5), 6: (0x0E, 5), 7: (0x12, 5),
    8: (0x16, 5), 9: (0x1A, 5), 10: (0x1E, 5),
    11: (0x03, 5), 12: (0x07, 5), 13: (0x0B, 5), 14: (0x0F, 5),
}

# header layouts after the mode bits, in bit order
LAYOUT_TEXT = {
    1: "g2[4] b2[4] b3[4] r0[9:0] g0[9:0] b0[9:0] r1[4:0] g3[4] g2[3:0] g1[4:0] b3[0] g3[3:0]"
       " b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3]",
    2: "g2[5] g3[4] g3[5] r0[6:0] b3[0] b3[1] b2[4] g0[6:0] b2[5] b3[2] g2[4] b0[6:0] b3[3]"
       " b3[5] b3[4] r1[5:0] g2[3:0] g1[5:0] g3[3:0] b1[5:0] b2[3:0] r2[5:0] r3[5:0]",
    3: "r0[9:0] g0[9:0] b0[9:0] r1[4:0] r0[10] g2[3:0] g1[3:0] g0[10] b3[0] g3[3:0] b1[3:0]"
       " b0[10] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3]",
    4: "r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[10] g3[4] g2[3:0] g1[4:0] g0[10] g3[3:0] b1[3:0]"
       " b0[10] b3[1] b2[3:0] r2[3:0] b3[0] b3[2] r3[3:0] g2[4] b3[3]",
    5: "r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[10] b2[4] g2[3:0] g1[3:0] g0[10] b3[0] g3[3:0]"
       " b1[4:0] b0[10] b2[3:0] r2[3:0] b3[1] b3[2] r3[3:0] b3[4] b3[3]",
    6: "r0[8:0] b2[4] g0[8:0] g2[4] b0[8:0] b3[4] r1[4:0] g3[4] g2[3:0] g1[4:0] b3[0] g3[3:0]"
       " b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3]",
    7: "r0[7:0] g3[4] b2[4] g0[7:0] b3[2] g2[4] b0[7:0] b3[3] b3[4] r1[5:0] g2[3:0] g1[4:0]"
       " b3[0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[5:0] r3[5:0]",
    8: "r0[7:0] b3[0] b2[4] g0[7:0] g2[5] g2[4] b0[7:0] g3[5] b3[4] r1[4:0] g3[4] g2[3:0]"
       " g1[5:0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3]",
    9: "r0[7:0] b3[1] b2[4] g0[7:0] b2[5] g2[4] b0[7:0] b3[5] b3[4] r1[4:0] g3[4] g2[3:0]"
       " g1[4:0] b3[0] g3[3:0] b1[5:0] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3]",
    10: "r0[5:0] g3[4] b3[0] b3[1] b2[4] g0[5:0] g2[5] b2[5] b3[2] g2[4] b0[5:0] g3[5] b3[3]"
        " b3[5] b3[4] r1[5:0] g2[3:0] g1[5:0] g3[3:0] b1[5:0] b2[3:0] r2[5:0] r3[5:0]",
    11: "r0[9:0] g0[9:0] b0[9:0] r1[9:0] g1[9:0] b1[9:0]",
    12: "r0[9:0] g0[9:0] b0[9:0] r1[8:0] r0[10] g1[8:0] g0[10] b1[8:0] b0[10]",
    13: "r0[9:0] g0[9:0] b0[9:0] r1[7:0] r0[11] r0[10] g1[7:0] g0[11] g0[10] b1[7:0] b0[11]"
        " b0[10]",
    14: "r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[15] r0[14] r0[13] r0[12] r0[11] r0[10] g1[3:0]"
        " g0[15] g0[14] g0[13] g0[12] g0[11] g0[10] b1[3:0] b0[15] b0[14] b0[13] b0[12]"
        " b0[11] b0[10]",
}

CHANNELS = "rgb"
NUM_TILES = 8
TILE_CFG_WIDTH = 26
TOP_CFG_WIDTH = 16
RING_WIDTH = TOP_CFG_WIDTH + NUM_TILES * TILE_CFG_WIDTH


def parse_layout(text):
    """List of (endpoint, channel, bit) in block bit order."""
    fields = []
    for token in text.split():
        channel = CHANNELS.index(token[0])
        endpoint = int(token[1])
        bits = token[3:-1].split(":")
        high = int(bits[0])
        low = int(bits[-1])
        for bit in range(low, high + 1):
            fields.append((endpoint, channel, bit))
    return fields


LAYOUTS = {mode: parse_layout(text) for mode, text in LAYOUT_TEXT.items()}


def field_width(mode, endpoint, channel):
    regions, precision, delta_bits, transformed = MODES[mode]
    if endpoint == 0 or not transformed:
        return precision
    return delta_bits[channel]


def header_bits(mode):
    return 77 if MODES[mode][0] == 2 else 65


# half to integer domain

def map_half(h, signed):
    sign = h >> 15
    exponent = (h >> 10) & 0x1F
    mag = h & 0x7FFF
    if exponent == 31:
        if h & 0x3FF:
            sign = 0
            mag = 0
        else:
            mag = 0x7BFF
    if not signed:
        if sign:
            return 0
        return 2 * mag + (mag >> 4) + (mag >> 9)
    m = mag + (mag >> 5) + (mag >> 10)
    return -m if sign else m


def quantize(t, precision, signed):
    if not signed:
        return t >> (16 - precision)
    if t < 0:
        return -((-t) >> (16 - precision))
    return t >> (16 - precision)


def unquantize(q, precision, signed):
    if not signed:
        if precision >= 15:
            return q
        if q == 0:
            return 0
        if q == (1 << precision) - 1:
            return 0xFFFF
        return ((q << 16) + 0x8000) >> precision
    if precision >= 16:
        return q
    m = -q if q < 0 else q
    if m == 0:
        u = 0
    elif m >= (1 << (precision - 1)) - 1:
        u = 0x7FFF
    else:
        u = ((m << 15) + 0x4000) >> (precision - 1)
    return -u if q < 0 else u


def interpolate(a, b, weight):
    return ((64 - weight) * a + weight * b + 32) >> 6


def final_half(x, signed):
    if not signed:
        return (x * 31) >> 6
    if x < 0:
        return 0x8000 | (((-x) * 31) >> 5)
    return (x * 31) >> 5


def half_to_float(h):
    sign = -1.0 if h & 0x8000 else 1.0
    exponent = (h >> 10) & 0x1F
    fraction = h & 0x3FF
    if exponent == 0:
        return sign * fraction * 2.0 ** -24
    if exponent == 31:
        return sign * float("inf") if fraction == 0 else float("nan")
    return sign * (1024 + fraction) * 2.0 ** (exponent - 25)


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# configuration

class TileConfig:
    def __init__(self, partitions=0xF, modes=0x3FF, weights=(1, 1, 1)):
        self.partitions = partitions
        self.modes = modes
        self.weights = tuple(weights)

    def mode_enabled(self, mode):
        return (self.modes >> (mode - 1)) & 1 == 1

    def partition_enabled(self, j):
        return (self.partitions >> j) & 1 == 1

    def bits(self):
        red, green, blue = self.weights
        return self.partitions | self.modes << 4 | red << 14 | green << 18 | blue << 22

    @classmethod
    def from_bits(cls, bits):
        weights = ((bits >> 14) & 0xF, (bits >> 18) & 0xF, (bits >> 22) & 0xF)
        return cls(bits & 0xF, (bits >> 4) & 0x3FF, weights)


class TopConfig:
    def __init__(self, modes=0xF, weights=(1, 1, 1)):
        self.modes = modes
        self.weights = tuple(weights)

    def mode_enabled(self, mode):
        # mode 11 cannot be disabled
        return mode == 11 or (self.modes >> (mode - 11)) & 1 == 1

    def bits(self):
        red, green, blue = self.weights
        return self.modes | red << 4 | green << 8 | blue << 12

    @classmethod
    def from_bits(cls, bits):
        return cls(bits & 0xF, ((bits >> 4) & 0xF, (bits >> 8) & 0xF, (bits >> 12) & 0xF))


class Config:
    def __init__(self, tiles=None, top=None):
        self.tiles = tiles if tiles is not None else [TileConfig() for _ in range(NUM_TILES)]
        self.top = top if top is not None else TopConfig()

    def vector(self):
        """Ring vector V[223:0]: bit g is global ring position g."""
        value = self.top.bits()
        for k, tile in enumerate(self.tiles):
            value |= tile.bits() << (TOP_CFG_WIDTH + TILE_CFG_WIDTH * k)
        return value

    @classmethod
    def from_vector(cls, value):
        tiles = []
        for k in range(NUM_TILES):
            segment = (value >> (TOP_CFG_WIDTH + TILE_CFG_WIDTH * k)) & ((1 << TILE_CFG_WIDTH) - 1)
            tiles.append(TileConfig.from_bits(segment))
        return cls(tiles, TopConfig.from_bits(value & 0xFFFF))

    def tile_for_partition(self, partition):
        return self.tiles[partition // 4]


def uniform_config(partitions=0xF, two_modes=0x3FF, one_modes=0xF, weights=(1, 1, 1)):
    tiles = [TileConfig(partitions, two_modes, weights) for _ in range(NUM_TILES)]
    return Config(tiles, TopConfig(one_modes, weights))


def case_configs():
    """The six configurations of the committed test cases."""
    without_3_4_5 = 0x3FF & ~(1 << 2 | 1 << 3 | 1 << 4)
    return [
        uniform_config(),
        uniform_config(weights=(1, 1, 8)),
        uniform_config(partitions=0x5, two_modes=without_3_4_5, one_modes=0x7,
                       weights=(2, 3, 1)),
        uniform_config(two_modes=0),
        uniform_config(two_modes=1 << 9, one_modes=0x0, weights=(15, 15, 15)),
        uniform_config(weights=(0, 0, 0)),
    ]


# encoder

class Region:
    pass


class Search:
    """Everything computed for one partition or for the one-region search."""

    def __init__(self, partition, region_count):
        self.partition = partition
        self.region_count = region_count
        self.regions = []
        self.quantized = {}
        self.fits = {}
        self.enabled = {}
        self.mode = None
        self.err = None
        self.indices = None
        self.raw_indices = None


def bounding_region(values, members, anchor):
    region = Region()
    region.members = members
    region.anchor = anchor
    region.lo = [min(values[i][c] for i in members) for c in range(3)]
    region.hi = [max(values[i][c] for i in members) for c in range(3)]
    region.swap_sum = sum((2 * values[anchor][c] - region.lo[c] - region.hi[c])
                          * (region.hi[c] - region.lo[c]) for c in range(3))
    region.swapped = region.swap_sum > 0
    if region.swapped:
        region.a, region.b = region.hi, region.lo
    else:
        region.a, region.b = region.lo, region.hi
    return region


def mode_fits(mode, quantized):
    regions, precision, delta_bits, transformed = MODES[mode]
    if not transformed:
        return True
    endpoints = quantized[precision]
    for endpoint in endpoints[1:]:
        for c in range(3):
            delta = endpoint[c] - endpoints[0][c]
            limit = 1 << (delta_bits[c] - 1)
            if delta < -limit or delta > limit - 1:
                return False
    return True


def select_index(values, texel, a, b, length, count):
    if length == 0:
        return 0, 0
    projection = sum((values[texel][c] - a[c]) * (b[c] - a[c]) for c in range(3))
    index = 0
    for k in range(count):
        if 2 * count * projection >= (2 * k + 1) * length:
            index += 1
    return index, projection


def score(search, values, signed, weights):
    """Unquantize, build palettes, pick indices and sum the weighted error."""
    regions, precision, delta_bits, transformed = MODES[search.mode]
    count = 7 if search.region_count == 2 else 15
    table = WEIGHTS_3 if search.region_count == 2 else WEIGHTS_4
    endpoints = search.quantized[precision]
    search.indices = [0] * 16
    search.raw_indices = [0] * 16
    search.projections = [0] * 16
    search.anchor_fixed = []
    err = 0
    for r, region in enumerate(search.regions):
        region.qa = endpoints[2 * r]
        region.qb = endpoints[2 * r + 1]
        region.ua = [unquantize(q, precision, signed) for q in region.qa]
        region.ub = [unquantize(q, precision, signed) for q in region.qb]
        region.palette = [[interpolate(region.ua[c], region.ub[c], w) for c in range(3)]
                          for w in table]
        region.length = sum((region.ub[c] - region.ua[c]) ** 2 for c in range(3))
        region.thresholds = [(2 * k + 1) * region.length for k in range(count)]
        for texel in region.members:
            index, projection = select_index(values, texel, region.ua, region.ub,
                                             region.length, count)
            search.raw_indices[texel] = index
            search.projections[texel] = projection
            if texel == region.anchor and index >= (count + 1) // 2:
                index = (count + 1) // 2 - 1
                search.anchor_fixed.append(texel)
            search.indices[texel] = index
            entry = region.palette[index]
            err += sum(weights[c] * (values[texel][c] - entry[c]) ** 2 for c in range(3))
    search.err = err


def search_partition(values, signed, partition, tile_config):
    search = Search(partition, 2)
    mask = PARTITION_MASKS[partition]
    members = [[i for i in range(16) if not (mask >> i) & 1],
               [i for i in range(16) if (mask >> i) & 1]]
    search.regions = [bounding_region(values, members[0], 0),
                      bounding_region(values, members[1], ANCHOR_REGION_1[partition])]
    search.partition_enabled = tile_config.partition_enabled(partition % 4)
    endpoints = [search.regions[0].a, search.regions[0].b,
                 search.regions[1].a, search.regions[1].b]
    for precision in TWO_REGION_PRECISIONS:
        search.quantized[precision] = [[quantize(v, precision, signed) for v in e]
                                       for e in endpoints]
    for mode in TWO_REGION_ORDER:
        search.fits[mode] = mode_fits(mode, search.quantized)
        search.enabled[mode] = tile_config.mode_enabled(mode)
    if not search.partition_enabled:
        return search
    for mode in TWO_REGION_ORDER:
        if search.enabled[mode] and search.fits[mode]:
            search.mode = mode
            break
    if search.mode is not None:
        score(search, values, signed, tile_config.weights)
    return search


def search_one_region(values, signed, top_config):
    search = Search(0, 1)
    search.regions = [bounding_region(values, list(range(16)), 0)]
    endpoints = [search.regions[0].a, search.regions[0].b]
    for precision in ONE_REGION_PRECISIONS:
        search.quantized[precision] = [[quantize(v, precision, signed) for v in e]
                                       for e in endpoints]
    for mode in ONE_REGION_ORDER:
        search.fits[mode] = mode_fits(mode, search.quantized)
        search.enabled[mode] = top_config.mode_enabled(mode)
    for mode in ONE_REGION_ORDER:
        if search.enabled[mode] and search.fits[mode]:
            search.mode = mode
            break
    score(search, values, signed, top_config.weights)
    return search


class Encoding:
    pass


def map_texels(texels, signed):
    return [[map_half(h, signed) for h in texel] for texel in texels]


def encode_block(texels, signed, config, keep_searches=False):
    """texels: 16 (R, G, B) halves in raster order. Returns an Encoding."""
    values = map_texels(texels, signed)
    one_region = search_one_region(values, signed, config.top)
    best = one_region
    searches = [one_region]
    for partition in range(32):
        search = search_partition(values, signed, partition,
                                  config.tile_for_partition(partition))
        searches.append(search)
        if search.mode is None:
            continue
        if (search.err, search.mode, search.partition) < (best.err, best.mode, best.partition):
            best = search
    result = Encoding()
    result.values = values
    result.signed = signed
    result.best = best
    result.mode = best.mode
    result.partition = best.partition
    result.err = best.err
    result.indices = best.indices
    result.endpoints = best.quantized[MODES[best.mode][1]]
    result.anchor_fixed = bool(best.anchor_fixed)
    result.block = pack_block(best.mode, best.partition, result.endpoints, best.indices)
    if keep_searches:
        result.searches = searches
    return result


# packer and decoder

def stored_fields(mode, endpoints):
    """Field values as stored: E0 and untransformed endpoints in p bits, others as deltas."""
    regions, precision, delta_bits, transformed = MODES[mode]
    fields = {}
    for e, endpoint in enumerate(endpoints):
        for c in range(3):
            value = endpoint[c]
            if transformed and e > 0:
                value -= endpoints[0][c]
            fields[(e, c)] = value & ((1 << field_width(mode, e, c)) - 1)
    return fields


def anchors(mode, partition):
    if MODES[mode][0] == 2:
        return (0, ANCHOR_REGION_1[partition])
    return (0,)


def pack_block(mode, partition, endpoints, indices):
    value, width = MODE_FIELDS[mode]
    block = value
    position = width
    fields = stored_fields(mode, endpoints)
    for endpoint, channel, bit in LAYOUTS[mode]:
        block |= ((fields[(endpoint, channel)] >> bit) & 1) << position
        position += 1
    assert position == header_bits(mode)
    index_bits = 3
    if MODES[mode][0] == 2:
        block |= partition << position
        position += 5
    else:
        index_bits = 4
    anchor_texels = anchors(mode, partition)
    for texel in range(16):
        bits = index_bits - 1 if texel in anchor_texels else index_bits
        assert indices[texel] < (1 << bits)
        block |= indices[texel] << position
        position += bits
    assert position == 128
    return block


MODE_BY_FIELD = {value: mode for mode, (value, width) in MODE_FIELDS.items()}


class Decoded:
    pass


def decode_block(block, signed, unquantize_value=unquantize):
    """Decode one 128-bit block. Reserved mode values decode to zero, as BC6H requires."""
    result = Decoded()
    field = block & 0x3
    if field >= 2:
        field = block & 0x1F
    mode = MODE_BY_FIELD.get(field)
    result.mode = mode
    if mode is None:
        result.partition = None
        result.palette_values = [[0, 0, 0] for _ in range(16)]
        result.halves = [[0, 0, 0] for _ in range(16)]
        return result
    regions, precision, delta_bits, transformed = MODES[mode]
    position = MODE_FIELDS[mode][1]
    raw = {(e, c): 0 for e in range(2 * regions) for c in range(3)}
    for endpoint, channel, bit in LAYOUTS[mode]:
        raw[(endpoint, channel)] |= ((block >> position) & 1) << bit
        position += 1
    partition = 0
    if regions == 2:
        partition = (block >> position) & 0x1F
        position += 5
    endpoints = [[0, 0, 0] for _ in range(2 * regions)]
    for c in range(3):
        base = raw[(0, c)]
        if signed:
            base = sign_extend(base, precision)
        endpoints[0][c] = base
        for e in range(1, 2 * regions):
            value = raw[(e, c)]
            if transformed:
                value = (base + sign_extend(value, delta_bits[c])) & ((1 << precision) - 1)
            if signed:
                value = sign_extend(value, precision)
            endpoints[e][c] = value
    index_bits = 3 if regions == 2 else 4
    anchor_texels = anchors(mode, partition)
    indices = []
    for texel in range(16):
        bits = index_bits - 1 if texel in anchor_texels else index_bits
        indices.append((block >> position) & ((1 << bits) - 1))
        position += bits
    table = WEIGHTS_3 if regions == 2 else WEIGHTS_4
    mask = PARTITION_MASKS[partition] if regions == 2 else 0
    unquantized = [[unquantize_value(q, precision, signed) for q in e] for e in endpoints]
    result.partition = partition
    result.endpoints = endpoints
    result.unquantized = unquantized
    result.indices = indices
    result.palette_values = []
    result.halves = []
    for texel in range(16):
        region = (mask >> texel) & 1
        a = unquantized[2 * region]
        b = unquantized[2 * region + 1]
        weight = table[indices[texel]]
        value = [interpolate(a[c], b[c], weight) for c in range(3)]
        result.palette_values.append(value)
        result.halves.append([final_half(x, signed) for x in value])
    return result


# test case files

def read_hex(path):
    """Words of a $readmemh file, skipping // comment lines."""
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(word, 16) for word in line.split())
    return words


def default_cases_dir():
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


class Cases:
    def __init__(self, directory=None):
        directory = directory or default_cases_dir()
        self.pixels = read_hex(os.path.join(directory, "pixels.hex"))
        self.tiles = read_hex(os.path.join(directory, "tiles.hex"))
        self.configs = read_hex(os.path.join(directory, "configs.hex"))
        expected_path = os.path.join(directory, "expected.hex")
        self.expected = read_hex(expected_path) if os.path.exists(expected_path) else None

    def tile_signed(self, tile):
        return (self.tiles[tile] >> 40) & 1 == 1

    def tile_address(self, tile):
        return self.tiles[tile] & ((1 << 40) - 1)

    def block_texels(self, tile, block):
        return block_texels(self.pixels[tile * 256:(tile + 1) * 256], block)

    def expected_block(self, tile, config, block):
        return self.expected[(tile * len(self.configs) + config) * 16 + block]


def pixel_channels(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF)


def block_texels(tile_pixels, block):
    bx = block % 4
    by = block // 4
    texels = []
    for i in range(16):
        row = 4 * by + i // 4
        column = 4 * bx + i % 4
        texels.append(pixel_channels(tile_pixels[16 * row + column]))
    return texels


def block_address(tile_address, block):
    return tile_address + 16 * block


def candidate_words(search):
    """cand_endpt and cand_index bus words of a scored search (E2, E3 zero for one region)."""
    endpoints = search.quantized[MODES[search.mode][1]]
    endpt = 0
    for e, endpoint in enumerate(endpoints):
        for c in range(3):
            endpt |= (endpoint[c] & 0xFFFF) << ((3 * e + c) * 16)
    index = 0
    for texel, value in enumerate(search.indices):
        index |= value << (4 * texel)
    return endpt, index


# debug output

def triple(values, width=6):
    return "(" + ", ".join("%*d" % (width, v) for v in values) + ")"


def dump_search(search, values, out):
    if search.region_count == 1:
        out.write("one-region search\n")
    else:
        state = "enabled" if search.partition_enabled else "disabled"
        out.write("partition %d (tile %d, %s)\n" % (search.partition, search.partition // 4, state))
    for r, region in enumerate(search.regions):
        out.write("  region %d texels %s anchor %d\n" % (r, region.members, region.anchor))
        out.write("    lo %s hi %s\n" % (triple(region.lo), triple(region.hi)))
        out.write("    swap sum %d -> %s\n" % (region.swap_sum,
                                              "swap (A = hi)" if region.swapped else "keep (A = lo)"))
    for precision, endpoints in sorted(search.quantized.items()):
        out.write("  p %2d: %s\n" % (precision, " ".join(triple(e) for e in endpoints)))
    fits = " ".join("%d:%s%s" % (mode, "fit" if search.fits[mode] else "over",
                                 "" if search.enabled[mode] else "(off)")
                    for mode in search.fits)
    out.write("  modes %s\n" % fits)
    if search.mode is None:
        out.write("  no candidate\n")
        return
    out.write("  chosen mode %d\n" % search.mode)
    for r, region in enumerate(search.regions):
        out.write("  region %d A' %s B' %s L %d\n" % (r, triple(region.ua), triple(region.ub),
                                                    region.length))
        out.write("    palette %s\n" % " ".join(triple(p) for p in region.palette))
        out.write("    thresholds (2k+1)L %s\n" % region.thresholds)
    out.write("  texel  value                     2NP          raw idx\n")
    count = 7 if search.region_count == 2 else 15
    for texel in range(16):
        out.write("  %5d  %s  %14d  %3d %3d\n" % (
            texel, triple(values[texel]), 2 * count * search.projections[texel],
            search.raw_indices[texel], search.indices[texel]))
    if search.anchor_fixed:
        out.write("  anchor fix on texel %s\n" % search.anchor_fixed)
    out.write("  err %d\n" % search.err)
    endpt, index = candidate_words(search)
    out.write("  candidate err %011x mode %d part %d endpt %048x index %016x\n" % (
        search.err, search.mode, search.partition, endpt, index))


def dump_block(texels, signed, config, out):
    result = encode_block(texels, signed, config, keep_searches=True)
    out.write("format %s\n" % ("signed" if signed else "unsigned"))
    out.write("texels (R, G, B halves) -> mapped values\n")
    for i, texel in enumerate(texels):
        out.write("  %2d %04x %04x %04x -> %s\n" % ((i,) + tuple(texel) + (triple(result.values[i]),)))
    for search in result.searches:
        dump_search(search, result.values, out)
    out.write("winner mode %d partition %d err %d\n" % (result.mode, result.partition, result.err))
    out.write("block %032x\n" % result.block)
    return result


def dump_decoded(block, signed, out):
    decoded = decode_block(block, signed)
    if decoded.mode is None:
        out.write("reserved mode, decodes to zero\n")
        return decoded
    out.write("mode %d partition %d\n" % (decoded.mode, decoded.partition))
    for e, endpoint in enumerate(decoded.endpoints):
        out.write("  E%d q %s u %s\n" % (e, triple(endpoint), triple(decoded.unquantized[e])))
    for texel in range(16):
        out.write("  %2d index %2d palette %s half %s\n" % (
            texel, decoded.indices[texel], triple(decoded.palette_values[texel]),
            " ".join("%04x" % h for h in decoded.halves[texel])))
    return decoded


def main(argv=None):
    parser = argparse.ArgumentParser(description="Featherback-BCE reference model")
    parser.add_argument("--cases", help="directory of the test case files")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="every search step of one block")
    dump.add_argument("--tile", type=int)
    dump.add_argument("--config", type=int, default=0)
    dump.add_argument("--block", type=int)
    dump.add_argument("--texels", nargs=16, metavar="WORD",
                      help="16 pix_data words in hex instead of a committed block")
    dump.add_argument("--signed", action="store_true", help="format of --texels")
    encode = commands.add_parser("encode", help="the 16 blocks of one tile, with addresses")
    encode.add_argument("--tile", type=int, required=True)
    encode.add_argument("--config", type=int, default=0)
    decode = commands.add_parser("decode", help="decode one 128-bit block given in hex")
    decode.add_argument("block")
    decode.add_argument("--signed", action="store_true")
    ring = commands.add_parser("ring", help="ring vector of a configuration, field by field")
    ring.add_argument("--config", type=int, default=0)
    args = parser.parse_args(argv)
    out = sys.stdout

    if args.command == "decode":
        dump_decoded(int(args.block, 16), args.signed, out)
        return 0

    cases = Cases(args.cases)
    config = Config.from_vector(cases.configs[args.config])
    if args.command == "ring":
        out.write("V %056x\n" % config.vector())
        out.write("top modes %s weights %s\n" % (format(config.top.modes, "04b"), config.top.weights))
        for k, tile in enumerate(config.tiles):
            out.write("tile %d partitions %s modes %s weights %s\n" % (
                k, format(tile.partitions, "04b"), format(tile.modes, "010b"), tile.weights))
        return 0

    if args.command == "dump" and args.texels:
        texels = [pixel_channels(int(word, 16)) for word in args.texels]
        dump_block(texels, args.signed, config, out)
        return 0
    if args.tile is None or (args.command == "dump" and args.block is None):
        parser.error("--tile and --block, or --texels, are required")

    signed = cases.tile_signed(args.tile)
    if args.command == "dump":
        out.write("tile %d config %d block %d address %010x\n" % (
            args.tile, args.config, args.block,
            block_address(cases.tile_address(args.tile), args.block)))
        result = dump_block(cases.block_texels(args.tile, args.block), signed, config, out)
        if cases.expected is not None:
            expected = cases.expected_block(args.tile, args.config, args.block)
            out.write("expected %032x %s\n" % (expected,
                                               "match" if expected == result.block else "MISMATCH"))
        return 0

    for block in range(16):
        result = encode_block(cases.block_texels(args.tile, block), signed, config)
        out.write("%2d %010x %032x mode %2d partition %2d err %d\n" % (
            block, block_address(cases.tile_address(args.tile), block), result.block,
            result.mode, result.partition, result.err))
    return 0


if __name__ == "__main__":
    sys.exit(main())
