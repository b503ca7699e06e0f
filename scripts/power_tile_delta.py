#!/usr/bin/env python3
"""Where the reuse check's power goes in the tile

Compares release 1.4's routed tile with the reuse-check ECO's, each with
its own bench activity over the full-load window, its own SPEF and the same
typical libraries (scripts/power_tile_dump.tcl). The delta splits into the
cells that the ECO added, by name class, and the change in the cells that
both tiles have, whose switching power follows the capacitance of the nets
that they drive. Nets are split into those that the ECO gave a new load
(the compare's taps), clock nets, and the rest.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import read_netlist  # noqa: E402


def fail(message):
    print(f"power delta: FAIL {message}", flush=True)
    sys.exit(1)


def read_dump(path):
    cells = {}
    total = None
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words[0] == "total":
                total = float(words[1])
                continue
            if len(words) != 6:
                fail(f"{path}: unread line: {line.strip()}")
            name, master = words[:2]
            cells[name] = (master, *map(float, words[2:]))
    if total is None or not cells:
        fail(f"{path}: no total or no cells")
    summed = sum(cell[4] for cell in cells.values())
    if abs(summed - total) > 1e-3 * total:
        fail(f"{path}: cells add up to {summed:.6e} W, the report's total is {total:.6e} W")
    return total, cells


def read_spef(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                fail(f"{path}: capacitance unit is not 1 PF")
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1])] = float(words[2])
    if not caps:
        fail(f"{path}: no nets")
    return caps


def cell_class(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("eco_"):
        return "compare logic (patch)"
    if name.startswith("u_reuse_check."):
        return "reuse check registers and gate"
    if re.match(r"^(hold|rebuffer|load_slew)\d+", name):
        return "repair buffers"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    for side in ("base", "eco"):
        parser.add_argument(f"--{side}-dump", required=True)
        parser.add_argument(f"--{side}-spef", required=True)
    parser.add_argument("--eco-netlist", required=True)
    args = parser.parse_args()

    base_total, base = read_dump(args.base_dump)
    eco_total, eco = read_dump(args.eco_dump)
    missing = [name for name in base if name not in eco]
    if missing:
        fail(f"{len(missing)} cells of release 1.4's tile are not in the ECO's, first {missing[0]}")
    base_caps = read_spef(args.base_spef)
    eco_caps = read_spef(args.eco_spef)

    _, instances = read_netlist(args.eco_netlist, "zru_tile")
    new_cells = set(eco) - set(base)
    unknown = [name.replace("\\", "") for name in new_cells if name not in instances]
    if len(unknown) == len(new_cells) and new_cells:
        fail("no added cell of the dump is in the ECO's netlist")
    tapped = set()
    for name, (master, pins) in instances.items():
        if name in new_cells:
            tapped.update(pins.values())

    print("power delta: full-load power of one tile, release 1.4 against the reuse-check ECO")
    print(f"  release 1.4 {base_total * 1e3:8.4f} mW, ECO {eco_total * 1e3:8.4f} mW, "
          f"delta {(eco_total - base_total) * 1e6:+8.1f} uW")
    print(f"FIGURE power_tile_base_mw {base_total * 1e3:.4f}")
    print(f"FIGURE power_tile_eco_mw {eco_total * 1e3:.4f}")
    print(f"FIGURE power_tile_delta_uw {(eco_total - base_total) * 1e6:.1f}")

    added = defaultdict(lambda: [0, 0.0])
    for name in new_cells:
        group = added[cell_class(name, eco[name][0])]
        group[0] += 1
        group[1] += eco[name][4]
    print("  cells that the ECO added:")
    for group, (count, power) in sorted(added.items(), key=lambda item: -item[1][1]):
        print(f"    {group:32s} {count:6d} cells {power * 1e6:8.1f} uW")

    changed = defaultdict(float)
    for name, (master, internal, switching, leakage, total) in base.items():
        kind = "clock tree" if name.startswith("clkbuf_") or master.startswith("ICG") else "other cells"
        changed[kind] += eco[name][4] - total
    print("  change in the cells of release 1.4:")
    for kind, power in sorted(changed.items()):
        print(f"    {kind:32s} {power * 1e6:+8.1f} uW")

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for net, cap in base_caps.items():
        if net not in eco_caps:
            continue
        if net in tapped:
            kind = "taps: nets the ECO gave a load"
        elif net.startswith("clknet_") or net == "clk":
            kind = "clock nets"
        else:
            kind = "other nets"
        groups[kind][0] += 1
        groups[kind][1] += cap
        groups[kind][2] += eco_caps[net]
    print("  capacitance of the nets of release 1.4:")
    for kind, (count, before, after) in sorted(groups.items()):
        print(f"    {kind:32s} {count:6d} nets {before:8.3f} pF -> {after:8.3f} pF")
        key = kind.split()[0].rstrip(":")
        print(f"FIGURE power_tile_{key}_nets_pf {before:.3f} {after:.3f}")


if __name__ == "__main__":
    main()
