#!/usr/bin/env python3

import argparse
import bisect
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, os.pardir, os.pardir, os.pardir)
sys.path.insert(0, os.path.join(ROOT, "model"))

import bce_model as model  # noqa: E402

SEED = 0x57E9
SEARCH_TILES = 8
ATTEMPTS = 4000
SIGNED_MAX = 32764

# mapped value of every finite magnitude in the signed format, for the inverse map
SIGNED_VALUES = [model.map_half(magnitude, True) for magnitude in range(0x7BFF + 1)]


def half_for_value(t):
    position = bisect.bisect_left(SIGNED_VALUES, min(abs(t), SIGNED_MAX))
    if position == len(SIGNED_VALUES) or SIGNED_VALUES[position] != abs(t):
        return None
    return (0x8000 if t < 0 else 0) | position


def value_for_code(rng, code, precision):
    """A mapped value that quantizes to code, taken where a half lands exactly."""
    shift = 16 - precision
    low = code << shift if code >= 0 else -(((-code) + 1) << shift) + 1
    high = ((code + 1) << shift) - 1 if code >= 0 else -((-code) << shift)
    if code == 0:
        low = -((1 << shift) - 1)
    for _ in range(64):
        t = rng.randint(low, high)
        half = half_for_value(t)
        if half is not None and model.quantize(t, precision, True) == code:
            return t, half
    return None


# Block b of search tile k: partition 4k + b mod 4 wins, and its endpoint e, channel c quantizes
# to a negative code with one bit set. Blocks 0 to 11 take every endpoint and channel at code -32,
# blocks 12 to 15 one endpoint each at a higher bit.
def block_target(tile, block):
    partition = 4 * tile + block % 4
    if block < 12:
        return partition, block // 3, block % 3, 5
    return partition, block - 12, (tile + block) % 3, 6 + block % 3


def craft_block(rng, target):
    partition, endpoint, channel, bit = target
    mask = model.PARTITION_MASKS[partition]
    anchor = (0, model.ANCHOR_REGION_1[partition])
    members = [[i for i in range(16) if not (mask >> i) & 1], [i for i in range(16) if (mask >> i) & 1]]
    modes = [mode for mode in model.TWO_REGION_ORDER
             if model.MODES[mode][3] and model.MODES[mode][1] - 2 >= bit]
    for _ in range(ATTEMPTS):
        mode = rng.choice(modes)
        precision = model.MODES[mode][1]
        widths = model.MODES[mode][2]
        largest = (1 << (precision - 1)) - 1

        # quantized endpoints with each region's A below its B in every channel
        codes = [[0] * 3 for _ in range(4)]
        codes[endpoint][channel] = -(1 << bit)
        for c in range(3):
            limit = 1 << (widths[c] - 1)
            if c == channel:
                base = codes[endpoint][c] - (rng.randint(-limit + 1, limit - 1) if endpoint else 0)
            else:
                base = rng.randint(-largest, largest)
            values = [base] + [base + rng.randint(-limit, limit - 1) for _ in range(3)]
            if c == channel:
                values[endpoint] = codes[endpoint][c]
            for e in range(4):
                codes[e][c] = values[e]
        if any(abs(q) > largest for e in range(4) for q in codes[e]):
            continue
        if any(codes[2 * r][c] >= codes[2 * r + 1][c] for r in range(2) for c in range(3)):
            continue

        points = []
        for e in range(4):
            point = [value_for_code(rng, codes[e][c], precision) for c in range(3)]
            if any(p is None for p in point):
                break
            points.append(point)
        if len(points) < 4:
            continue

        texels = [None] * 16
        for r in range(2):
            ends = [points[2 * r], points[2 * r + 1]]
            for i in members[r]:
                side = 0 if i == anchor[r] else rng.randint(0, 1)
                texels[i] = tuple(ends[side][c][1] for c in range(3))
            if all(texels[i] == texels[anchor[r]] for i in members[r]):
                far = next(i for i in members[r] if i != anchor[r])
                texels[far] = tuple(ends[1][c][1] for c in range(3))

        result = model.encode_block(texels, True, model.uniform_config())
        if result.partition != partition or result.mode > 10:
            continue
        if result.endpoints[endpoint][channel] != -(1 << bit):
            continue
        return texels, result
    raise RuntimeError("no block found for partition %d endpoint %d channel %d" % target[:3])


def write_hex(path, comment, words, digits):
    with open(path, "w") as stream:
        stream.write("// %s\n" % comment)
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description="write the signed quantization step cases")
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()
    start = time.time()
    rng = random.Random(SEED)
    generator = "written by tests/cases/steps/generate.py"

    # each tile holds 16 blocks side by side, block b at rows 4*(b/4) and columns 4*(b%4)
    pixels = []
    modes = []
    for tile in range(SEARCH_TILES):
        blocks = [craft_block(rng, block_target(tile, b)) for b in range(16)]
        modes.extend(result.mode for texels, result in blocks)
        picture = [[None] * 16 for _ in range(16)]
        for b, (texels, result) in enumerate(blocks):
            for i, texel in enumerate(texels):
                picture[4 * (b // 4) + i // 4][4 * (b % 4) + i % 4] = texel
        for row in picture:
            for red, green, blue in row:
                pixels.append(red | green << 16 | blue << 32)

    addresses = [(0xE0_0000_0000 + tile * 0x100) for tile in range(SEARCH_TILES)]
    descriptors = [1 << 40 | address for address in addresses]

    configs = model.case_configs()
    expected = []
    for tile in range(SEARCH_TILES):
        for config in configs:
            for block in range(16):
                texels = model.block_texels(pixels[tile * 256:(tile + 1) * 256], block)
                expected.append(model.encode_block(texels, True, config).block)

    write_hex(os.path.join(args.out, "pixels.hex"), generator + ", pix_data of tile n pixel m on line n*256+m",
              pixels, 16)
    write_hex(os.path.join(args.out, "tiles.hex"), generator + ", {signed, surface address[39:0]} a tile",
              descriptors, 11)
    write_hex(os.path.join(args.out, "expected.hex"),
              generator + ", block of tile n, configuration k, block b on line (n*6+k)*16+b",
              expected, 32)
    print("generation took %.1f s" % (time.time() - start))
    print("modes won under configuration 0: %s" % " ".join(str(m) for m in modes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
