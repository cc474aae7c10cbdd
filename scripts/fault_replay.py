#!/usr/bin/env python3
# Replay of listed one-line RTL faults against the testbench

import argparse
import os
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

NAME = "fault replay"
FAULTS = os.path.join(sim.ROOT, "tests", "faults.toml")
RUN_SECONDS = 300
SEED = 1

# Verilator options of the sign-off bench
OPTIONS = ["--x-assign", "unique", "-Wno-MODDUP", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY="]


def read_faults(path):
    sim.need_file(path, "fault list")
    with open(path, "rb") as handle:
        try:
            table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise sim.CheckError(f"{path} does not parse: {error}")
    faults = table.get("fault", [])
    if not faults:
        raise sim.CheckError(f"{path} lists no fault")
    keys = {"file", "line", "old", "new", "runs", "shows"}
    for index, fault in enumerate(faults, 1):
        if set(fault) != keys:
            raise sim.CheckError(f"fault {index} in {path} has keys {sorted(fault)}, expected {sorted(keys)}")
        if not fault["runs"]:
            raise sim.CheckError(f"fault {index} in {path} names no run")
    return faults


def apply_fault(fault, sources, out_dir):
    # Copy the RTL file with the one line changed, after checking that the line still reads as listed
    path = os.path.join(sim.ROOT, fault["file"])
    matches = [i for i, source in enumerate(sources) if os.path.abspath(source) == os.path.abspath(path)]
    if len(matches) != 1:
        raise sim.CheckError(f"{fault['file']} is not a source of the testbench")
    with open(sources[matches[0]]) as handle:
        lines = handle.read().split("\n")
    number = fault["line"]
    if number < 1 or number > len(lines) or lines[number - 1].strip() != fault["old"]:
        found = lines[number - 1].strip() if 1 <= number <= len(lines) else "(no such line)"
        raise sim.CheckError(f"{fault['file']} line {number} reads '{found}', not '{fault['old']}'")
    indent = lines[number - 1][:len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + fault["new"]
    os.makedirs(out_dir, exist_ok=True)
    changed = os.path.join(out_dir, os.path.basename(path))
    with open(changed, "w") as handle:
        handle.write("\n".join(lines))
    result = list(sources)
    result[matches[0]] = changed
    return result


def run_bench(binary, plusargs, period, log):
    # Returns None when the run passed, else what went wrong
    command = [binary, f"+verilator+seed+{SEED}"] + plusargs.split() + [f"+period_ns={period}"]
    with open(log, "w") as handle:
        try:
            finished = subprocess.run(command, cwd=sim.ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return f"no end in {RUN_SECONDS} s"
    with open(log) as handle:
        text = handle.read()
    errors = [line.strip() for line in text.splitlines()
              if line.startswith("ERROR") or "BENCH FAIL" in line or "%Error" in line]
    if finished.returncode != 0:
        return f"exit {finished.returncode}" + (f", first: {errors[0]}" if errors else "")
    if errors:
        return errors[0]
    if not sim.bench_verdict(text):
        return "no BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the testbench once as it is and once with each listed "
                                                 "one-line RTL fault, and fail unless every named run passes "
                                                 "on the RTL as it is and some named run fails on each fault.")
    parser.add_argument("--faults", default=FAULTS, help="fault list")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the testbench file of the same name")
    parser.add_argument("--out", default="build/checks/fault_replay", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.monotonic()
    missed = []

    try:
        design = sim.read_design()
        bench = design["bench"]
        rtl = [os.path.join(sim.ROOT, path) for path in design["files"]]
        bench_files = [os.path.join(sim.ROOT, path) for path in bench["files"]]
        for replacement in args.replace:
            sim.need_file(replacement, "replacement")
            matches = [i for i, path in enumerate(bench_files)
                       if os.path.basename(path) == os.path.basename(replacement)]
            if len(matches) != 1:
                raise sim.CheckError(f"{replacement} replaces no testbench file")
            bench_files[matches[0]] = os.path.abspath(replacement)
            sim.say(NAME, f"{os.path.basename(replacement)} taken from {replacement}")
        faults = read_faults(args.faults)
        period = design["clocks"][0]["period_ns"]
        if shutil.which("verilator") is None:
            raise sim.CheckError("verilator is not installed")

        def build(tag, sources):
            packages = [path for path in bench_files if path.endswith("_pkg.sv")]
            others = [path for path in bench_files if not path.endswith("_pkg.sv")]
            files = packages + [sim.GATE_MODEL] + sources + others
            return sim.verilate(NAME, bench["top"], files, os.path.join(args.out, tag, "obj"), args.threads,
                                extra=OPTIONS)

        # The RTL as it is must pass every run that a fault names
        runs = sorted({run for fault in faults for run in fault["runs"]})
        for run in runs:
            if run not in bench["plusargs"]:
                raise sim.CheckError(f"'{run}' is not a run of the testbench")
        binary = build("as_is", rtl)
        for run in runs:
            name = run.replace("+", "").replace(" ", ",")
            problem = run_bench(binary, run, period, os.path.join(args.out, "as_is", f"{name}.log"))
            if problem:
                raise sim.CheckError(f"run {run} fails on the RTL as it is: {problem}")
            sim.say(NAME, f"RTL as it is: {run} passes")

        # Each fault must make a named run fail
        for index, fault in enumerate(faults, 1):
            tag = f"fault_{index}"
            sources = apply_fault(fault, rtl, os.path.join(args.out, tag, "rtl"))
            binary = build(tag, sources)
            caught = []
            for run in fault["runs"]:
                name = run.replace("+", "").replace(" ", ",")
                problem = run_bench(binary, run, period, os.path.join(args.out, tag, f"{name}.log"))
                if problem:
                    caught.append(f"{run}: {problem}")
            where = f"{fault['file']} line {fault['line']} '{fault['old']}' -> '{fault['new']}'"
            if caught:
                print(f"PASS fault {index}, {where}: caught by {caught[0]}", flush=True)
            else:
                print(f"FAIL fault {index}, {where}: every named run passes ({', '.join(fault['runs'])}); "
                      f"the test of {fault['shows']} is missing", flush=True)
                missed.append(str(index))
    except sim.CheckError as error:
        sim.fail(NAME, str(error))

    print(f"{NAME}: {time.monotonic() - start:.0f} s in all")
    if missed:
        print(f"FAIL {NAME}: faults {', '.join(missed)} of {len(faults)} pass the testbench", flush=True)
        return 1
    print(f"PASS {NAME}: each of {len(faults)} faults fails a testbench run", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
