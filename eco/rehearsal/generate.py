#!/usr/bin/env python3

import argparse
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, os.pardir, os.pardir)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
RELEASED_MODEL = os.path.join(ROOT, "model", "bce_model.py")
CHANGED_MODEL = os.path.join(ROOT, "build", "rehearsal", "model", "bce_model.py")

TILES_PER_CONFIG = 2
BLOCKS = 16
# every configuration must show the change in at least this many blocks
MIN_CHANGED_BLOCKS = 8


def load_model(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def directed_configs(model):
    """Partition 4k disabled in tiles 0 to 3 first, then in tiles 4 to 7, all else at its default."""
    configs = []
    for disabled in (range(0, 4), range(4, 8)):
        config = model.Config()
        for k in disabled:
            config.tiles[k].partitions = 0xE
        configs.append(config)
    return configs


def tile_blocks(model, cases, tile, config, first_index=None):
    """The released model has no block count, so it is given none."""
    signed = cases.tile_signed(tile)
    blocks = []
    for block in range(BLOCKS):
        count = {} if first_index is None else {"block_index": first_index + block}
        blocks.append(model.encode_block(cases.block_texels(tile, block), signed, config, **count).block)
    return blocks


def differences(first, second):
    return sum(1 for a, b in zip(first, second) if a != b)


def write_hex(path, comment, words, digits):
    with open(path, "w") as stream:
        stream.write("// %s\n" % comment)
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description="write the directed case of the ECO rehearsal")
    parser.add_argument("--model", default=CHANGED_MODEL, help="the changed model")
    parser.add_argument("--out", default=os.path.join(HERE, "case"))
    args = parser.parse_args()

    changed = load_model(args.model, "changed_model")
    released = load_model(RELEASED_MODEL, "released_model")
    cases = released.Cases(CASES_DIR)
    configs = (directed_configs(changed), directed_configs(released))

    # the locked tiles whose blocks the change alters most, in each configuration; a tile's blocks
    # keep their parity wherever it is sent, since a tile has an even number of them
    order = []
    for k in range(len(configs[0])):
        scores = [(differences(tile_blocks(changed, cases, tile, configs[0][k], 0),
                               tile_blocks(released, cases, tile, configs[1][k])), -tile)
                  for tile in range(len(cases.tiles)) if tile not in order]
        order.extend(-tile for score, tile in sorted(scores, reverse=True)[:TILES_PER_CONFIG])

    # blocks are counted from the compute reset in the order that they are sent
    pixels = []
    descriptors = []
    expected = []
    altered = [0] * len(configs[0])
    for position, tile in enumerate(order):
        k = position // TILES_PER_CONFIG
        pixels.extend(cases.pixels[tile * 256:(tile + 1) * 256])
        descriptors.append(cases.tiles[tile])
        new = tile_blocks(changed, cases, tile, configs[0][k], position * BLOCKS)
        old = tile_blocks(released, cases, tile, configs[1][k])
        expected.extend(new)
        altered[k] += differences(new, old)
    for k, count in enumerate(altered):
        if count < MIN_CHANGED_BLOCKS:
            raise RuntimeError("configuration %d changes only %d blocks" % (k, count))

    os.makedirs(args.out, exist_ok=True)
    generator = "written by eco/rehearsal/generate.py"
    write_hex(os.path.join(args.out, "pixels.hex"), generator + ", pix_data of tile n pixel m on line n*256+m",
              pixels, 16)
    write_hex(os.path.join(args.out, "tiles.hex"), generator + ", {signed, surface address[39:0]} a tile",
              descriptors, 11)
    write_hex(os.path.join(args.out, "configs.hex"), generator + ", ring vector V[223:0] a configuration",
              [config.vector() for config in configs[0]], 56)
    write_hex(os.path.join(args.out, "expected.hex"),
              generator + ", block b of the tile sent n-th on line n*16+b, changed model", expected, 32)

    print("tiles from the locked cases, in order: %s" % " ".join(str(tile) for tile in order))
    for k, count in enumerate(altered):
        print("configuration %d: %d of %d blocks differ from the released model"
              % (k, count, TILES_PER_CONFIG * BLOCKS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
