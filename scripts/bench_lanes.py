#!/usr/bin/env python3
"""Testbench runs at a given lane count."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import signal
import subprocess
import sys
import time

SAMPLES_PER_BLOCK = 64
REQUIRED_PCT = 95.0
FIGURE_TOLERANCE = 0.005
PLUSARG = re.compile(r"^\+([a-z_]+)=(\S+)$")
SET_HERE = ("lanes", "period_ns")


# A compressed block steps LANES samples at a time, so its last step can be short
def ceiling_pct(lanes):
    steps = math.ceil(SAMPLES_PER_BLOCK / lanes)
    return 100.0 * SAMPLES_PER_BLOCK / (steps * lanes)


def read_entries(path):
    with open(path) as design_file:
        design = json.load(design_file)
    entries = design.get("bench", {}).get("plusargs")
    if not isinstance(entries, list) or not entries:
        sys.exit(f"bench: no bench.plusargs list in {path}")

    # name each run after its plusargs, as random-seed1 for +test=random +seed=1
    runs = {}
    for entry in entries:
        if not isinstance(entry, str):
            sys.exit(f"bench: entry {entry!r} of {path} is not a string")
        words = entry.split()
        fields = [PLUSARG.match(word) for word in words]
        if not words or not all(fields):
            sys.exit(f"bench: cannot read entry {entry!r} of {path}")
        keys = [field.group(1) for field in fields]
        if keys[0] != "test" or any(key in SET_HERE for key in keys):
            sys.exit(f"bench: entry {entry!r} of {path} must start with +test and set neither +lanes nor +period_ns")
        name = "-".join([fields[0].group(2)] + [field.group(1) + field.group(2) for field in fields[1:]])
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", name) or name in runs:
            sys.exit(f"bench: entry {entry!r} of {path} gives the run name {name!r} twice or in other characters")
        runs[name] = words
    return runs


def judge(log_path, status):
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    last = lines[-1] if lines else ""
    figures = {}
    simulated_ns = None
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
        match = re.match(r"^\[([0-9.]+) ns\]", line)
        if match:
            simulated_ns = float(match.group(1))

    if status == 0 and last == "BENCH PASS":
        return True, "", figures, simulated_ns

    # give the bench's first fault, or else how the simulator ended
    reason = f"exit {status}, last line {last!r}"
    for number, line in enumerate(lines):
        if line.startswith("BENCH FAIL"):
            reason = lines[number - 1] if number > 0 else line
            break
    return False, reason, figures, simulated_ns


def run_one(name, words, args, command):
    log_path = f"{args.out}/{name}.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command + words + [f"+lanes={args.lanes}", f"+period_ns={args.period_ns}"],
                                       stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        with open(log_path, "a") as log:
            log.write(f"\ntimed out after {args.timeout} s\n")
        status = "timeout"
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"\ncannot start the simulator: {error}\n")
        status = "not started"
    seconds = time.monotonic() - start
    passed, reason, figures, simulated_ns = judge(log_path, status)
    return name, passed, reason, figures, simulated_ns, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    results_path = f"{args.out}/results.txt"
    if os.path.exists(results_path):
        os.remove(results_path)
    runs = read_entries(args.design)
    ceiling = ceiling_pct(args.lanes)
    tag = f"bench lanes {args.lanes}"
    print(f"{tag}: {len(runs)} runs from {args.design}, {args.jobs} at a time", flush=True)

    # run every entry and report each verdict as it comes
    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, name, words, args, args.command) for name, words in runs.items()]
        for future in concurrent.futures.as_completed(futures):
            name, passed, reason, figures, simulated_ns, seconds = future.result()
            results[name] = (passed, reason, figures, simulated_ns, seconds)
            simulated = f"{simulated_ns:.0f} ns" if simulated_ns is not None else "no time"
            verdict = "PASS" if passed else f"FAIL: {reason}"
            print(f"{tag}: {name} {verdict} ({seconds:.1f} s, {simulated} simulated)", flush=True)
    wall = time.monotonic() - start

    # Judge the throughput figure against this lane count's ceiling. A figure
    # above the ceiling means that +lanes does not match the built tile.
    failed = [name for name in runs if not results[name][0]]
    figures = []
    lines = []
    for name in runs:
        text = results[name][2].get("throughput_pct")
        if text is None:
            continue
        try:
            figures.append((name, float(text)))
        except ValueError:
            failed.append(f"{name} throughput")
            lines.append(f"{tag}: cannot read the throughput figure {text!r} of {name}")
    if not figures and not lines:
        failed.append("throughput")
        lines.append(f"{tag}: no run gave a throughput figure")
    for name, figure in figures:
        verdict = f"against a ceiling of {ceiling:.1f}%"
        if figure > ceiling + FIGURE_TOLERANCE:
            verdict = f"ABOVE the ceiling of {ceiling:.1f}%, so +lanes does not match the tile"
            failed.append(f"{name} throughput")
        elif figure < REQUIRED_PCT:
            verdict = f"BELOW {REQUIRED_PCT:.0f}% of peak, against a ceiling of {ceiling:.1f}%"
            failed.append(f"{name} throughput")
        lines.append(f"{tag}: throughput {figure:.2f}% of {8 * args.lanes} samples a cycle ({name}), {verdict}")
    passed_count = sum(1 for name in runs if results[name][0])
    lines.append(f"{tag}: {passed_count} of {len(runs)} runs passed in {wall:.1f} s")
    lines.append(f"{tag}: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    print("\n".join(lines))

    # keep the verdicts in run order for the summary
    with open(results_path, "w") as summary:
        for name in runs:
            passed, reason, _, _, seconds = results[name]
            summary.write(f"{tag}: {name} {'PASS' if passed else 'FAIL'} {seconds:.1f} s"
                          + ("" if passed else f" ({reason})") + "\n")
        summary.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
