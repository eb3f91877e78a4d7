import copy
import filecmp
import os
import random
import subprocess
import sys

import pytest
import texture2ddecoder

import bce_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CASE_FILES = ("pixels.hex", "tiles.hex", "configs.hex", "expected.hex")


@pytest.fixture(scope="module")
def cases():
    return model.Cases(CASES_DIR)


@pytest.fixture(scope="module")
def encodings(cases):
    configs = [model.Config.from_vector(vector) for vector in cases.configs]
    results = {}
    for tile in range(len(cases.tiles)):
        for k, config in enumerate(configs):
            for block in range(16):
                results[(tile, k, block)] = model.encode_block(
                    cases.block_texels(tile, block), cases.tile_signed(tile), config)
    return results


# hand-checked unit values

def test_map_unsigned():
    assert model.map_half(0x3C00, False) == 31710
    assert model.map_half(0x0001, False) == 2
    assert model.map_half(0x7BFF, False) == 65530
    assert model.map_half(0x7C00, False) == 65530
    assert model.map_half(0x7E00, False) == 0
    assert model.map_half(0xBC00, False) == 0
    assert model.map_half(0x8000, False) == 0
    assert model.map_half(0xFC00, False) == 0


def test_map_signed():
    assert model.map_half(0x3C00, True) == 15855
    assert model.map_half(0xBC00, True) == -15855
    assert model.map_half(0x7C00, True) == 32764
    assert model.map_half(0xFC00, True) == -32764
    assert model.map_half(0xFE00, True) == 0
    assert model.map_half(0x8000, True) == 0
    assert model.map_half(0x8001, True) == -1


def test_quantize():
    assert model.quantize(31710, 10, False) == 495
    assert model.quantize(65530, 6, False) == 63
    assert model.quantize(31710, 16, False) == 31710
    assert model.quantize(-15855, 11, True) == -495
    assert model.quantize(-31, 11, True) == 0
    assert model.quantize(32764, 11, True) == 1023


def test_unquantize():
    assert model.unquantize(495, 10, False) == 31712
    assert model.unquantize(0, 10, False) == 0
    assert model.unquantize(1023, 10, False) == 0xFFFF
    assert model.unquantize(12345, 16, False) == 12345
    assert model.unquantize(-495, 11, True) == -15856
    assert model.unquantize(1023, 11, True) == 0x7FFF
    assert model.unquantize(-1023, 11, True) == -0x7FFF
    assert model.unquantize(-1, 10, True) == -96


def test_palette_and_final_scaling():
    assert model.interpolate(100, 740, 9) == 190
    assert model.interpolate(-100, -740, 9) == -190
    assert model.final_half(31712, False) == 0x3C00
    assert model.final_half(15856, True) == 0x3C00
    assert model.final_half(-15856, True) == 0xBC00


def test_rounded_projection():
    index, projection = model.select_index([(32, 0, 0)], 0, (0, 0, 0), (64, 0, 0), 4096, 15)
    assert (index, projection) == (8, 2048)
    index, projection = model.select_index([(31, 0, 0)], 0, (0, 0, 0), (64, 0, 0), 4096, 15)
    assert index == 7
    assert model.select_index([(9, 9, 9)], 0, (5, 5, 5), (5, 5, 5), 0, 7)[0] == 0


def test_default_ring_vector(cases):
    vector = model.Config().vector()
    assert vector & 0xFFFF == 0x111F
    for k in range(8):
        assert (vector >> (16 + 26 * k)) & 0x3FFFFFF == 0x447FFF
    assert cases.configs[0] == vector


def test_pack_mode_11_by_hand():
    block = model.pack_block(11, 0, [[1, 2, 3], [4, 5, 6]], [0] * 16)
    expected = 0x03 | 1 << 5 | 1 << 16 | 3 << 25 | 1 << 37 | 5 << 45 | 3 << 56
    assert block == expected


def test_signed_decode_by_hand():
    block = model.pack_block(11, 0, [[-1, 0, 1], [0, 0, 0]], [0] * 16)
    decoded = model.decode_block(block, True)
    assert decoded.endpoints[0] == [-1, 0, 1]
    assert decoded.palette_values[0] == [-96, 0, 96]
    assert decoded.halves[0] == [0x805D, 0, 0x005D]


def test_layouts_cover_every_field():
    for mode, layout in model.LAYOUTS.items():
        regions = model.MODES[mode][0]
        seen = {}
        for endpoint, channel, bit in layout:
            seen.setdefault((endpoint, channel), []).append(bit)
        assert len(seen) == 6 * regions
        for (endpoint, channel), bits in seen.items():
            assert sorted(bits) == list(range(model.field_width(mode, endpoint, channel)))
        assert model.MODE_FIELDS[mode][1] + len(layout) == model.header_bits(mode)


# committed cases

def test_case_files_format(cases):
    for name in CASE_FILES:
        with open(os.path.join(CASES_DIR, name)) as stream:
            assert stream.readline().startswith("// written by tests/cases/generate.py")
    assert len(cases.pixels) == 24 * 256
    assert len(cases.tiles) == 24
    assert len(cases.configs) == 6
    assert len(cases.expected) == 24 * 6 * 16
    addresses = [cases.tile_address(n) for n in range(24)]
    assert len(set(addresses)) == 24
    assert all(address % 256 == 0 for address in addresses)
    assert sum(cases.tile_signed(n) for n in range(24)) == 8


def test_cases_are_regenerated_exactly(tmp_path):
    generator = os.path.join(CASES_DIR, "generate.py")
    subprocess.run([sys.executable, generator, "--out", str(tmp_path)], check=True,
                   stdout=subprocess.DEVNULL)
    for name in CASE_FILES:
        assert filecmp.cmp(os.path.join(CASES_DIR, name), str(tmp_path / name), shallow=False), name


def test_every_mode_wins_under_default(encodings):
    modes = {result.mode for (tile, k, block), result in encodings.items() if k == 0}
    assert modes == set(range(1, 15))
    partitions = {result.partition for (tile, k, block), result in encodings.items()
                  if k == 0 and result.mode <= 10}
    assert partitions == set(range(32))
    fixed = set()
    for (tile, k, block), result in encodings.items():
        if k == 0:
            fixed.update((result.best.region_count, texel) for texel in result.best.anchor_fixed)
    assert fixed >= {(1, 0), (2, 0), (2, 2), (2, 8), (2, 15)}


def delta_limits(mode, channel):
    bits = model.MODES[mode][2][channel]
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def element_deltas(search, mode):
    """Quantized delta and carry of every endpoint against E0 at the mode's precision."""
    precision = model.MODES[mode][1]
    shift = 16 - precision
    endpoints = [search.regions[0].a, search.regions[0].b, search.regions[1].a, search.regions[1].b]
    quantized = search.quantized[precision]
    deltas = {}
    for e in (1, 2, 3):
        for c in range(3):
            value = endpoints[e][c]
            carry = value < 0 and value % (1 << shift) != 0
            deltas[(e, c)] = (quantized[e][c] - quantized[0][c], carry)
    return deltas


def forced_error(values, signed, search, mode, weights):
    forced = model.Search(search.partition, 2)
    forced.regions = [copy.copy(region) for region in search.regions]
    forced.quantized = search.quantized
    forced.mode = mode
    model.score(forced, values, signed, weights)
    return forced.err


@pytest.fixture(scope="module")
def range_hits(cases):
    """Deltas at or one past a bound of modes 4 to 6 in blocks that they win or decide."""
    config = model.Config.from_vector(cases.configs[0])
    hits = set()
    for tile in range(len(cases.tiles)):
        signed = cases.tile_signed(tile)
        for block in range(16):
            result = model.encode_block(cases.block_texels(tile, block), signed, config,
                                        keep_searches=True)
            for search in result.searches[1:]:
                for mode in (4, 5, 6):
                    earlier = model.TWO_REGION_ORDER[:model.TWO_REGION_ORDER.index(mode)]
                    if any(search.fits[m] for m in earlier):
                        continue
                    deltas = element_deltas(search, mode)
                    outside = [(e, c) for (e, c), (d, carry) in deltas.items()
                               if not delta_limits(mode, c)[0] <= d <= delta_limits(mode, c)[1]]
                    if not outside and result.best is search:
                        for (e, c), (d, carry) in deltas.items():
                            low, high = delta_limits(mode, c)
                            if d in (low, high):
                                hits.add((mode, "at", "low" if d == low else "high", carry, e, c, d))
                    elif len(outside) == 1:
                        e, c = outside[0]
                        d, carry = deltas[(e, c)]
                        weights = config.tile_for_partition(search.partition).weights
                        err = forced_error(result.values, signed, search, mode, weights)
                        if (err, mode, search.partition) < (result.err, result.mode, result.partition):
                            low, high = delta_limits(mode, c)
                            side = "over" if d in (low - 1, high + 1) else "far"
                            hits.add((mode, side, "low" if d < low else "high", carry, e, c, d))
    return hits


def test_deltas_meet_each_bound(range_hits):
    sides = {hit[:4] for hit in range_hits}
    for mode in (4, 5, 6):
        for status in ("at", "over"):
            for side in ("low", "high"):
                for carry in (False, True):
                    assert (mode, status, side, carry) in sides, (mode, status, side, carry)


def test_range_checks_see_every_endpoint(range_hits):
    elements = {(e, c) for e in (1, 2, 3) for c in range(3)}
    far = {(e, c) for mode, status, side, carry, e, c, d in range_hits
           if (mode, carry) == (5, True) and d <= -1024}
    assert far == elements
    over = {(e, c) for mode, status, side, carry, e, c, d in range_hits
            if (mode, status, side, carry) == (6, "over", "high", True)}
    assert over == elements


def test_signedness_changes_between_tiles(cases, encodings):
    """The last block before and the first block after a change of format depend on the format."""
    config = model.Config.from_vector(cases.configs[0])
    changes = 0
    for tile in range(len(cases.tiles) - 1):
        if cases.tile_signed(tile) == cases.tile_signed(tile + 1):
            continue
        changes += 1
        for n, block in ((tile, 15), (tile + 1, 0)):
            signed = cases.tile_signed(n)
            other = model.encode_block(cases.block_texels(n, block), not signed, config)
            assert other.block != encodings[(n, 0, block)].block, (n, block)
    assert changes >= 15


def block_problems(cases, encodings, tile, k, block, word):
    """Differences between a block word and what the model encodes and decodes."""
    problems = []
    result = encodings[(tile, k, block)]
    if word != result.block:
        problems.append("re-encoded block differs")
    decoded = model.decode_block(word, cases.tile_signed(tile))
    best = result.best
    if (decoded.mode, decoded.partition) != (best.mode, best.partition):
        problems.append("mode or partition differs")
        return problems
    if decoded.indices != best.indices:
        problems.append("indices differ")
    mask = model.PARTITION_MASKS[best.partition] if best.region_count == 2 else 0
    for texel in range(16):
        region = best.regions[(mask >> texel) & 1]
        if decoded.palette_values[texel] != region.palette[best.indices[texel]]:
            problems.append("palette value of texel %d differs" % texel)
    return problems


def test_expected_blocks_match_model(cases, encodings):
    failures = []
    for (tile, k, block) in encodings:
        word = cases.expected_block(tile, k, block)
        problems = block_problems(cases, encodings, tile, k, block, word)
        if problems:
            failures.append((tile, k, block, problems))
    assert failures == []


def test_flipped_bit_is_caught(cases, encodings):
    word = cases.expected_block(12, 0, 3)
    assert block_problems(cases, encodings, 12, 0, 3, word) == []
    for bit in (0, 40, 80, 127):
        assert block_problems(cases, encodings, 12, 0, 3, word ^ (1 << bit)) != []


# independent decoder

def wrapped_unquantize(q, precision, signed):
    """Unquantize as texture2ddecoder does.

    It saturates the unsigned value 2^(p-1) to 0xFFFF and leaves 2^p - 1 to the general formula,
    where the BC6H format description saturates 2^p - 1. Everything else agrees.
    """
    if signed or precision >= 15:
        return model.unquantize(q, precision, signed)
    if q == 0:
        return 0
    if q == 1 << (precision - 1):
        return 0xFFFF
    return ((q << 16) + 0x8000) >> precision


def to_byte(h):
    value = model.half_to_float(h)
    return round(min(max(value, 0.0), 1.0) * 255)


def model_bgra(block, layouts=None):
    saved = model.LAYOUTS
    if layouts is not None:
        model.LAYOUTS = layouts
    try:
        decoded = model.decode_block(block, False, wrapped_unquantize)
    finally:
        model.LAYOUTS = saved
    out = bytearray()
    for red, green, blue in decoded.halves:
        out += bytes((to_byte(blue), to_byte(green), to_byte(red), 255))
    return bytes(out)


def reference_bgra(block):
    return texture2ddecoder.decode_bc6(block.to_bytes(16, "little"), 4, 4)


def random_blocks(count_per_mode, seed=0x6C):
    rng = random.Random(seed)
    for mode, (value, width) in model.MODE_FIELDS.items():
        for _ in range(count_per_mode):
            yield mode, (rng.getrandbits(128) >> width << width) | value


def test_reference_decoder_differs_only_in_unquantize():
    block = model.pack_block(11, 0, [[512, 0, 0], [0, 0, 0]], [0] + list(range(1, 16)))
    spec = model.decode_block(block, False)
    wrapped = model.decode_block(block, False, wrapped_unquantize)
    assert spec.unquantized[0][0] == 32800 and wrapped.unquantized[0][0] == 0xFFFF
    assert model_bgra(block) == reference_bgra(block)


def test_expected_blocks_decode_alike(cases):
    failures = []
    for tile in range(len(cases.tiles)):
        if cases.tile_signed(tile):
            continue
        for k in range(len(cases.configs)):
            for block in range(16):
                word = cases.expected_block(tile, k, block)
                if model_bgra(word) != reference_bgra(word):
                    failures.append((tile, k, block))
    assert failures == []


def test_random_blocks_decode_alike():
    failures = [(mode, "%032x" % block) for mode, block in random_blocks(1000)
                if model_bgra(block) != reference_bgra(block)]
    assert failures == []


def test_layout_fault_is_caught():
    broken = dict(model.LAYOUTS)
    layout = list(broken[7])
    layout[0], layout[20] = layout[20], layout[0]
    broken[7] = layout
    caught = sum(model_bgra(block, broken) != reference_bgra(block)
                 for mode, block in random_blocks(50) if mode == 7)
    assert caught > 0
