#!/usr/bin/env python3
"""Verdicts and figures of the bench runs with bound assertions."""

import argparse
import re
import sys

TILES = 8
STAGES = 4
RAMS = 10
HOLDS = 36
CLOSE_CYCLES = 4
REQUESTS = 1
MESSAGES = {"gate": "gate check ", "feeder": "feeder check ", "ram": "ram clock check ", "hold": "hold check ",
            "request": "request check ", "operand": "operand check "}
FAILED_FIELD = {"gate": 1, "feeder": 1, "ram": 4, "hold": 4, "request": 2, "operand": 1}
GATE = re.compile(r"^ASSERT gate (\S+) checked (\d+) failed (\d+) closes (\d+) largest (-?\d+) "
                  r"drain_open (\d+) drain_largest (-?\d+)$")
FEEDER = re.compile(r"^ASSERT feeder (\S+) records (\d+) failed (\d+)$")
RAM = re.compile(r"^ASSERT ram (\S+) read_cycles (\d+) read_edges (\d+) write_cycles (\d+) write_edges (\d+) "
                 r"failed (\d+)$")
HOLD = re.compile(r"^ASSERT hold (\S+) width (\d+) compared (\d+) loads (\d+) holds (\d+) failed (\d+)$")
REQUEST = re.compile(r"^ASSERT request (\S+) causes (\d+) requests (\d+) failed (\d+)$")
OPERAND = re.compile(r"^ASSERT operand (\S+) compares (\d+) failed (\d+)$")


def read_run(path):
    run = {"path": path, "gate": {}, "feeder": {}, "ram": {}, "hold": {}, "request": {}, "operand": {}, "verdicts": [],
           "last": None, "messages": {}}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("ASSERT "):
                gate = GATE.match(line)
                feeder = FEEDER.match(line)
                ram = RAM.match(line)
                hold = HOLD.match(line)
                request = REQUEST.match(line)
                operand = OPERAND.match(line)
                if gate:
                    run["gate"][gate.group(1)] = [int(value) for value in gate.groups()[1:]]
                elif feeder:
                    run["feeder"][feeder.group(1)] = [int(value) for value in feeder.groups()[1:]]
                elif ram:
                    run["ram"][ram.group(1)] = [int(value) for value in ram.groups()[1:]]
                elif hold:
                    run["hold"][hold.group(1)] = [int(value) for value in hold.groups()[1:]]
                elif request:
                    run["request"][request.group(1)] = [int(value) for value in request.groups()[1:]]
                elif operand:
                    run["operand"][operand.group(1)] = [int(value) for value in operand.groups()[1:]]
                else:
                    sys.exit(f"assertions: cannot read line of {path}: {line}")
                continue
            if line.startswith("BENCH "):
                run["verdicts"].append(line)
            for kind, text in MESSAGES.items():
                if text in line:
                    run["messages"].setdefault(kind, []).append(line[line.index(text):])
            if line.strip():
                run["last"] = line
    return run


def complete(run):
    problems = []
    if len(run["gate"]) != TILES:
        problems.append(f"{len(run['gate'])} of {TILES} tiles reported a gate check")
    if len(run["feeder"]) != STAGES:
        problems.append(f"{len(run['feeder'])} of {STAGES} feeder stages reported a check")
    if len(run["ram"]) != RAMS:
        problems.append(f"{len(run['ram'])} of {RAMS} RAM wrappers reported a clock check")
    if len(run["hold"]) != HOLDS:
        problems.append(f"{len(run['hold'])} of {HOLDS} gated register groups reported a hold check")
    if len(run["request"]) != REQUESTS:
        problems.append(f"{len(run['request'])} of {REQUESTS} ring nodes reported a request check")
    if len(run["operand"]) != TILES:
        problems.append(f"{len(run['operand'])} of {TILES} tiles reported an operand check")
    if run["verdicts"] != ["BENCH PASS"] or run["last"] != "BENCH PASS":
        problems.append(f"the bench's verdict is {' '.join(run['verdicts']) or 'missing'}")
    return problems


def failures(run, kind):
    return sum(values[FAILED_FIELD[kind]] for values in run[kind].values())


def verdict(arguments):
    run = read_run(arguments.log)
    problems = complete(run)
    if arguments.expect == "operand":
        # operands that move also move the result, so the bench may fail too
        problems = [problem for problem in problems if not problem.startswith("the bench's verdict")]
    if arguments.expect == "clean":
        if arguments.status != 0:
            problems.append(f"the simulator exited {arguments.status}")
        for kind in MESSAGES:
            if failures(run, kind) or run["messages"].get(kind):
                first = run["messages"].get(kind, ["no message"])[0]
                problems.append(f"{failures(run, kind)} {kind} assertion failures, first: {first}")
    else:
        if not failures(run, arguments.expect) or not run["messages"].get(arguments.expect):
            problems.append(f"no {arguments.expect} assertion failed")
    if problems:
        for problem in problems:
            print(f"assertions: {arguments.log}: {problem}")
        return 1
    if arguments.expect == "clean":
        checked = sum(values[0] for values in run["gate"].values())
        records = sum(values[0] for values in run["feeder"].values())
        ram_cycles = sum(values[0] + values[2] for values in run["ram"].values())
        compared = sum(values[1] for values in run["hold"].values())
        print(f"assertions: pass, {checked} quiet tile cycles, {records} feeder records, {ram_cycles} RAM clock "
              f"cycles and {compared} gated register cycles checked")
    else:
        print(f"assertions: caught with {' '.join(run['verdicts']) or 'no verdict'}, {failures(run, arguments.expect)} {arguments.expect} "
              f"assertion failures, simulator exit {arguments.status}, first: {run['messages'][arguments.expect][0]}")
    return 0


def summary(arguments):
    runs = [read_run(path) for path in arguments.clean]
    gate = {}
    feeder = {}
    ram = {}
    hold = {}
    for run in runs:
        problems = complete(run)
        if problems:
            sys.exit(f"assertions: {run['path']}: {problems[0]}")
        for scope, values in run["gate"].items():
            gate.setdefault(scope, []).append(values)
        for scope, values in run["feeder"].items():
            feeder.setdefault(scope, []).append(values)
        for scope, values in run["ram"].items():
            ram.setdefault(scope, []).append(values)
        for scope, values in run["hold"].items():
            hold.setdefault(scope, []).append(values)
    for scope, rows in list(gate.items()) + list(feeder.items()) + list(ram.items()):
        if sum(row[0] for row in rows) == 0:
            sys.exit(f"assertions: {scope} checked nothing in {len(rows)} runs")

    # every RAM clock must have been seen running as well as stopped
    for scope, rows in ram.items():
        for name, field in (("read", 1), ("write", 3)):
            if sum(row[field] for row in rows) == 0:
                sys.exit(f"assertions: the {name} clock of {scope} never ran in {len(rows)} runs")

    # every gated register group must have been compared, loaded and held
    for scope, rows in hold.items():
        for name, field in (("compared", 1), ("loaded", 2), ("held", 3)):
            if sum(row[field] for row in rows) == 0:
                sys.exit(f"assertions: {scope} was never {name} in {len(rows)} runs")

    rows = [row for scope_rows in gate.values() for row in scope_rows]
    largest = max(row[3] for row in rows)
    print(f"FIGURE assertions_runs {len(runs)}")
    print(f"FIGURE assertions_gate_quiet_cycles {sum(row[0] for row in rows)}")
    print(f"FIGURE assertions_gate_closes {sum(row[2] for row in rows)}")
    print(f"FIGURE assertions_gate_close_largest_cycles {largest}")
    print(f"FIGURE assertions_drain_start_cycles {sum(row[4] for row in rows)}")
    print(f"FIGURE assertions_drain_start_largest_cycles {max(row[5] for row in rows)}")
    print(f"FIGURE assertions_feeder_records {sum(row[0] for scope_rows in feeder.values() for row in scope_rows)}")
    ram_rows = [row for scope_rows in ram.values() for row in scope_rows]
    print(f"FIGURE assertions_ram_read_cycles {sum(row[0] for row in ram_rows)}")
    print(f"FIGURE assertions_ram_read_edges {sum(row[1] for row in ram_rows)}")
    print(f"FIGURE assertions_ram_write_cycles {sum(row[2] for row in ram_rows)}")
    print(f"FIGURE assertions_ram_write_edges {sum(row[3] for row in ram_rows)}")
    hold_rows = [row for scope_rows in hold.values() for row in scope_rows]
    operand_rows = [values for run in runs for values in run["operand"].values()]
    if sum(row[0] for row in operand_rows) == 0:
        sys.exit(f"assertions: no reuse check compared in {len(runs)} runs")
    print(f"FIGURE assertions_operand_compares {sum(row[0] for row in operand_rows)}")
    request_rows = [values for run in runs for values in run["request"].values()]
    if sum(row[1] for row in request_rows) == 0:
        sys.exit(f"assertions: the ring node raised no request in {len(runs)} runs")
    print(f"FIGURE assertions_request_causes {sum(row[0] for row in request_rows)}")
    print(f"FIGURE assertions_requests {sum(row[1] for row in request_rows)}")
    print(f"FIGURE assertions_hold_compared_cycles {sum(row[1] for row in hold_rows)}")
    print(f"FIGURE assertions_hold_loads {sum(row[2] for row in hold_rows)}")
    print(f"FIGURE assertions_hold_closed_cycles {sum(row[3] for row in hold_rows)}")
    for scope, rows in sorted(ram.items()):
        print(f"assertions: {scope} read {sum(row[1] for row in rows)} edges in {sum(row[0] for row in rows)} cycles, "
              f"write {sum(row[3] for row in rows)} edges in {sum(row[2] for row in rows)} cycles")
    kinds = {"drain_busy": "gate", "feeder_east": "feeder", "ram_stuck": "ram", "tag_on_take": "hold",
             "state_no_credit": "hold", "request_idle": "request", "operand_load": "operand"}
    for name, paths in (("drain_busy", arguments.drain_busy), ("feeder_east", arguments.feeder_east),
                        ("ram_stuck", arguments.ram_stuck), ("tag_on_take", arguments.tag_on_take),
                        ("state_no_credit", arguments.state_no_credit),
                        ("request_idle", arguments.request_idle),
                        ("operand_load", arguments.operand_load)):
        kind = kinds[name]
        caught = [read_run(path) for path in paths]
        print(f"FIGURE assertions_{name}_failures {sum(failures(run, kind) for run in caught)}")
    if largest != CLOSE_CYCLES:
        print(f"assertions: the largest distance from the last port activity to a gate close is {largest} cycles, "
              f"not {CLOSE_CYCLES}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("verdict", help="judge one run")
    one.add_argument("log")
    one.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    one.add_argument("--expect", choices=["clean", "gate", "feeder", "ram", "hold", "request", "operand"], required=True,
                     help="clean RTL, or the assertion that must catch the mutant")
    every = commands.add_parser("summary", help="figures over the runs")
    every.add_argument("--clean", nargs="+", required=True)
    every.add_argument("--drain-busy", nargs="+", required=True)
    every.add_argument("--feeder-east", nargs="+", required=True)
    every.add_argument("--ram-stuck", nargs="+", required=True)
    every.add_argument("--tag-on-take", nargs="+", required=True)
    every.add_argument("--state-no-credit", nargs="+", required=True)
    every.add_argument("--request-idle", nargs="+", required=True)
    every.add_argument("--operand-load", nargs="+", required=True)
    arguments = parser.parse_args()
    return verdict(arguments) if arguments.command == "verdict" else summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
