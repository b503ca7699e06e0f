#!/usr/bin/env python3
"""Plane-table and register counts of the bench windows, by unit."""

import argparse
import re
import sys

UNITS = [
    ("link_input", r"\.u_link_in\."),
    ("drain_buffers", r"\.u_wb_stage_\d\.u_(north|south)_buffer\."),
    ("feeder_{}", r"\.u_feeder_(\d)\."),
    ("wb_stage_{}", r"\.u_wb_stage_(\d)\."),
    ("output_stage", r"\.u_wb_out\."),
    ("ring_node", r"\.u_ring_node\."),
    ("other", r"\.dut\.u_counts\."),
]
ORDER = ["link_input"] + [f"feeder_{column}" for column in range(4)] + \
    [f"wb_stage_{column}" for column in range(4)] + ["drain_buffers", "output_stage", "ring_node", "other"]
PLANE_KEYS = ["records", "reads", "reads_same_as_last", "reads_same_no_write_at_all", "reads_in_last_1",
              "reads_in_last_2", "reads_in_last_4", "reads_in_last_8", "reads_in_last_16", "reads_in_last_32",
              "reads_in_last_64", "forwards", "writes", "writes_same_coefficients"]
REGISTER = re.compile(r"^REGISTER (\S+) (free|gated) (\d+) (\d+) (\d+)$")
PLANE = re.compile(r"^PLANE (\w+) (\d+)$")


def unit_of(path):
    for name, pattern in UNITS:
        match = re.search(pattern, path)
        if match:
            return name.format(*match.groups()[:1])
    return None


def read_window(path):
    plane = {}
    units = {name: {"flops": 0, "gated_flops": 0, "edges": 0, "unchanged": 0, "free_edges": 0,
                    "free_unchanged": 0} for name in ORDER}
    groups = []
    with open(path) as log:
        lines = log.read().splitlines()
    if not lines or lines[-1] != "BENCH PASS":
        raise SystemExit(f"counts: {path} does not end in BENCH PASS")
    for line in lines:
        if line.startswith("REGISTER"):
            match = REGISTER.match(line)
            if not match:
                raise SystemExit(f"counts: cannot read line of {path}: {line}")
            path_name, clocking, width, edges, unchanged = match.groups()
            unit = unit_of(path_name)
            if unit not in units:
                raise SystemExit(f"counts: register group {path_name} has no unit")
            totals = units[unit]
            totals["flops"] += int(width)
            totals["edges"] += int(edges)
            totals["unchanged"] += int(unchanged)
            if clocking == "gated":
                totals["gated_flops"] += int(width)
            else:
                totals["free_edges"] += int(edges)
                totals["free_unchanged"] += int(unchanged)
            groups.append((unit, path_name.split(".u_counts.")[-1], clocking, int(width), int(edges),
                           int(unchanged)))
        elif line.startswith("PLANE"):
            match = PLANE.match(line)
            if not match:
                raise SystemExit(f"counts: cannot read line of {path}: {line}")
            plane[match.group(1)] = int(match.group(2))
    missing = [key for key in PLANE_KEYS if key not in plane]
    if missing:
        raise SystemExit(f"counts: {path} has no plane-table count {missing[0]}")
    empty = [name for name in ORDER if units[name]["flops"] == 0]
    if empty:
        raise SystemExit(f"counts: {path} has no register group in {empty[0]}")
    return plane, units, groups


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("windows", nargs="+", metavar="WINDOW=LOG")
    parser.add_argument("--groups", action="store_true", help="print every register group")
    arguments = parser.parse_args()

    failures = 0
    for item in arguments.windows:
        window, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"counts: give WINDOW=LOG, not {item}")
        try:
            plane, units, groups = read_window(path)
        except OSError as error:
            raise SystemExit(f"counts: no log for the {window} window: {error}")

        # plane table
        print(f"counts: {window} plane table, shares of the reads")
        reads = plane["reads"]
        figures = []
        for key in PLANE_KEYS:
            print(f"counts: {window:8} {key:28} {plane[key]:7d} {share(plane[key], reads):>7}")
            figures.append((key, plane[key]))
        if plane["reads_in_last_1"] != plane["reads_same_as_last"]:
            print(f"FAIL {window}: {plane['reads_in_last_1']} reads in the last one ID, "
                  f"{plane['reads_same_as_last']} equal to the last read")
            failures += 1
        if plane["records"] != plane["reads"] + plane["forwards"]:
            print(f"FAIL {window}: {plane['records']} records, {plane['reads']} reads and "
                  f"{plane['forwards']} forwards")
            failures += 1

        # registers by unit
        print(f"counts: {window} registers")
        print(f"counts: {window:8} {'unit':14} {'flops':>6} {'gated':>6} {'edges':>9} {'no change':>9} "
              f"{'share':>6} {'free edges':>10} {'no change':>9}")
        total = {key: 0 for key in units[ORDER[0]]}
        for name in ORDER:
            row = units[name]
            for key in total:
                total[key] += row[key]
            print(f"counts: {window:8} {name:14} {row['flops']:6d} {row['gated_flops']:6d} {row['edges']:9d} "
                  f"{row['unchanged']:9d} {share(row['unchanged'], row['edges']):>6} {row['free_edges']:10d} "
                  f"{row['free_unchanged']:9d}")
            for key in ("flops", "edges", "unchanged", "free_unchanged"):
                figures.append((f"{name}_{key}", row[key]))
        print(f"counts: {window:8} {'top':14} {total['flops']:6d} {total['gated_flops']:6d} {total['edges']:9d} "
              f"{total['unchanged']:9d} {share(total['unchanged'], total['edges']):>6} {total['free_edges']:10d} "
              f"{total['free_unchanged']:9d}")
        for key in ("flops", "edges", "unchanged", "free_edges", "free_unchanged"):
            figures.append((f"top_{key}", total[key]))
        for key, value in figures:
            print(f"FIGURE power_counts_{window}_{key} {value}")
        if arguments.groups:
            for unit, name, clocking, width, edges, unchanged in groups:
                print(f"counts: {window:8} {unit:14} {name:40} {clocking:5} {width:4d} {edges:9d} {unchanged:9d}")

    if failures:
        print(f"counts: {failures} checks failed")
        sys.exit(1)
    print(f"counts: {len(arguments.windows)} windows read")


if __name__ == "__main__":
    main()
