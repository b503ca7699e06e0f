#!/usr/bin/env python3
"""Scan flush verdict from a shift simulation log."""

import argparse
import re
import sys

MIN_WINDOW = 64


def read_listing(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"scan: {path} line {number} cannot be read: {line.strip()}")
            chains[int(fields[0])] = (int(fields[1]), fields[2])
    if not chains:
        sys.exit(f"scan: no chains in {path}")
    return chains


def read_log(path):
    samples = []
    pattern = re.compile(r"^SCAN (\d+) ([01xzXZ]+) ([01xzXZ]+)$")
    with open(path) as log:
        for line in log:
            if not line.startswith("SCAN "):
                continue
            match = pattern.match(line.strip())
            if not match or int(match.group(1)) != len(samples):
                sys.exit(f"scan: cannot read log line: {line.strip()}")
            samples.append((match.group(2).lower(), match.group(3).lower()))
    if not samples:
        sys.exit(f"scan: no samples in {path}")
    return samples


def matches(driven, seen, delay, inverted):
    for cycle in range(delay, len(seen)):
        expected = driven[cycle - delay]
        if inverted:
            expected = "1" if expected == "0" else "0"
        if seen[cycle] != expected:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--chains", required=True, help="chain listing of the level")
    parser.add_argument("--tile-chains", help="chain listing of the tile, for the tiles' chains at the top")
    parser.add_argument("--tiles", type=int, default=0)
    parser.add_argument("--netlist", required=True, help="netlist of the level, whose scan flops the listing covers")
    arguments = parser.parse_args()

    expected = read_listing(arguments.chains)

    # Check that the listed chains hold every scan flop of the level but the
    # spare cells, which stand on no chain
    flops = 0
    spares = 0
    with open(arguments.netlist) as netlist:
        for line in netlist:
            if re.match(r"\s*SDF\w+_ASAP7_75t_\w+\s+spare_", line):
                spares += 1
            elif re.match(r"\s*SDF\w+_ASAP7_75t_\w+\s", line):
                flops += 1
    print(f"scan: {spares} spare scan flops left out")
    listed = sum(length for length, _ in expected.values())
    print(f"scan: {flops} scan flops in {arguments.netlist}, {listed} on the listed chains")
    if flops != listed:
        sys.exit(f"scan: the listing covers {listed} flops of {flops}")
    if arguments.tiles:
        tile = read_listing(arguments.tile_chains)
        for instance in range(arguments.tiles):
            for index, (length, clock) in tile.items():
                expected[instance * len(tile) + index] = (length, f"{clock} u_tile_{instance}")

    samples = read_log(arguments.log)
    width = len(samples[0][0])
    print(f"scan: {len(samples)} cycles of {width} chains from {arguments.log}")
    missing = sorted(set(range(width)) - set(expected))
    extra = sorted(set(expected) - set(range(width)))
    if missing or extra:
        sys.exit(f"scan: ports without a listed chain {missing[:8]}, listed chains without a port {extra[:8]}")

    failures = 0
    for chain in range(width):
        length, clock = expected[chain]
        position = width - 1 - chain
        driven = [sample[0][position] for sample in samples]
        seen = [sample[1][position] for sample in samples]
        inverted = length % 2 == 1
        if len(samples) - length < MIN_WINDOW:
            sys.exit(f"scan: {len(samples)} cycles leave too short a window for chain {chain} of {length}")
        if matches(driven, seen, length, inverted):
            print(f"chain {chain:3d} {clock:14s} length {length:3d} {'inverted' if inverted else 'true    '} pass")
            continue

        # Look for the delay and polarity that the chain shows instead
        found = "no delay or polarity matches"
        for delay in range(1, len(samples) - MIN_WINDOW):
            for polarity in (False, True):
                if matches(driven, seen, delay, polarity):
                    found = f"shifts in {delay} cycles, {'inverted' if polarity else 'true'}"
                    break
            else:
                continue
            break
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        print(f"chain {chain:3d} {clock:14s} length {length:3d} FAIL: {found}, {unknown} unknown samples")
        failures += 1

    print(f"FIGURE scan_chains_passed {width - failures} of {width}")
    if failures:
        print(f"scan: {failures} chains failed")
        sys.exit(1)
    print("scan: every chain shifts its listed length")


if __name__ == "__main__":
    main()
