#!/usr/bin/env python3
# Reset skew simulation of the register file

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

NAME = "reset skew"
RTL = ["rtl/clock_gate.sv", "rtl/bit_synchronizer.sv", "rtl/axi_register_port.sv", "rtl/register_file.sv"]
BENCH = "reset_skew_tb.sv"
BENIGN = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")
SUMMARY = re.compile(r"^RESET SKEW: (\d+) trials, (\d+) OKAY, (\d+) SLVERR, (\d+) exposed, (\d+) wrong$", re.M)
AXI_SUMMARY = re.compile(r"^RESET SKEW AXI: (\d+) trials, (\d+) exposed, (\d+) wrong$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Simulate the register file with a core reset that reaches the "
                                                 "configuration registers before the handshake registers, and a "
                                                 "register interface reset that reaches the port's state register "
                                                 "first, and judge each outcome by the interface specification's "
                                                 "reset rules.")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    parser.add_argument("--part", choices=("core", "axi", "both"), default="both",
                        help="judge the core reset trials, the register interface reset trials, or both")
    parser.add_argument("--out", default="build/checks/reset_skew", help="build folder")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        sim.need_tool("iverilog")
        sim.need_tool("vvp")
        os.makedirs(args.out, exist_ok=True)

        # Sources, with any replacements
        rtl = [os.path.join(sim.ROOT, path) for path in RTL]
        for replacement in args.replace:
            sim.need_file(replacement, "replacement")
            matches = [i for i, path in enumerate(rtl) if os.path.basename(path) == os.path.basename(replacement)]
            if len(matches) != 1:
                raise sim.CheckError(f"{replacement} replaces no RTL file of the register file")
            rtl[matches[0]] = os.path.abspath(replacement)
            sim.say(NAME, f"{os.path.basename(replacement)} taken from {replacement}")
        sources = [sim.need_file(sim.GATE_MODEL, "clock gate model")]
        sources += [sim.need_file(path, "RTL file") for path in rtl]
        sources.append(sim.need_file(os.path.join(sim.SIM_DIR, BENCH), "testbench"))

        # Compile
        image = os.path.join(args.out, "reset_skew.vvp")
        if os.path.exists(image):
            os.remove(image)
        log = os.path.join(args.out, "compile.log")
        sim.run(NAME, ["iverilog", "-g2012", "-o", image, "-s", "reset_skew_tb"] + sources, log)
        with open(log) as handle:
            messages = [line for line in handle.read().splitlines() if line.strip()]
        other = [line for line in messages if not BENIGN.search(line)]
        for line in other[:20]:
            print(f"  {line}", flush=True)
        if any(re.search(r"error|sorry|warning", line, re.I) for line in other):
            raise sim.CheckError(f"iverilog reported errors, warnings or unsupported code, see {log}")
        sim.need_file(image, "compiled image")

        # Simulate
        log = os.path.join(args.out, "simulation.log")
        seconds = sim.run(NAME, ["vvp", "-n", image], log, timeout=600)
        with open(log) as handle:
            text = handle.read()
    except sim.CheckError as error:
        sim.fail(NAME, str(error))

    wrong_lines = [line for line in text.splitlines() if line.startswith("RESET SKEW WRONG")]
    for line in wrong_lines[:20]:
        print(line.rstrip(), flush=True)
    if len(wrong_lines) > 20:
        print(f"  ... {len(wrong_lines) - 20} more, see {log}", flush=True)
    bench_failure = [line for line in text.splitlines() if line.startswith("RESET SKEW FAIL:")]
    summary = SUMMARY.search(text)
    axi_summary = AXI_SUMMARY.search(text)
    passed = re.search(r"^RESET SKEW PASS$", text, re.M) is not None
    print(f"reset skew: simulated in {seconds:.0f} s, {time.monotonic() - start:.0f} s in all")
    if bench_failure:
        print(f"FAIL {NAME}: {bench_failure[0].removeprefix('RESET SKEW FAIL: ')}, see {log}", flush=True)
        return 1
    if not summary or not axi_summary:
        print(f"FAIL {NAME}: the simulation printed no summary of {'core' if not summary else 'register interface'} "
              f"reset trials, see {log}", flush=True)
        return 1
    trials, okay, errors, exposed, wrong = (int(value) for value in summary.groups())
    axi_trials, axi_exposed, axi_wrong = (int(value) for value in axi_summary.groups())
    figures = (f"core reset: {trials} reads, {okay} OKAY, {errors} SLVERR, {exposed} with the read inside the "
               f"spread; register interface reset: {axi_trials} commits, {axi_exposed} with an edge of each clock "
               f"inside the spread")
    failures = []
    if args.part in ("core", "both"):
        if wrong:
            failures.append(f"{wrong} reads answered against the core reset rule")
        if exposed == 0:
            failures.append("no read was performed inside the core reset's spread with an axi_clk edge after it")
    if args.part in ("axi", "both"):
        if axi_wrong:
            failures.append(f"{axi_wrong} commits repeated by a register interface reset")
        if axi_exposed == 0:
            failures.append("no axi_clk edge fell inside the register interface reset's spread with a clk edge "
                            "after it")
    judged = {"core": "core reset trials", "axi": "register interface reset trials", "both": "both parts"}[args.part]
    if failures:
        print(f"FAIL {NAME}: {'; '.join(failures)} ({figures}), see {log}", flush=True)
        return 1
    if args.part == "both" and not passed:
        print(f"FAIL {NAME}: the bench did not pass ({figures}), see {log}", flush=True)
        return 1
    print(f"PASS {NAME}: every outcome by the reset rules in the {judged} ({figures})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
