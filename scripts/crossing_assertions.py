#!/usr/bin/env python3
# Register handshake crossing assertions on the RTL

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

NAME = "crossing"
ASSERTIONS = os.path.join(sim.ROOT, "tb", "crossing_assertions.sv")
RUN_SECONDS = 600
SEED = 1
FAILURE = re.compile(r"%Error|Assertion failed|CROSSING FAIL|BENCH FAIL")
SUMMARY = re.compile(r"^CROSSING \S+: hold changes (\d+), read data changes (\d+), read data taken (\d+), "
                     r"taken after a core reset (\d+)$", re.M)

# Verilator options of the sign-off bench, with assertions on
OPTIONS = ["--assert", "--x-assign", "unique", "-Wno-MODDUP", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY="]


def last_bench_line(text):
    # Skip the simulator's own report and the assertion summary
    lines = [line.strip() for line in text.splitlines()]
    lines = [line for line in lines if line and not line.startswith("- ") and not line.startswith("CROSSING ")]
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run on the RTL with the register handshake's "
                                                 "crossing assertions bound in.")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL, testbench or assertion file of the same name")
    parser.add_argument("--out", default="build/checks/crossing", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.monotonic()
    failures = []
    totals = [0, 0, 0, 0]

    try:
        # Sources as the sign-off bench reads them, with the assertions bound in
        design = sim.read_design()
        bench = design["bench"]
        sources = [os.path.join(sim.ROOT, path) for path in design["files"] + bench["files"]] + [ASSERTIONS]
        for replacement in args.replace:
            sim.need_file(replacement, "replacement")
            matches = [i for i, path in enumerate(sources) if os.path.basename(path) == os.path.basename(replacement)]
            if len(matches) != 1:
                raise sim.CheckError(f"{replacement} replaces no RTL, testbench or assertion file")
            sources[matches[0]] = os.path.abspath(replacement)
            sim.say(NAME, f"{os.path.basename(replacement)} taken from {replacement}")
        assertions = sources.pop()
        packages = [path for path in sources if path.endswith("_pkg.sv")]
        others = [path for path in sources if not path.endswith("_pkg.sv")]
        files = packages + [sim.GATE_MODEL] + others + [assertions]
        runs = bench["plusargs"]
        if not runs:
            raise sim.CheckError("design.json names no testbench runs")

        # Build the testbench
        os.makedirs(args.out, exist_ok=True)
        binary = sim.verilate(NAME, bench["top"], files, os.path.join(args.out, "obj"), args.threads, extra=OPTIONS)
        with open(os.path.join(args.out, "obj", "build.log")) as handle:
            built = handle.read()
        if re.search(r"%Error", built):
            raise sim.CheckError("Verilator reported errors, see the build log")

        # Run each of the testbench's runs
        period = design["clocks"][0]["period_ns"]
        for index, plusargs in enumerate(runs, 1):
            name = plusargs.replace("+", "").replace(" ", ",")
            log = os.path.join(args.out, f"{name}.log")
            command = [binary, f"+verilator+seed+{SEED}"] + plusargs.split() + [f"+period_ns={period}"]
            sim.say(NAME, f"run {index} of {len(runs)}: {plusargs}")
            run_start = time.monotonic()
            with open(log, "w") as handle:
                try:
                    finished = subprocess.run(command, cwd=sim.ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                              timeout=RUN_SECONDS)
                except subprocess.TimeoutExpired:
                    raise sim.CheckError(f"run {plusargs} did not finish in {RUN_SECONDS} s, see {log}")
            seconds = time.monotonic() - run_start
            with open(log) as handle:
                text = handle.read()
            summary = SUMMARY.search(text)
            fired = [line.strip() for line in text.splitlines() if FAILURE.search(line)]
            problems = []
            if finished.returncode != 0:
                problems.append(f"exit {finished.returncode}")
            if fired:
                problems.append(f"{len(fired)} error lines, first: {fired[0]}")
            if last_bench_line(text) != "BENCH PASS":
                problems.append(f"last line '{last_bench_line(text)}'")
            if not summary and not problems:
                if re.search(r"^CROSSING \S+: hold changes", text, re.M):
                    problems.append("assertion summary without the count of reads taken after a core reset")
                else:
                    problems.append("no assertion summary, so the assertions were not bound")
            if problems:
                print(f"FAIL {name}: {'; '.join(problems)}, {seconds:.1f} s, see {log}", flush=True)
                failures.append(name)
                continue
            counts = [int(value) for value in summary.groups()]
            totals = [total + count for total, count in zip(totals, counts)]
            print(f"PASS {name}: BENCH PASS, no assertion fired, hold changes {counts[0]}, read data changes "
                  f"{counts[1]}, read data taken {counts[2]}, taken after a core reset {counts[3]}, {seconds:.1f} s",
                  flush=True)
    except sim.CheckError as error:
        sim.fail(NAME, str(error))

    # Every assertion must have seen its crossing somewhere
    # A read taken after a core reset cleared the acknowledge is the case that the second arm of
    # read_data_taken_stable allows, so it must occur too.
    if not failures and 0 in totals:
        failures.append("coverage")
        print(f"FAIL coverage: hold changes {totals[0]}, read data changes {totals[1]}, read data taken {totals[2]}, "
              f"taken after a core reset {totals[3]} over all runs, so some assertion never saw its crossing",
              flush=True)
    print(f"{NAME}: {time.monotonic() - start:.0f} s in all")
    if failures:
        print(f"FAIL {NAME}: {', '.join(failures)}", flush=True)
        return 1
    print(f"PASS {NAME}: {len(runs)} runs, hold changes {totals[0]}, read data changes {totals[1]}, "
          f"read data taken {totals[2]}, taken after a core reset {totals[3]}, no assertion fired", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
