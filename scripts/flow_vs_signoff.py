#!/usr/bin/env python3
"""Set the flow's slack of each path end of the routed top beside sign-off's.

Reads the flow's setup and hold reports of every end (scripts/flow_vs_signoff.tcl,
in ps) and the slack of every end that the sign-off command's timing run of
the functional mode wrote at the slow and the fast corner (sta.tsv, in ns).
Groups the ends by the unit that captures them and prints, for each group,
the worst setup at the slow corner and the worst hold at the fast corner on
both sides. Exits 1 where a group's worst slack differs by more than the
tolerance, and 2 where an input is missing, a line can't be read, or the two
sides do not time the same ends.
"""

import argparse
import re
import sys

END_LINE = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$")
GROUP_LINE = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
SKIP_LINE = re.compile(r"^(|-+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$")

GROUPS = (
    ("drain buffers", r"^u_wb_stage_\d+\.u_(north|south)_buffer\."),
    ("writeback stages", r"^u_wb_stage_\d+\."),
    ("feeders", r"^u_feeder_\d+\."),
    ("tiles' pins", r"^u_tile_\d+/"),
    ("raw RAMs' pins", r"^u_raw_ram\w*/"),
    ("plane RAMs' pins", r"^u_plane_ram\w*/"),
    ("link input", r"^u_link_in\."),
    ("ring node", r"^u_ring_node\."),
    ("output stage", r"^u_wb_out\."),
    ("reset synchronizers", r"^u_\w*reset_sync\."),
    ("output ports", r"^[^/.]+$"),
)


def fail(message):
    print(f"compare: {message}")
    sys.exit(2)


def group_of(end):
    for name, pattern in GROUPS:
        if re.search(pattern, end):
            return name
    return "other"


def read_flow(path):
    """Slack in ps of each end of a report_checks -format end report."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        match = END_LINE.match(line.strip())
        if GROUP_LINE.match(line.strip()):
            continue
        if match:
            end = match.group(1).replace("\\", "")
            slack = float(match.group(4))
            slacks[end] = min(slack, slacks.get(end, slack))
        elif not SKIP_LINE.match(line.strip()):
            fail(f"{path}:{number}: unread line: {line!r}")
    if not slacks:
        fail(f"{path} holds no path end")
    return slacks


def read_signoff(path, delay):
    """Slack in ps of each end of sign-off's timing table, for max or min."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{path}:{number}: unread slack line: {line!r}")
        if fields[1] != delay:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: unread slack: {line!r}")
        end = fields[5].replace("\\", "")
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail(f"{path} holds no {delay} slack")
    return slacks


def worst_by_group(slacks):
    worst = {}
    for end, slack in slacks.items():
        group = group_of(end)
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-setup", required=True)
    parser.add_argument("--flow-hold", required=True)
    parser.add_argument("--signoff-slow", required=True, help="sign-off's sta.tsv at the slow corner")
    parser.add_argument("--signoff-fast", required=True, help="sign-off's sta.tsv at the fast corner")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    checks = (
        ("setup, SS", read_flow(args.flow_setup), read_signoff(args.signoff_slow, "max")),
        ("hold, FF", read_flow(args.flow_hold), read_signoff(args.signoff_fast, "min")),
    )
    misses = 0
    for title, flow, signoff in checks:
        only_flow = sorted(set(flow) - set(signoff))
        only_signoff = sorted(set(signoff) - set(flow))
        if only_flow or only_signoff:
            print(f"compare: {title}: {len(only_flow)} ends timed by the flow alone, "
                  f"{len(only_signoff)} by sign-off alone, such as "
                  f"{(only_flow + only_signoff)[:3]}")
            sys.exit(2)
        flow_worst = worst_by_group(flow)
        signoff_worst = worst_by_group(signoff)
        print(f"{title}: {len(flow)} ends")
        print(f"  {'group':<22} {'ends':>6} {'flow ps':>9} {'sign-off ps':>12} {'difference':>11}  sign-off's worst end")
        for group in sorted(flow_worst, key=lambda name: signoff_worst[name][0]):
            ends = sum(1 for end in flow if group_of(end) == group)
            flow_slack, flow_end = flow_worst[group]
            signoff_slack, end = signoff_worst[group]
            difference = flow_slack - signoff_slack
            verdict = "" if abs(difference) <= args.tolerance else "  MISS"
            misses += bool(verdict)
            print(f"  {group:<22} {ends:>6} {flow_slack:>9.1f} {signoff_slack:>12.1f} {difference:>+11.1f}  {end}{verdict}")
            if flow_end != end:
                print(f"  {'':<22} {'':>6} {'':>9} {signoff[flow_end]:>12.1f} {'':>11}  flow's worst: {flow_end}")
    if misses:
        print(f"compare: {misses} groups differ by more than {args.tolerance} ps")
        sys.exit(1)
    print(f"compare: every group within {args.tolerance} ps")


if __name__ == "__main__":
    main()
