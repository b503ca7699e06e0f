#!/usr/bin/env python3
"""Carry cases for the plane evaluators"""

import argparse
import random
import sys

SAMPLES = 64
BLOCKS = 16
STEP = 1 << 16
ROUND = 0x8000
FUNC_ALWAYS = 7
CLEAR = 0x8000


def line_samples(family, value):
    """Samples of a block on one diagonal (y - x = value) or anti-diagonal (x + y = value)"""
    samples = []
    for s in range(SAMPLES):
        x, y = s % 8, s // 8
        if (family == "main" and y - x == value) or (family == "anti" and x + y == value):
            samples.append(s)
    return samples


def long_lines(family):
    """Lines of four samples or more"""
    values = range(-4, 5) if family == "main" else range(3, 12)
    return [(family, value) for value in values]


def mask_of(samples):
    mask = 0
    for s in samples:
        mask |= 1 << s
    return mask


def corner(block):
    return 8 * (block % 4), 8 * (block // 4)


def exact_sum(plane, x, y):
    """Sum of the depth formula before the shift, 40-bit signed"""
    z0, dzdx, dzdy = plane
    signed = lambda value: value - (1 << 32) if value & (1 << 31) else value
    return z0 + signed(dzdx) * x + signed(dzdy) * y + ROUND


def depth_of(plane, x, y):
    return min(max(exact_sum(plane, x, y) >> 16, 0), 65535)


# A sum exactly on a step returns one depth less for any loss, however small,
# and a sum one unit below a step one depth more for any gain, so an evaluator
# that drops or adds a carry in any column returns another depth there.
def line_plane(rng, block, family, anchor, high):
    """Plane whose sum sits on a step along the line through ANCHOR"""
    cx, cy = corner(block)
    x, y = cx + anchor % 8, cy + anchor // 8
    fraction_x = rng.randrange(1, STEP)
    if family == "main":
        fraction_y = (STEP - fraction_x) % STEP
    elif family == "anti":
        fraction_y = fraction_x
    else:
        fraction_y = rng.randrange(1, STEP)
    dzdx = rng.randrange(-90, 91) * STEP + fraction_x
    dzdy = rng.randrange(-90, 91) * STEP + fraction_y
    depth = rng.randrange(6000, 59001)
    z0 = depth * STEP - dzdx * x - dzdy * y - ROUND + (STEP - 1 if high else 0)
    plane = (z0, dzdx & 0xFFFFFFFF, dzdy & 0xFFFFFFFF)
    if not 0 <= z0 < 1 << 32:
        raise ValueError(f"z0 {z0} out of range for block {block}")
    return plane


def check_line(plane, block, samples, high):
    """Hold the plane to its intent: on the step, inside 40 bits, no clamp"""
    cx, cy = corner(block)
    for s in samples:
        total = exact_sum(plane, cx + s % 8, cy + s // 8)
        if total % STEP != (STEP - 1 if high else 0):
            raise ValueError(f"block {block} sample {s}: sum {total:#x} is off its step")
        if not -(1 << 39) <= total < 1 << 39:
            raise ValueError(f"block {block} sample {s}: sum {total:#x} overflows 40 bits")
        if not 0 < total >> 16 < 65535:
            raise ValueError(f"block {block} sample {s}: depth {total >> 16} clamps")


# Each block takes four slot planes and a fifth that wins one sample, so that
# the block goes raw and the stored evaluator writes every other depth. Two raw
# records along lines of the other family then write their own depths.
def screen_tile(rng, tile, next_id, lines):
    """Commands of one screen tile, and the next free plane ID"""
    commands = [f"note screen tile {tile}"]
    block_records = []
    for block in range(BLOCKS):
        family = "main" if (tile + block) % 2 == 0 else "anti"
        other = "anti" if family == "main" else "main"
        slot_lines = rng.sample(long_lines(family), 4)
        raw_lines = rng.sample(long_lines(other), 2)
        on_lines = set()
        for line in slot_lines:
            on_lines.update(line_samples(*line))
        fifth = rng.choice([s for s in range(SAMPLES) if s not in on_lines])

        # slot planes: the first covers the block, the others their own line
        records = []
        for index, line in enumerate(slot_lines):
            samples = line_samples(*line)
            high = rng.random() < 0.5
            plane = line_plane(rng, block, line[0], samples[0], high)
            check_line(plane, block, samples, high)
            mask = (1 << SAMPLES) - 1 if index == 0 else mask_of(samples)
            records.append((plane, mask, 0))
            lines += len(samples)

        # fifth plane on one sample, then raw records along lines
        high = rng.random() < 0.5
        plane = line_plane(rng, block, "single", fifth, high)
        check_line(plane, block, [fifth], high)
        records.append((plane, 1 << fifth, 0))
        for index, line in enumerate(raw_lines):
            samples = line_samples(*line)
            high = rng.random() < 0.5
            plane = line_plane(rng, block, line[0], samples[0], high)
            check_line(plane, block, samples, high)
            records.append((plane, mask_of(samples), 1 if index == 1 else 0))
            lines += len(samples)

        commands.append(f"leaves {block} raw")
        block_records.append(records)

    # records in rounds over the blocks, so that every tile has work
    for round_index in range(len(block_records[0])):
        for block, records in enumerate(block_records):
            (z0, dzdx, dzdy), mask, eot = records[round_index]
            commands.append(f"setup {next_id} {z0:08x} {dzdx:08x} {dzdy:08x}")
            commands.append(f"record {next_id} {block} {mask:016x} {eot}")
            next_id = (next_id + 1) % 128
    commands.append("drain")
    return commands, next_id, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # header, settings and screen tiles
    text = [
        "# Carry cases of the plane evaluators, read by the testbench run +test=carries.",
        f"# Generated by scripts/carry_cases.py --tiles {arguments.tiles} --seed {arguments.seed}; do not edit.",
        "# Commands as in tests/cases/hazards.txt.",
        "",
        f"ring {CLEAR:04x}000{FUNC_ALWAYS:x}",
        "settle",
    ]
    next_id = 0
    lines = 0
    for tile in range(arguments.tiles):
        commands, next_id, lines = screen_tile(rng, tile, next_id, lines)
        text += [""] + commands
    with open(arguments.output, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"carry_cases: {arguments.tiles} screen tiles, {lines} samples on a step, written to {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
