#!/usr/bin/env python3
"""Run the bench's runs on one build of clu_top and keep the uplink trace of each."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "trace_uplink.sv")
SUMMARY = re.compile(r"^BENCH FAIL(: \d+ failures? in run \S+)?$")
RECORD = re.compile(r"^UPLINK (\d+) ([01xz]) ([0-9a-fxz]{16})$")
END = re.compile(r"^UPLINK END (\d+)$")
SCAN = re.compile(r"^UPLINK SCAN (\d+) (\d+)$")


def run_name(plusargs):
    return plusargs.replace("+", "").replace("test=", "").replace(" ", ",")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="name of the build, written into each trace")
    parser.add_argument("--sim", required=True, help="simulator command; {top} and {files} are filled in")
    parser.add_argument("--sources", nargs="+", required=True, help="models, then the design's files or netlists")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for every source")
    parser.add_argument("--design", default="design.json", help="design JSON with the bench and its runs")
    parser.add_argument("--only", action="append", help="name of a run to take, such as dr01 or core_reset,seed=3 "
                        "(default: every run of the bench)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="RUN:PATTERN",
                        help="a run whose bench must fail, every failure line matching the regular expression")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in args.only]
        unknown = set(args.only) - {run_name(plusargs) for plusargs in runs}
        if unknown:
            print(f"trace: {args.build}: no run named {', '.join(sorted(unknown))}")
            return 1

    expected = {}
    for item in args.expect_fail:
        name, _, pattern = item.partition(":")
        if not pattern or name not in {run_name(plusargs) for plusargs in runs}:
            print(f"trace: {args.build}: --expect-fail {item} names no run of the bench with a pattern")
            return 1
        expected[name] = re.compile(pattern)

    sources = args.sources + bench["files"] + [HARNESS]
    for path in sources:
        if not os.path.isfile(path):
            print(f"trace: {args.build}: missing {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    # file list
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for include in design.get("inc", []) + bench.get("inc", []):
            handle.write(f"+incdir+{os.path.abspath(include)}\n")
        for define in args.define:
            handle.write(f"+define+{define}\n")
        handle.write("\n".join(os.path.abspath(p) for p in sources) + "\n")
    command = shlex.split(args.sim.format(top="trace_tb", files=files))

    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(args.out, f"{name}.log")
        trace = os.path.join(args.out, f"{name}.trace")
        if os.path.exists(trace):
            os.remove(trace)

        start = time.time()
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command + shlex.split(plusargs) + [f"+period_ns={period}"],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        seconds = time.time() - start
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]

        # trace records, and the bench's own verdict
        records = []
        windows = []
        end = None
        unparsed = []
        for line in lines:
            if line.startswith("UPLINK "):
                match = RECORD.match(line)
                if match:
                    records.append(match.groups())
                elif END.match(line):
                    end = int(END.match(line).group(1))
                elif SCAN.match(line):
                    windows.append(SCAN.match(line).groups())
                else:
                    unparsed.append(line)
        verdict = [line for line in lines if line.startswith("BENCH ")]
        passed = bool(verdict) and verdict[-1] == "BENCH PASS" and not any("FAIL" in line for line in verdict)

        problems = []
        failures = [line for line in verdict if "FAIL" in line]
        if status is None:
            problems.append(f"over {args.timeout} s")
        elif status != 0 and name not in expected:
            problems.append(f"exit {status}")
        if name in expected:
            # The bench must fail here, and only on what the pattern names
            other = [line for line in failures if not expected[name].search(line) and not SUMMARY.match(line)]
            if not failures:
                problems.append("passed where a failure was expected")
            elif other:
                problems.append(other[0])
        elif not passed:
            problems.append(next(iter(failures), "no BENCH PASS"))
        if end is None:
            problems.append("no trace end")
        if unparsed:
            problems.append(f"unparsed trace line '{unparsed[0]}'")
        unknown = sum(1 for record in records if "x" in record[1] + record[2] or "z" in record[1] + record[2])

        with open(trace, "w") as handle:
            handle.write(f"# build {args.build} run {plusargs}\n")
            for start, stop in windows:
                handle.write(f"# scan burst: cycles {start} to {stop} not traced\n")
            for cycle, valid, data in records:
                handle.write(f"{cycle} {valid} {data}\n")
            handle.write(f"end {end if end is not None else 'missing'}\n")

        state = "pass" if not problems else "FAIL"
        note = f"  {'; '.join(problems)}" if problems else ""
        if name in expected and not problems:
            note = f"  {len(failures)} expected failure lines, such as '{failures[0]}'"
        words = sum(1 for record in records if record[1] == "1")
        print(f"trace: {args.build:<11} {name:<22} {state} {words:6d} words {len(records):6d} records "
              f"{unknown:3d} unknown {end if end is not None else 0:6d} cycles {seconds:5.1f} s{note}")
        if problems:
            failed.append(name)

    if failed:
        print(f"trace: {args.build}: {len(failed)} of {len(runs)} runs failed: {', '.join(failed)}")
        return 1
    print(f"trace: {args.build}: all {len(runs)} runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
