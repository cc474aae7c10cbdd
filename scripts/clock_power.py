#!/usr/bin/env python3
# Clock network power by level and by register group
#
# Reads what scripts/power.py leaves in its build folder (each run's instance table, the timer's pin
# terms and the window's activity dump) and the database behind it, and splits the clock tree group
# of the power figures into the levels of the tree and into the branches of the clock gates.

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402
import power  # noqa: E402

NAME = "clock-power"
RUNS = ("workload", "partial", "idle")
LEVELS = ("trunk repeaters", "distribution tree", "tap buffers", "clock gates", "leaf buffers below gates",
          "balance buffers below gates", "slew buffers below gates", "free-clock buffers",
          "register clock pins", "clock wires")
FREE_GROUPS = {"clk": "free clk", "axi_clk": "free axi_clk"}
ABOVE_GATES = {"clk": "clk above the gates", "axi_clk": "axi_clk above the gates"}
GATE_SUFFIX = re.compile(r"(\.u_cell)?(_region\d+)?$")
REGISTER_MASTER = re.compile(r"^sg13g2_s?dfrbp")
CLK_PERIOD_PS = 7520
HALF_RATE_MIN_CHANGES = 16
HALF_RATE_SHARE = 0.95


def read_nets(path):
    # Read the net table that clock_power.tcl writes, in farads
    nets = {}
    with open(sim.need_file(path, "net table")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "net" or len(fields) != 4:
                raise sim.CheckError(f"line {number} of {path} can't be read")
            nets[fields[1].replace("\\", "")] = (float(fields[2]), float(fields[3]))
    if not nets:
        raise sim.CheckError(f"{path} lists no net")
    return nets


def net_capacitances(odb, spef, out_dir):
    # Write and read the pin and wire capacitance of each net
    path = os.path.join(out_dir, "nets.tsv")
    if os.path.exists(path):
        os.remove(path)
    environment = dict(os.environ, CLOCK_POWER_ODB=os.path.abspath(odb),
                       CLOCK_POWER_SPEF=os.path.abspath(spef) if spef else "",
                       CLOCK_POWER_SDC=" ".join(os.path.join(sim.ROOT, path) for path in power.FUNCTIONAL_SDC),
                       CLOCK_POWER_NETS=os.path.abspath(path))
    log = os.path.join(out_dir, "nets.log")
    sim.run(NAME, ["openroad", "-no_init", "-threads", "1", "-exit",
                   os.path.join(sim.ROOT, "scripts", "clock_power.tcl")], log, env=environment)
    with open(log) as handle:
        if re.search(r"\[ERROR|^Error", handle.read(), re.M):
            raise sim.CheckError(f"OpenROAD reported an error, see {log}")
    return read_nets(path)


class Tree:
    # The clock network of one instance table, from the clock ports down to the register clock pins

    def __init__(self, instances, ports):
        self.instances = instances
        self.loads = collections.defaultdict(list)
        for name, instance in instances.items():
            for pin, net in instance["inputs"].items():
                self.loads[net].append((name, pin))
        self.cells = {}       # clock cell: (domain, gate above or None, level)
        self.registers = {}   # register: (domain, gate above or None)
        self.macro_pins = collections.Counter()
        pending = []
        for port in power.CLOCK_PORTS:
            if port not in ports:
                raise sim.CheckError(f"no clock port {port} in the instance table")
            pending.append((ports[port][1], port, None, False))
        seen = set()
        while pending:
            net, domain, gate, free = pending.pop()
            if net in seen:
                raise sim.CheckError(f"clock net {net} is reached twice")
            seen.add(net)
            for name, pin in self.loads[net]:
                master = instances[name]["master"]
                if power.GATE_CELLS.match(master) and pin == "CLK":
                    self.cells[name] = (domain, name, "clock gates")
                    pending.append((instances[name]["outputs"]["GCLK"], domain, name, free))
                elif power.CLOCK_CELLS.match(master):
                    now_free = free or name.startswith("clock_free_")
                    self.cells[name] = (domain, gate, self.level(name, gate, now_free))
                    for output in instances[name]["outputs"].values():
                        pending.append((output, domain, gate, now_free))
                elif pin == "CLK" and REGISTER_MASTER.match(master):
                    self.registers[name] = (domain, gate)
                elif master == power.SRAM_MASTER:
                    self.macro_pins[gate] += 1
                elif master.startswith("sg13g2_antenna"):
                    continue
                else:
                    raise sim.CheckError(f"clock net {net} reaches {name}/{pin} ({master}), which is no clock "
                                         f"cell, register or SRAM")
        self.nets = seen

    @staticmethod
    def level(name, gate, free):
        if gate is not None:
            if name.startswith("clock_balance_"):
                return "balance buffers below gates"
            if name.startswith("clock_slew_"):
                return "slew buffers below gates"
            return "leaf buffers below gates"
        if free:
            return "free-clock buffers"
        if name.startswith("clock_trunk_"):
            return "trunk repeaters"
        if name.startswith("clock_branch_"):
            return "distribution tree"
        return "tap buffers"


def group_of(tree, gate, domain, level=None):
    # A gate and its copies form one group, named after the gate in the RTL
    # The ungated tree above the gates is a group of its own, and the free-clock buffers go with their registers.
    if gate is None and level not in (None, "free-clock buffers"):
        return ABOVE_GATES[domain]
    if gate is None:
        return FREE_GROUPS[domain]
    return GATE_SUFFIX.sub("", gate)


def split_power(run, tree, instances, nets, clock_pin, clock_total):
    # Add up the levels and the groups of one run, in mW
    levels = {level: [0, 0.0, 0.0, 0.0] for level in LEVELS}  # cells, internal and leakage, pin switching, total
    groups = collections.defaultdict(float)
    for name, (domain, gate, level) in tree.cells.items():
        internal, switching, leakage = (value * 1e3 for value in instances[name]["power"])
        wire_share = 0.0
        outputs = list(instances[name]["outputs"].values())
        pin_cap = sum(nets[net][0] for net in outputs if net in nets)
        wire_cap = sum(nets[net][1] for net in outputs if net in nets)
        if switching > 0.0:
            if not outputs or any(net not in nets for net in outputs):
                raise sim.CheckError(f"{run}: no capacitance for the output of {name}")
            if pin_cap + wire_cap <= 0.0:
                raise sim.CheckError(f"{run}: {name} switches {switching:.6f} mW into no capacitance")
            wire_share = wire_cap / (pin_cap + wire_cap)
        entry = levels[level]
        entry[0] += 1
        entry[1] += internal + leakage
        entry[2] += switching * (1.0 - wire_share)
        entry[3] += internal + leakage + switching * (1.0 - wire_share)
        wires = levels["clock wires"]
        wires[2] += switching * wire_share
        wires[3] += switching * wire_share
        groups[group_of(tree, gate, domain, level)] += internal + leakage + switching
    pins = levels["register clock pins"]
    for name, (domain, gate) in tree.registers.items():
        pins[0] += 1
        pins[1] += 1e3 * clock_pin[name]
        pins[3] += 1e3 * clock_pin[name]
        groups[group_of(tree, gate, domain)] += 1e3 * clock_pin[name]
    total = sum(entry[3] for entry in levels.values())
    if abs(total - clock_total) > 1e-3 * max(clock_total, 1e-9):
        raise sim.CheckError(f"{run}: the levels add up to {total:.4f} mW, the clock tree group of the power "
                             f"figures is {clock_total:.4f} mW")
    return levels, dict(groups)


def clock_tree_total(instances, ports, clock_pin_all):
    # The clock tree group exactly as scripts/power.py forms it
    shares, registers, _, _ = power.classify(instances, ports)
    total = 0.0
    for name, instance in instances.items():
        if shares[name].get("clock tree"):
            total += 1e3 * sum(instance["power"]) * shares[name]["clock tree"]
    return total + 1e3 * sum(clock_pin_all[name] for name in registers)


def read_activity(path, tree, instances):
    # Count clock edges, open-gate edges and register changes in the window's activity dump
    watch = collections.defaultdict(list)  # code: [(kind, key)]
    gate_nets = {instances[gate]["outputs"]["GCLK"]: gate for gate in tree.cells if tree.cells[gate][2] == "clock gates"}
    register_nets = {}
    for name in tree.registers:
        for net in instances[name]["outputs"].values():
            register_nets[net] = name
    names = {}
    depth = 0
    scope = []
    with open(sim.need_file(path, "activity dump")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == ["replay_tb", "dut"] and words[2] == "1":
                names[" ".join(words[4:-1])] = words[3]
            elif words[0] == "$enddefinitions":
                break
        for port in power.CLOCK_PORTS:
            if port not in names:
                raise sim.CheckError(f"{path} has no {port}")
            watch[names[port]].append(("port", port))
        missing = 0
        for net, gate in gate_nets.items():
            if net in names:
                watch[names[net]].append(("gate", gate))
            else:
                missing += 1
        for net, register in register_nets.items():
            if net in names:
                watch[names[net]].append(("register", register))
            else:
                missing += 1
        if missing:
            raise sim.CheckError(f"{missing} gate or register output nets are not in {path}")
        values = {}
        edges = collections.Counter()
        changes = collections.Counter()
        group_changes = collections.Counter()
        parity = collections.defaultdict(lambda: [0, 0])
        clk_code = names["clk"]
        first_edge = None
        last_change = {}
        now = None
        first = None
        domain_of = {name: group_of(tree, gate, domain) for name, (domain, gate) in tree.registers.items()}
        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if first is None:
                    first = now
                continue
            if head in "01xz":
                code, value = line[1:].rstrip("\n"), head
            elif head in "brs":
                continue
            elif head == "$" or head == "\n":
                continue
            else:
                raise sim.CheckError(f"unparsed line in {path}: {line.strip()[:60]}")
            if code not in watch:
                continue
            old = values.get(code)
            values[code] = value
            if now == first or old == value:
                continue
            if code == clk_code and value == "1" and first_edge is None:
                first_edge = now
            for kind, key in watch[code]:
                if kind == "register":
                    changes[key] += 1
                    # The sample rhythm is two clk cycles, so a register that changes only at even or only at odd
                    # edges captures nothing new at the others.
                    if first_edge is not None and tree.registers[key][0] == "clk":
                        parity[key][int(round((now - first_edge) / CLK_PERIOD_PS)) % 2] += 1
                    group = domain_of[key]
                    if last_change.get(group) != now:
                        last_change[group] = now
                        group_changes[group] += 1
                elif value == "1":
                    edges[(kind, key)] += 1
    if now is None or now == first:
        raise sim.CheckError(f"{path} holds no change after its first time")
    return edges, changes, group_changes, parity


def half_rate(counts):
    # A register whose changes all fall at edges of one parity
    total = sum(counts)
    return total >= HALF_RATE_MIN_CHANGES and max(counts) >= HALF_RATE_SHARE * total


def group_table(tree, instances, edges, changes, group_changes, parity, groups):
    # One row for each group of registers behind the same gate or on the free clock
    rows = {}
    for name, (domain, gate) in tree.registers.items():
        group = group_of(tree, gate, domain)
        row = rows.setdefault(group, {"domain": domain, "gates": set(), "registers": 0, "open": 0, "changes": 0,
                                      "half_rate": 0, "power": groups.get(group, 0.0)})
        row["registers"] += 1
        row["half_rate"] += half_rate(parity[name])
        row["changes"] += changes[name]
        if gate is not None:
            row["gates"].add(gate)
    for gate, (domain, _, level) in tree.cells.items():
        if level == "clock gates":
            group = group_of(tree, gate, domain)
            row = rows.setdefault(group, {"domain": domain, "gates": set(), "registers": 0, "open": 0,
                                          "changes": 0, "half_rate": 0, "power": groups.get(group, 0.0)})
            row["gates"].add(gate)
    for domain, group in ABOVE_GATES.items():
        if groups.get(group):
            rows[group] = {"domain": domain, "gates": set(), "registers": 0, "open": 0, "changes": 0,
                           "half_rate": 0, "power": groups[group]}
    for group, row in rows.items():
        clock_edges = edges[("port", row["domain"])]
        if not clock_edges:
            raise sim.CheckError(f"no {row['domain']} edge in the window")
        row["edges"] = clock_edges
        if row["gates"]:
            row["open"] = max(edges[("gate", gate)] for gate in row["gates"])
        else:
            row["open"] = clock_edges
        row["change_edges"] = group_changes[group]
        row["macro_pins"] = sum(tree.macro_pins[gate] for gate in row["gates"])
    return rows


def print_levels(tables, totals):
    print("Clock network power by level, mW. Each cell's internal and leakage power counts at its level, and "
          "its switching power splits between the pins it drives (at its level) and the wires (clock wires), "
          "by the net's pin and wire capacitance. Register clock pins are the internal power of the registers' "
          "clock pins.")
    for run in RUNS:
        if run not in tables:
            continue
        print(f"Clock network, run {run}, mW")
        print(f"  {'level':<30}{'cells':>7}{'internal':>10}{'pins':>9}{'total':>9}{'share':>8}")
        for level in LEVELS:
            cells, internal, pins, total = tables[run][level]
            print(f"  {level:<30}{cells:7d}{internal:10.3f}{pins:9.3f}{total:9.3f}"
                  f"{100.0 * total / totals[run]:7.1f}%")
        print(f"  {'clock network':<30}{'':7}{'':10}{'':9}{totals[run]:9.3f}")
        for level in LEVELS:
            print(f"FIGURE clock_{run}_{level.replace(' ', '_').replace('-', '_')}_mw {tables[run][level][3]:.4f}")
        print(f"FIGURE clock_{run}_mw {totals[run]:.4f}")


def print_groups(rows, total):
    print("Clock network power by register group, run workload. A group is a gate with its copies, or the "
          "registers on a free clock. Open edges are the gated clock's rising edges, change edges those at "
          "which at least one of the group's registers changes, both as a share of the clock's edges in the "
          "window; changes per register are the mean share of open edges at which a register changes. Power "
          "is the gates, the buffers below them, their wires and the registers' clock pins. Half-rate registers change "
          f"at least {HALF_RATE_MIN_CHANGES} times, {100 * HALF_RATE_SHARE:.0f}% or more of them at clk edges of one "
          "parity, so that they capture nothing new at the other half of the edges.")
    print(f"  {'group':<58}{'gates':>6}{'regs':>6}{'open %':>8}{'change %':>10}{'reg %':>8}{'half':>6}{'mW':>8}")
    order = sorted(rows.items(), key=lambda item: -item[1]["power"])
    for group, row in order:
        open_pct = 100.0 * row["open"] / row["edges"]
        change_pct = 100.0 * row["change_edges"] / row["edges"]
        register_pct = (100.0 * row["changes"] / (row["registers"] * row["open"])
                        if row["registers"] and row["open"] else 0.0)
        if group in ABOVE_GATES.values():
            change_pct = register_pct = 0.0
        print(f"  {group:<58}{len(row['gates']):6d}{row['registers']:6d}{open_pct:8.1f}{change_pct:10.1f}"
              f"{register_pct:8.1f}{row['half_rate']:6d}{row['power']:8.3f}")
    wasted = sum(row["power"] * (1.0 - row["change_edges"] / row["open"]) for row in rows.values()
                 if row["open"] and row["gates"])
    print(f"  groups {len(rows)}, their power {sum(row['power'] for row in rows.values()):.3f} of {total:.3f} mW; "
          f"gated branch power in open edges without a change, pro rata: {wasted:.3f} mW")
    print(f"FIGURE clock_groups_open_without_change_mw {wasted:.4f}")
    print(f"FIGURE clock_half_rate_registers {sum(row['half_rate'] for row in rows.values())}")


def main():
    parser = argparse.ArgumentParser(description="Clock network power by level and by register group.")
    parser.add_argument("--power-dir", required=True, help="build folder of scripts/power.py")
    parser.add_argument("--odb", required=True, help="the database that power.py measured")
    parser.add_argument("--spef", help="its parasitics; without them they are estimated from placement")
    parser.add_argument("--out", default="build/checks/clock_power", help="build folder")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        sim.need_tool("openroad")
        sim.need_file(args.odb, "database")
        if args.spef:
            sim.need_file(args.spef, "parasitics")
        os.makedirs(args.out, exist_ok=True)
        nets = net_capacitances(args.odb, args.spef, args.out)
        tables = {}
        totals = {}
        rows = None
        for run in RUNS:
            table_path = os.path.join(args.power_dir, f"{run}_instances.tsv")
            instances, ports = power.read_instances(table_path)
            # Net names lose their escapes, as in the net table and the activity dump
            for instance in instances.values():
                for side in ("inputs", "outputs"):
                    instance[side] = {pin: net.replace("\\", "") for pin, net in instance[side].items()}
            ports = {port: (direction, net.replace("\\", "")) for port, (direction, net) in ports.items()}
            tree = Tree(instances, ports)
            all_registers = {name for name, instance in instances.items() if "CLK" in instance["inputs"]
                             and name not in tree.cells}
            clock_pin = power.read_clock_pin_power(os.path.join(args.power_dir, f"{run}_power_terms.log"),
                                                   all_registers)
            unreached = [name for name in all_registers if name not in tree.registers]
            if unreached:
                raise sim.CheckError(f"{run}: {len(unreached)} registers are not reached from a clock port, "
                                     f"for example {unreached[0]}")
            totals[run] = clock_tree_total(instances, ports, clock_pin)
            tables[run], groups = split_power(run, tree, instances, nets, clock_pin, totals[run])
            sim.say(NAME, f"{run}: {len(tree.cells)} clock cells, {len(tree.registers)} registers, "
                          f"{len(tree.nets)} clock nets, clock network {totals[run]:.3f} mW")
            if run == "workload":
                edges, changes, group_changes, parity = read_activity(os.path.join(args.power_dir, "workload.vcd"),
                                                              tree, instances)
                rows = group_table(tree, instances, edges, changes, group_changes, parity, groups)
    except sim.CheckError as error:
        sim.fail(NAME, str(error))
    print_levels(tables, totals)
    print_groups(rows, totals["workload"])
    print(f"{NAME}: {time.monotonic() - start:.0f} s in all")
    print(f"PASS {NAME}: the levels add up to the clock tree group of the power figures in every run", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
