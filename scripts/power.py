#!/usr/bin/env python3
# Power figures at the typical corner

import argparse
import collections
import concurrent.futures
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

NAME = "power"
RUNS = ("workload", "partial", "idle")
LIMITS_PCT = {"partial": 40.0, "idle": 15.0}
ANNOTATED_MIN_PCT = 95.0
FUNCTIONAL_SDC = ["flow/constraints/func.sdc", "flow/constraints/func_case.sdc", "flow/constraints/interface.sdc"]
SCOPE = "replay_tb/dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
BLOCK_GROUPS = ("clock tree", "registers", "SRAM interface", "lerp tree", "gradient", "rest")
CLOCK_PORTS = ("clk", "axi_clk")
CLOCK_NAMES = re.compile(r"^(clock_|clkbuf_|clkload)")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv)_")
GATE_CELLS = re.compile(r"^sg13g2_s?lgcp_")
SRAM_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
SRAM_NAMES = re.compile(r"^sram_hold_|g_bank\[|u_bank\.")
NUMBER = r"([-0-9.e+]+)\s+"
PIN_TERM = re.compile(r"^power:\s+(\S+)\s.*?" + NUMBER * 4 + r"(no pg_pin|\S+)\s*$")


def record(binary, run, out_dir):
    # Run the testbench on the netlist and record the stimulus at the ports
    stimulus = os.path.join(out_dir, f"{run}.stim")
    log = os.path.join(out_dir, f"{run}_bench.log")
    text, seconds = sim.simulate(NAME, binary, [f"+test={run}", "+period_ns=7.52", f"+stimulus_file={stimulus}"], log)
    if not sim.bench_verdict(text):
        raise sim.CheckError(f"run {run} does not pass on the netlist, see {log}")
    found = sim.figures(text)
    if "window_start_ns" not in found or "window_end_ns" not in found:
        raise sim.CheckError(f"run {run} printed no window, see {log}")
    window = (found["window_start_ns"], found["window_end_ns"])
    if window[1] <= window[0]:
        raise sim.CheckError(f"run {run} printed an empty window {window}")
    sim.say(NAME, f"{run}: bench passes on the netlist in {seconds:.1f} s, "
                  f"window {window[0]:.0f} to {window[1]:.0f} ns")
    return sim.need_file(stimulus, "stimulus record"), window


def replay(binary, run, stimulus, window, out_dir):
    # Replay the record on the traced netlist and dump the window
    activity = os.path.join(out_dir, f"{run}.vcd")
    if os.path.exists(activity):
        os.remove(activity)
    log = os.path.join(out_dir, f"{run}_replay.log")
    start_ps, end_ps = (int(round(value * 1000)) for value in window)
    text, seconds = sim.simulate(NAME, binary, [f"+stimulus_file={stimulus}", f"+activity_file={activity}",
                                                f"+activity_from_ps={start_ps}", f"+activity_to_ps={end_ps}"], log)
    done = re.search(r"^REPLAY done: (\d+) records, (\d+) output checks, (\d+) mismatches", text, re.M)
    if not done:
        raise sim.CheckError(f"replay of {run} did not finish, see {log}")
    records, checks, mismatches = (int(value) for value in done.groups())
    if mismatches or not checks:
        raise sim.CheckError(f"replay of {run}: {mismatches} of {checks} output checks differ from the record")
    size = os.path.getsize(sim.need_file(activity, "activity dump")) / 1e6
    sim.say(NAME, f"{run}: replayed {records} records in {seconds:.1f} s, outputs match, {size:.0f} MB of activity")
    return activity


def read_instances(path):
    # Read the instance table that power.tcl writes
    instances = {}
    ports = {}
    with open(sim.need_file(path, "instance table")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance" and len(fields) == 9:
                name = fields[1].replace("\\", "")
                pins = [[tuple(pin.split("=", 1)) for pin in field.split()] for field in fields[7:9]]
                if fields[3] == "none" and any(pins):
                    raise sim.CheckError(f"{name} has signal pins but no power in {path}")
                power = [0.0, 0.0, 0.0] if fields[3] == "none" else [float(value) for value in fields[3:6]]
                instances[name] = {"master": fields[2], "power": power, "outputs": dict(pins[0]),
                                   "inputs": dict(pins[1])}
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            else:
                raise sim.CheckError(f"line {number} of {path} can't be read")
    if not instances:
        raise sim.CheckError(f"{path} lists no instance")
    return instances, ports


def read_clock_pin_power(path, registers):
    # Sum the internal power of each register's clock pin from the timer's trace
    clock_pin = {}
    instance = None
    in_clock_pin = False
    with open(sim.need_file(path, "power trace")) as handle:
        for line in handle:
            if line.startswith("power: find power "):
                instance = line[len("power: find power "):].strip().replace("\\", "")
                in_clock_pin = False
            elif line.startswith("power: internal ") or line.startswith("power: switching ") \
                    or line.startswith("power: leakage "):
                header = re.match(r"^power: internal input (\S+)/(\w+) cap", line)
                in_clock_pin = bool(header) and header.group(2) == "CLK" and instance in registers
            elif in_clock_pin:
                term = PIN_TERM.match(line)
                if term and term.group(1) == "CLK":
                    clock_pin[instance] = clock_pin.get(instance, 0.0) + float(term.group(5))
                elif not line.startswith("power:") or "when" not in line:
                    raise sim.CheckError(f"unparsed clock pin term in {path}: {line.strip()}")
    missing = [name for name in registers if name not in clock_pin]
    if missing:
        raise sim.CheckError(f"{len(missing)} of {len(registers)} registers have no clock pin term in {path}, "
                             f"for example {missing[0]}")
    return clock_pin


def unit_of(name):
    if SRAM_NAMES.search(name):
        return "SRAM interface"
    if "u_lerp_tree." in name:
        return "lerp tree"
    if "u_gradient." in name:
        return "gradient"
    return None


def classify(instances, ports):
    # Find the clock network from the clock ports through buffers, inverters and gates
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        for pin, net in instance["inputs"].items():
            loads[net].append((name, pin))
    clock_tree = {name for name, instance in instances.items()
                  if CLOCK_NAMES.match(name) or GATE_CELLS.match(instance["master"])}
    pending = [ports[port][1] for port in CLOCK_PORTS if port in ports]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master = instances[name]["master"]
            if CLOCK_CELLS.match(master) or (GATE_CELLS.match(master) and pin == "CLK"):
                clock_tree.add(name)
                pending.extend(instances[name]["outputs"].values())
    registers = {name for name, instance in instances.items()
                 if "CLK" in instance["inputs"] and name not in clock_tree}

    # Give each named cell its unit
    groups = {}
    for name in clock_tree:
        groups[name] = "clock tree"
    for name in registers:
        groups[name] = unit_of(name) or "registers"
    for name, instance in instances.items():
        if instance["master"] == SRAM_MASTER:
            groups[name] = "macro"

    # Give logic the units of the registers, gates, SRAM pins and ports it drives
    output_nets = {net for direction, net in ports.values() if direction == "OUTPUT"}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    reached = {}

    def endpoints(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        for net in instances[name]["outputs"].values():
            if net in output_nets:
                found.add("rest")
            for load, pin in loads[net]:
                group = groups.get(load)
                if load in clock_tree:
                    found.add(unit_of(load) or "rest")
                elif group == "macro":
                    found.add("SRAM interface")
                elif group is not None:
                    found.add(group if group != "registers" else "rest")
                else:
                    found.update(endpoints(load))
        reached[name] = frozenset(found)
        return reached[name]

    shares = {}
    shared = 0
    for name in instances:
        if name in groups:
            shares[name] = {groups[name]: 1.0}
            continue
        if SRAM_NAMES.search(name):
            units = {"SRAM interface"}
        else:
            units = endpoints(name) or {"rest"}
        if len(units) > 1:
            shared += 1
        shares[name] = {unit: 1.0 / len(units) for unit in units}
    return shares, registers, len(clock_tree), shared


def group_power(run, instances, shares, registers, clock_pin):
    # Add up internal, switching and leakage power by group, in mW
    table = {group: [0.0, 0.0, 0.0] for group in BLOCK_GROUPS}
    macros = 0.0
    # A register's other pins can carry negative internal energy, so only the sum is held to the cells' own
    moved_total = 1e3 * sum(clock_pin.values())
    register_internal = 1e3 * sum(instances[name]["power"][0] for name in registers)
    if moved_total > 1.01 * register_internal + 1e-6:
        raise sim.CheckError(f"{run}: register clock pins take {moved_total:.4f} mW, more than the registers' "
                             f"internal power {register_internal:.4f} mW")
    for name, instance in instances.items():
        power = [value * 1e3 for value in instance["power"]]
        if name in registers:
            moved = clock_pin[name] * 1e3
            table["clock tree"][0] += moved
            power[0] -= moved
        for group, share in shares[name].items():
            if group == "macro":
                macros += sum(power)
                continue
            for term in range(3):
                table[group][term] += share * power[term]
    return table, macros


def check_totals(run, table, macros, cells, reported_macros):
    # The groups must add up to the timer's own totals
    grouped = sum(sum(terms) for terms in table.values())
    if abs(grouped - cells) > 1e-3 * max(cells, 1e-9) or abs(macros - reported_macros) > 1e-3 * max(macros, 1e-6):
        raise sim.CheckError(f"{run}: the groups add up to {grouped:.4f} mW and the macros to {macros:.4f} mW, "
                             f"against {cells:.4f} and {reported_macros:.4f} mW in the report")


def analyse(run, activity, odb, spef, out_dir, propagated=False):
    # Report power with the window's activity
    log = os.path.join(out_dir, f"{run}_power.log")
    table_path = os.path.join(out_dir, f"{run}_instances.tsv")
    trace_path = os.path.join(out_dir, f"{run}_power_terms.log")
    for path in (table_path, trace_path):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, POWER_ODB=os.path.abspath(odb), POWER_SPEF=os.path.abspath(spef) if spef else "",
                       POWER_VCD=os.path.abspath(activity), POWER_SCOPE=SCOPE,
                       POWER_SDC=" ".join(os.path.join(sim.ROOT, path) for path in FUNCTIONAL_SDC),
                       POWER_INSTANCES=os.path.abspath(table_path), POWER_PIN_LOG=os.path.abspath(trace_path),
                       POWER_PROPAGATED="1" if propagated and not spef else "0")
    script = os.path.join(sim.ROOT, "scripts", "power.tcl")
    seconds = sim.run(NAME, ["openroad", "-no_init", "-threads", "1", "-exit", script], log, env=environment)
    with open(log) as handle:
        text = handle.read()
    for pattern in (r"\[ERROR", r"^Error"):
        if re.search(pattern, text, re.M):
            raise sim.CheckError(f"OpenROAD reported an error for {run}, see {log}")

    # Read the activity annotation
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise sim.CheckError(f"no activity annotation in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins
    if share < ANNOTATED_MIN_PCT:
        raise sim.CheckError(f"{run}: activity for {share:.1f}% of {pins} pins, below {ANNOTATED_MIN_PCT}%")

    # Read the power groups
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)", text, re.M)
        if not match:
            raise sim.CheckError(f"no {group} row in the power report of {run}, see {log}")
        groups[group] = [float(value) * 1e3 for value in match.groups()]
    total = groups["Total"][3]
    parts = sum(groups[group][3] for group in GROUPS[:-1])
    if abs(parts - total) > 1e-3 * max(total, 1e-9):
        raise sim.CheckError(f"{run}: power groups add up to {parts:.4f} mW, the total is {total:.4f} mW")
    cells = total - groups["Macro"][3] - groups["Pad"][3]
    sim.say(NAME, f"{run}: {cells:.3f} mW in standard cells (sequential {groups['Sequential'][3]:.3f}, "
                  f"combinational {groups['Combinational'][3]:.3f}, clock {groups['Clock'][3]:.3f}), macros "
                  f"{groups['Macro'][3]:.3f} mW left out, activity on {share:.1f}% of pins, {seconds:.0f} s")

    # Split the standard cells into the block's groups
    instances, ports = read_instances(table_path)
    shares, registers, clock_cells, shared = classify(instances, ports)
    clock_pin = read_clock_pin_power(trace_path, registers)
    table, macros = group_power(run, instances, shares, registers, clock_pin)
    check_totals(run, table, macros, cells, groups["Macro"][3])
    sim.say(NAME, f"{run}: {len(instances)} instances in groups, {clock_cells} in the clock tree, {len(registers)} "
                  f"registers, {shared} logic cells shared between groups, register clock pins "
                  f"{1e3 * sum(clock_pin.values()):.3f} mW")
    return cells, table


def print_groups(power, tables, windows, activities):
    # Print the group tables, the runs behind them and the ratios to full load
    terms = ("internal", "switching", "leakage", "total")
    print("Groups: clock tree is the clock buffers and gates with their clock nets, and the internal power of every "
          "register's clock pin. Registers, SRAM interface, lerp tree and gradient take their own registers without "
          "the clock pin. Logic and repair buffers count with the registers, gates, SRAM pins or ports they drive, "
          "split evenly where they drive several groups. Rest is the logic of the other registers, the port "
          "buffers and the tie cells. SRAM macros are left out.")
    for run in RUNS:
        print(f"Power by group, run {run}, mW")
        print(f"  {'group':<16}" + "".join(f"{term:>11}" for term in terms) + f"{'share':>8}")
        for group in BLOCK_GROUPS:
            values = tables[run][group] + [sum(tables[run][group])]
            share = 100.0 * values[3] / power[run]
            print(f"  {group:<16}" + "".join(f"{round(value, 3) + 0.0:11.3f}" for value in values) + f"{share:7.1f}%")
        totals = [sum(tables[run][group][term] for group in BLOCK_GROUPS) for term in range(3)]
        print(f"  {'standard cells':<16}" + "".join(f"{value:11.3f}" for value in totals + [sum(totals)]))
    print("Total power by group, mW, and its share of the group's full-load power")
    print(f"  {'group':<16}{'full':>10}{'partial':>10}{'idle':>10}{'partial %':>11}{'idle %':>9}")
    for group in BLOCK_GROUPS:
        values = {run: sum(tables[run][group]) for run in RUNS}
        ratios = [100.0 * values[run] / values["workload"] if values["workload"] > 0 else 0.0
                  for run in ("partial", "idle")]
        print(f"  {group:<16}" + "".join(f"{values[run]:10.3f}" for run in RUNS)
              + f"{ratios[0]:10.1f}%{ratios[1]:8.1f}%")
    for group in BLOCK_GROUPS:
        for run in RUNS:
            print(f"FIGURE power_{run}_{group.lower().replace(' ', '_')}_mw {sum(tables[run][group]):.4f}")
    print("Activity behind each figure")
    for run in RUNS:
        print(f"  {run:<9} bench +test={run}, window {windows[run][0]:.0f} to {windows[run][1]:.0f} ns "
              f"({windows[run][1] - windows[run][0]:.0f} ns), {os.path.relpath(activities[run], sim.ROOT)}")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the full, partial and idle runs.")
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--spef", help="parasitics; without it they are estimated from placement")
    parser.add_argument("--out", default="build/checks/power", help="build folder")
    parser.add_argument("--propagated", action="store_true",
                        help="without --spef, propagate the clocks through the database's clock tree")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    start = time.monotonic()
    estimated = args.spef is None

    try:
        sim.need_tool("openroad")
        sim.need_file(args.odb, "database")
        if args.spef:
            sim.need_file(args.spef, "parasitics")
        elif "FLOW_HOME" not in os.environ:
            raise sim.CheckError("FLOW_HOME is not set, and the placement estimate needs the platform's setRC.tcl")
        for path in FUNCTIONAL_SDC:
            sim.need_file(os.path.join(sim.ROOT, path), "constraints")

        # Netlist, testbench on the netlist, and the traced replay
        netlist, models = sim.prepare_netlist(NAME, args.odb, None, args.out)
        bench = sim.bench_binary(NAME, netlist, models, os.path.join(args.out, "bench_obj"), args.threads)
        player = sim.verilate(NAME, "replay_tb", models + [netlist, os.path.join(sim.SIM_DIR, "replay_tb.sv")],
                              os.path.join(args.out, "replay_obj"), args.threads,
                              extra=["--trace", "--trace-underscore"])

        # Activity of each run
        activities = {}
        windows = {}
        for run in RUNS:
            stimulus, windows[run] = record(bench, run, args.out)
            activities[run] = replay(player, run, stimulus, windows[run], args.out)

        # Power of each run
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            jobs = {run: pool.submit(analyse, run, activities[run], args.odb, args.spef, args.out, args.propagated)
                    for run in RUNS}
            results = {run: job.result() for run, job in jobs.items()}
        power = {run: results[run][0] for run in RUNS}
        tables = {run: results[run][1] for run in RUNS}
    except sim.CheckError as error:
        sim.fail(NAME, str(error))

    # Figures and ratios
    note = ""
    if estimated:
        note = " (estimate: parasitics from placement, clocks " + ("propagated)" if args.propagated else "ideal)")
    full = power["workload"]
    if full <= 0.0:
        sim.fail(NAME, f"full-load power is {full} mW")
    print_groups(power, tables, windows, activities)
    failures = []
    for run in RUNS:
        print(f"FIGURE power_{run}_mw {power[run]:.4f}")
    for run, limit in LIMITS_PCT.items():
        ratio = 100.0 * power[run] / full
        print(f"FIGURE power_{run}_pct {ratio:.1f}")
        verdict = "PASS" if ratio <= limit else "FAIL"
        print(f"{verdict} {run}: {power[run]:.3f} mW is {ratio:.1f}% of full load {full:.3f} mW, "
              f"limit {limit:.0f}%{note}", flush=True)
        if verdict == "FAIL":
            failures.append(run)
    print(f"power: {time.monotonic() - start:.0f} s in all")
    if failures:
        print(f"FAIL power: {', '.join(failures)} over the limit{note}", flush=True)
        return 1
    print(f"PASS power: partial and idle within their shares of full load{note}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
