#!/usr/bin/env python3
"""Hand-off constraints of each corner against the project's, as separate sessions wrote them."""

import argparse
import re
import sys

# The port budgets name a register near the mean clock arrival, which each
# session picks at its own corner. Keep the option, so that a budget without
# a reference still differs, and set the register aside.
REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]")


def commands(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    lines = []
    references = {}
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        found = REFERENCE.search(line)
        if found:
            clock = CLOCK.search(line)
            references.setdefault(clock.group(1) if clock else "", set()).add(found.group(1))
        lines.append(REFERENCE.sub(" -reference_pin REGISTER", line))
    if not lines:
        sys.exit(f"sdc: {path} holds no constraints")
    return lines, references


def compare(handoff, project):
    for number, (ours, theirs) in enumerate(zip(handoff, project), 1):
        if ours != theirs:
            return f"command {number} differs\n  hand-off: {ours}\n  project:  {theirs}"
    if len(handoff) != len(project):
        return f"{len(handoff)} commands in the hand-off file, {len(project)} from the project's"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", required=True, help="the project's constraints as a session wrote them")
    parser.add_argument("handoff", nargs="+", help="a hand-off file of each corner, as a session wrote it")
    arguments = parser.parse_args()

    project, _ = commands(arguments.project)
    failures = 0
    for path in arguments.handoff:
        handoff, references = commands(path)
        fault = compare(handoff, project)
        if not fault and not references:
            fault = "no port budget names a reference register"
        for clock, registers in sorted(references.items()):
            if len(registers) > 1:
                fault = f"the budgets of {clock or 'no clock'} count from {len(registers)} registers"
        if fault:
            print(f"sdc: FAIL {path}: {fault}")
            failures += 1
            continue
        print(f"sdc: {path}: {len(handoff)} commands agree, the reference registers aside")
        for clock, registers in sorted(references.items()):
            print(f"sdc: {path}: {clock} budgets count from {min(registers)}")
    if failures:
        sys.exit(f"sdc: {failures} of {len(arguments.handoff)} files differ from the project's constraints")


if __name__ == "__main__":
    main()
