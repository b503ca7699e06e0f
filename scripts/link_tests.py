#!/usr/bin/env python3
"""Link input and plane table cases on the RTL and on copies with a fault."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

CASES = ["a", "b", "c", "d", "e", "f", "g", "h", "i", "j", "k"]
CASE_LINE = re.compile(r"^LINK CASE ([a-z]) (PASS|FAIL) checks (\d+) faults (\d+)$")
VERDICT_LINE = re.compile(r"^LINK (PASS|FAIL)( [a-z,]+)?$")

# Faults: name, file, text replaced, replacement, cases that must fail. The
# write gate fault uses an upward name, which finds the link input beside the
# wrappers in the testbench as in zru. The tile gate without its reset leaves
# the settings unknown from power-up and fails every case, so a second copy
# opens that gate in the first reset cycle alone. The end-of-tile count copy
# likewise clears the count in the power-up reset only.
FAULTS = [
    ("forward_first_stage", "rtl/top/zru_link_in.sv",
     "coeff <= coeff_on_ram[entry] ? plane_rdata : write_coeff;",
     "coeff <= coeff_on_ram[entry] ? plane_rdata : setup_coeff;", ["a", "b"]),
    ("write_gate_first_stage", "rtl/mem/zru_plane_ram.sv",
     ".enable      (wen),",
     ".enable      (u_link_in.setup_write),", ["a"]),
    ("forward_compare_dropped", "rtl/top/zru_link_in.sv",
     "assign forward_hit = setup_write & (setup_id == rs_cv_id);",
     "assign forward_hit = 1'b0;", ["a", "b"]),
    ("second_stage_reset", "rtl/top/zru_link_in.sv",
     "write_valid <= 1'b0;",
     "write_valid <= setup_write;", ["d"]),
    ("ready_without_settings", "rtl/top/zru_link_in.sv",
     "rs_cv_ready <= settings_valid & (next_count != 2'd3);",
     "rs_cv_ready <= (next_count != 2'd3);", ["c"]),
    ("read_data_not_kept", "rtl/top/zru_link_in.sv",
     "| (coeff_on_ram[entry] & ~(dispatch & (read_entry == 2'(entry))));",
     "| 1'b0;", ["f"]),
    ("credit_under_way", "rtl/top/zru_link_in.sv",
     "assign credit_left[tile] = next_credits != 3'd0;",
     "assign credit_left[tile] = credits[tile] != 3'd0;", ["f"]),
    ("read_gate_on_setup", "rtl/top/zru_link_in.sv",
     ".enable      (record_accept),",
     ".enable      (setup_accept),", ["g", "h", "i"]),
    ("read_gate_not_forwarded", "rtl/top/zru_link_in.sv",
     ".enable      (record_accept),",
     ".enable      (record_accept & ~forward_hit),", ["g"]),
    ("read_address_from_port", "rtl/top/zru_link_in.sv",
     "assign plane_raddr = read_id;",
     "assign plane_raddr = rs_cv_id;", ["i"]),
    ("last_read_reused", "rtl/top/zru_link_in.sv",
     "assign plane_ren = read_ren;",
     "logic [6:0] last_read_id;\n"
     "  always_ff @(posedge clk) if (!rst_n) last_read_id <= 7'h7f; else if (read_ren) last_read_id <= read_id;\n"
     "  assign plane_ren = read_ren & (read_id != last_read_id);", ["g"]),
    ("forward_second_stage", "rtl/top/zru_link_in.sv",
     "assign forward_hit = setup_write & (setup_id == rs_cv_id);",
     "assign forward_hit = write_valid & (write_id == rs_cv_id);", ["g"]),
    ("forward_same_cycle", "rtl/top/zru_link_in.sv",
     "assign forward_hit = setup_write & (setup_id == rs_cv_id);",
     "assign forward_hit = setup_accept & (rs_pl_id == rs_cv_id);", ["g"]),
    ("forward_any_id", "rtl/top/zru_link_in.sv",
     "assign forward_hit = setup_write & (setup_id == rs_cv_id);",
     "assign forward_hit = setup_write;", ["h"]),
    ("write_dropped_in_reset", "rtl/top/zru_link_in.sv",
     "assign plane_wen = write_valid;",
     "assign plane_wen = write_valid & rst_n;", ["j"]),
    ("tile_gate_without_reset", "rtl/top/zru_link_in.sv",
     ".enable      (record_accept | ~rst_n),",
     ".enable      (record_accept),", ["j", "k"]),
    ("tile_gate_reset_at_power_up", "rtl/top/zru_link_in.sv",
     "  zru_clock_gate u_tile_gate (\n    .clk         (clk),\n    .enable      (record_accept | ~rst_n),",
     "  logic power_up = 1'b1;\n  always_ff @(posedge clk) power_up <= 1'b0;\n"
     "  zru_clock_gate u_tile_gate (\n    .clk         (clk),\n    .enable      (record_accept | (~rst_n & power_up)),",
     ["j", "k"]),
    ("end_count_kept_in_reset", "rtl/top/zru_link_in.sv",
     "  always_ff @(posedge tile_clk) begin\n    if (!rst_n) begin\n      tile_start <= 1'b1;\n"
     "      eot_count <= 4'd0;",
     "  logic count_started = 1'b0;\n  always_ff @(posedge clk) count_started <= count_started | rst_n;\n\n"
     "  always_ff @(posedge tile_clk) begin\n    if (!rst_n) begin\n      tile_start <= 1'b1;\n"
     "      if (!count_started) eot_count <= 4'd0;", ["k"]),
    ("tile_end_early", "rtl/top/zru_link_in.sv",
     "tile_start <= rs_cv_eot & (eot_count == 4'd15);",
     "tile_start <= rs_cv_eot & (eot_count == 4'd14);", ["k"]),
]


def make_copy(out, name, path, old, new):
    with open(path) as source:
        text = source.read()
    if text.count(old) != 1:
        raise ValueError(f"{path} holds {text.count(old)} copies of the text that {name} replaces, not 1")
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as target:
        target.write(text.replace(old, new))
    return copy


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "timeout"
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"\ncannot start the simulator: {error}\n")
        return "not started"


# Read the case lines and the verdict, which must be the last line
def read_log(log_path):
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log if line.strip()]
    cases = {}
    for line in lines:
        match = CASE_LINE.match(line)
        if match:
            cases[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif line.startswith("LINK CASE"):
            raise ValueError(f"cannot read the line {line!r}")
    missing = [name for name in CASES if name not in cases]
    if missing:
        raise ValueError(f"no line for case {','.join(missing)}")
    last = lines[-1] if lines else ""
    verdict = VERDICT_LINE.match(last)
    if not verdict:
        raise ValueError(f"the last line {last!r} is no verdict")
    failed = sorted(name for name, values in cases.items() if values[0] == "FAIL" or values[2] > 0)
    stated = sorted(verdict.group(2).strip().split(",")) if verdict.group(2) else []
    if (verdict.group(1) == "PASS") != (not failed) or (failed and stated != failed):
        raise ValueError(f"the verdict {last!r} disagrees with the case lines")
    empty = [name for name, values in cases.items() if values[1] == 0]
    if empty:
        raise ValueError(f"case {','.join(empty)} made no check")
    return cases, failed


def first_fault(log_path):
    with open(log_path, errors="replace") as log:
        for line in log:
            if "FAULT" in line:
                return line.strip()
    return "no fault line"


def judge(name, files, expect, args):
    log_path = os.path.join(args.out, name, "run.log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    start = time.monotonic()
    status = run(args.command + files, log_path, args.timeout)
    seconds = time.monotonic() - start
    try:
        cases, failed = read_log(log_path)
    except (OSError, ValueError) as error:
        print(f"link tests: {name}: FAIL, exit {status}, {error} ({log_path})", flush=True)
        return False
    checks = sum(values[1] for values in cases.values())
    if expect is None:
        passed = status == 0 and not failed
        result = "PASS" if passed else f"FAIL, exit {status}, cases {','.join(failed) or 'none'} failed"
        print(f"link tests: {name}: {result}, {checks} checks in {seconds:.1f} s", flush=True)
        if failed:
            print(f"link tests: {name}: first fault: {first_fault(log_path)}")
        return passed
    missed = [case for case in expect if case not in failed]
    passed = status == 1 and not missed
    others = [case for case in failed if case not in expect]
    result = "caught" if passed else f"FAIL, exit {status}, case {','.join(missed) or 'none'} passed"
    print(f"link tests: {name}: {result}, expected {','.join(expect)} to fail, failed {','.join(failed) or 'none'}"
          + (f" (also {','.join(others)})" if others else "") + f" in {seconds:.1f} s", flush=True)
    if passed:
        print(f"link tests: {name}: first fault: {first_fault(log_path)}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"link tests: missing file {path}")
    os.makedirs(args.out, exist_ok=True)

    # run the RTL, then each copy with a fault
    results = {"rtl": judge("rtl", args.files, None, args)}
    for name, path, old, new, expect in FAULTS:
        if path not in args.files:
            sys.exit(f"link tests: {path} of {name} is not among the files")
        try:
            copy = make_copy(args.out, name, path, old, new)
        except (OSError, ValueError) as error:
            print(f"link tests: {name}: FAIL, {error}")
            results[name] = False
            continue
        print(f"link tests: {name}: {path} changed in {copy}", flush=True)
        files = [copy if file == path else file for file in args.files]
        results[name] = judge(name, files, expect, args)

    failed = [name for name, passed in results.items() if not passed]
    print(f"FIGURE link_fault_copies_caught {sum(results[name] for name, *_ in FAULTS)}")
    print(f"link tests: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
