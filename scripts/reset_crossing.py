#!/usr/bin/env python3
# Reset crossing check

# Each reset asserts asynchronously. While one domain is in reset alone, the other clock keeps running,
# so a register of the running domain that reads a register cleared by that reset sees it fall at any
# moment. Only one register may see such a fall: the first stage of a synchroniser, whose input is the
# cleared register's output through nothing but buffers or an inverter. Any other reader can take the old and the new value at one
# edge as its neighbours take the other.
#
# A register that the other domain reads and that its own domain's reset does not clear must keep its
# value while that reset asserts. The registers of its load enable (a clock gate's enable or a register
# enable) change in any order then, so every path from each of them to the enable must have the polarity
# that takes the enable towards 0 as the register takes its reset value. A register without an enable
# must not read a register that the reset clears.
#
# The check elaborates the RTL in Yosys, or reads a routed database's netlist with each cell's Liberty
# function, flattens it and follows every register bit's data and enable inputs back through the logic
# to the registers that drive them. The test controls are held low, as in functional operation.

import argparse
import collections
import json
import os
import re
import sys
import time

sys.setrecursionlimit(100000)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

NAME = "reset crossing"

# Each reset port and the clock of the domain that it resets
RESET_HOME = {"rst_n": "clk", "axi_rst_n": "axi_clk"}
CLOCKS = {"clk", "axi_clk"}

# Register cells: clock pin, asynchronous pins, data pins
SEQUENTIAL = {
    "$dff": ("CLK", (), ("D",)),
    "$dffe": ("CLK", (), ("D", "EN")),
    "$adff": ("CLK", ("ARST",), ("D",)),
    "$adffe": ("CLK", ("ARST",), ("D", "EN")),
    "$aldff": ("CLK", ("ALOAD", "AD"), ("D",)),
    "$aldffe": ("CLK", ("ALOAD", "AD"), ("D", "EN")),
    "$sdff": ("CLK", (), ("D", "SRST")),
    "$sdffe": ("CLK", (), ("D", "SRST", "EN")),
    "$sdffce": ("CLK", (), ("D", "SRST", "EN")),
    "$dffsr": ("CLK", ("SET", "CLR"), ("D",)),
    "$dffsre": ("CLK", ("SET", "CLR"), ("D", "EN")),
    "$dlatch": ("EN", (), ("D",)),
    "$adlatch": ("EN", ("ARST",), ("D",)),
    "$dlatchsr": ("EN", ("SET", "CLR"), ("D",)),
}

# Gate-level registers, after the cells' Liberty functions are read: the last digit is the reset value
GATE_REGISTERS = {"$_DFF_PP0_", "$_DFF_PN0_", "$_DFF_PP1_", "$_DFF_PN1_", "$_DFF_P_"}
for gate_register in GATE_REGISTERS:
    SEQUENTIAL[gate_register] = ("C", ("R",) if gate_register[-2] in "01" else (), ("D",))

# Gate-level logic cells, each of one output bit
GATE_LOGIC = {"$_AND_": 1, "$_OR_": 1, "$_BUF_": 1, "$_NOT_": -1, "$_XOR_": 0, "$_XNOR_": 0, "$_MUX_": None}

# The test controls are low in functional operation, where the crossings work
CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}

# Logic cells whose output bit i depends only on input bit i of each operand
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bwmux"}
# Logic cells whose outputs may depend on every input bit
WHOLE = {"$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
         "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq",
         "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
         "$pow", "$bmux", "$demux", "$pmux", "$mux"}

# Logic cells whose output rises with each input, except a multiplexer's select
POSITIVE = {"$pos", "$and", "$or", "$reduce_and", "$reduce_or", "$reduce_bool", "$logic_and", "$logic_or"}
NEGATIVE = {"$not", "$logic_not"}
MULTIPLEXER = {"$mux", "$bwmux", "$pmux"}

# The host drives these low while the register interface's reset asserts (AXI4, reset)
RESET_LOW_INPUTS = {"axi_rst_n": {"axi_awvalid", "axi_wvalid", "axi_arvalid"}}

# The SRAM macro, a register array clocked on its write and read clocks
SRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.constants = {}
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or (self.names[bit].startswith("$")
                                                                     and not name.startswith("$"))):
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] == "input":
                    self.ports[bit] = name
        # The logic cell or register that drives each bit
        self.logic = {}
        self.register_output = {}
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if kind in SEQUENTIAL:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    if isinstance(bit, int):
                        self.register_output[bit] = (cell_name, index)
            elif kind == SRAM:
                directions = cell.get("port_directions")
                if not directions:
                    raise sim.CheckError(f"{cell_name} ({kind}) has no port directions")
                for port, bits in cell["connections"].items():
                    if directions[port] == "output":
                        for bit in bits:
                            if isinstance(bit, int):
                                self.register_output[bit] = (cell_name, 0)
            elif kind == "$scopeinfo":
                continue
            elif kind in BITWISE or kind in WHOLE or kind in GATE_LOGIC:
                for bit_index, bit in enumerate(cell["connections"]["Y"]):
                    if isinstance(bit, int):
                        self.logic[bit] = (cell_name, bit_index)
            else:
                raise sim.CheckError(f"cell {cell_name} of type {kind} is not understood")

    def name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def constant(self, bit):
        # The value of a bit that the test controls or tie cells hold, or None
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in self.constants:
            return self.constants[bit]
        self.constants[bit] = None
        value = None
        if bit in self.ports:
            value = CONSTANT_PORTS.get(self.ports[bit])
        elif bit in self.logic:
            cell_name, bit_index = self.logic[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            connections = cell["connections"]

            def operand(port):
                bits = connections[port]
                return self.constant(bits[bit_index] if len(bits) > 1 else bits[0])

            if kind in ("$_NOT_", "$not") and len(connections["A"]) > bit_index:
                value = None if operand("A") is None else 1 - operand("A")
            elif kind in ("$_BUF_", "$pos") and len(connections["A"]) > bit_index:
                value = operand("A")
            elif kind in ("$_AND_", "$and", "$_OR_", "$or", "$_XOR_", "$xor") and \
                    len(connections["A"]) > bit_index and len(connections["B"]) > bit_index:
                values = (operand("A"), operand("B"))
                if kind in ("$_AND_", "$and"):
                    value = 0 if 0 in values else 1 if values == (1, 1) else None
                elif kind in ("$_OR_", "$or"):
                    value = 1 if 1 in values else 0 if values == (0, 0) else None
                elif None not in values:
                    value = values[0] ^ values[1]
            elif kind in ("$_MUX_", "$mux") and len(connections["S"]) == 1:
                select = self.constant(connections["S"][0])
                if select is not None:
                    value = operand("B" if select else "A")
        self.constants[bit] = value
        return value

    def follow(self, bit):
        # Step through buffers and inverters, and through gates that the constants make buffers
        while isinstance(bit, int) and bit in self.logic and self.constant(bit) is None:
            cell_name, bit_index = self.logic[bit]
            kind = self.cells[cell_name]["type"]
            inputs = [source for source in self.logic_inputs(cell_name, bit_index) if self.constant(source) is None]
            if len(inputs) != 1 or kind not in ("$_AND_", "$_OR_", "$_BUF_", "$_NOT_", "$_MUX_", "$and", "$or",
                                                    "$pos", "$not", "$mux"):
                break
            bit = inputs[0]
        return bit

    def logic_inputs(self, cell_name, bit_index):
        # The input bits on which one output bit of a logic cell depends
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in GATE_LOGIC:
            if kind == "$_MUX_":
                select = self.constant(connections["S"][0])
                if select is not None:
                    return [connections["B" if select else "A"][0]]
            return [bits[0] for port, bits in connections.items() if port != "Y"]
        if kind == "$mux" and len(connections["S"]) == 1:
            select = self.constant(connections["S"][0])
            if select is not None:
                return [connections["B" if select else "A"][bit_index]]
        if kind in BITWISE:
            signed = int(str(cell["parameters"].get("A_SIGNED", "0")), 2)
            result = []
            for port in ("A", "B", "S"):
                if port not in connections:
                    continue
                bits = connections[port]
                if kind == "$bwmux" or port != "S":
                    if bit_index < len(bits):
                        result.append(bits[bit_index])
                    elif bits and signed:
                        result.append(bits[-1])
                else:
                    result.extend(bits)
            return result
        if kind == "$mux":
            return [connections["A"][bit_index], connections["B"][bit_index]] + connections["S"]
        result = []
        for port, bits in connections.items():
            if port != "Y":
                result.extend(bits)
        return result

    def logic_polarities(self, cell_name, bit_index):
        # The input bits of one output bit with their polarity, +1, -1 or 0 for either
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in GATE_LOGIC and kind != "$_MUX_":
            return [(bit, GATE_LOGIC[kind]) for bit in self.logic_inputs(cell_name, bit_index)]
        if kind in POSITIVE or kind in NEGATIVE:
            polarity = 1 if kind in POSITIVE else -1
            return [(bit, polarity) for bit in self.logic_inputs(cell_name, bit_index)]
        if kind in MULTIPLEXER or kind == "$_MUX_":
            select = set(connections["S"])
            return [(bit, 0 if bit in select else 1) for bit in self.logic_inputs(cell_name, bit_index)]
        return [(bit, 0) for bit in self.logic_inputs(cell_name, bit_index)]

    def polarities(self, bit, memo):
        # The polarity of every path from each register or input port to one bit
        if not isinstance(bit, int):
            return {}
        if bit in memo:
            if memo[bit] is None:
                raise sim.CheckError(f"{self.name(bit)} lies on a combinational loop")
            return memo[bit]
        memo[bit] = None
        result = collections.defaultdict(set)
        if self.constant(bit) is not None:
            pass
        elif bit in self.register_output:
            result[self.register_output[bit]].add(1)
        elif bit in self.ports:
            result[self.ports[bit]].add(1)
        elif bit in self.logic:
            for source, polarity in self.logic_polarities(*self.logic[bit]):
                for leaf, leaf_polarities in self.polarities(source, memo).items():
                    for leaf_polarity in leaf_polarities:
                        if polarity == 0 or leaf_polarity == 0:
                            result[leaf].add(0)
                        else:
                            result[leaf].add(polarity * leaf_polarity)
        else:
            raise sim.CheckError(f"{self.name(bit)} has no driver")
        memo[bit] = dict(result)
        return memo[bit]

    def trace(self, bits):
        # Follow bits back through logic to registers and input ports
        registers = set()
        ports = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if self.constant(bit) is not None:
                continue
            if bit in self.register_output:
                registers.add(self.register_output[bit])
            elif bit in self.ports:
                ports.add(self.ports[bit])
            elif bit in self.logic:
                stack.extend(b for b in self.logic_inputs(*self.logic[bit]) if isinstance(b, int))
            else:
                raise sim.CheckError(f"{self.name(bit)} has no driver")
        return registers, ports


def elaborate(args, out_dir):
    # Elaborate and flatten the RTL, with the clock gate's model and the SRAM as an empty box
    design = sim.read_design()
    rtl = [os.path.join(sim.ROOT, path) for path in design["files"]]
    for replacement in args.replace:
        sim.need_file(replacement, "replacement")
        matches = [i for i, path in enumerate(rtl) if os.path.basename(path) == os.path.basename(replacement)]
        if len(matches) != 1:
            raise sim.CheckError(f"{replacement} replaces no RTL file")
        rtl[matches[0]] = os.path.abspath(replacement)
        sim.say(NAME, f"{os.path.basename(replacement)} taken from {replacement}")
    sources = [sim.need_file(sim.GATE_MODEL, "clock gate model")]
    sources += [sim.need_file(path, "RTL file") for path in rtl]
    netlist = os.path.join(out_dir, "vts.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = (f"read_liberty -lib {sim.pdk_file(sim.SRAM_LIB)}; read_slang --top {design['top']} "
                + " ".join(sources) + f"; hierarchy -top {design['top']}; proc; flatten; memory; opt_clean; "
                f"stat; write_json {netlist}")

    # Read a routed netlist instead, with each cell's Liberty function and the clock gate's model
    if args.odb:
        if args.replace:
            raise sim.CheckError("--replace applies to the RTL, not to a database")
        sim.say(NAME, f"writing the netlist of {args.odb}")
        gate_netlist = sim.write_netlist(NAME, args.odb, out_dir)
        commands = (f"read_liberty -ignore_miss_func {sim.pdk_file(sim.STDCELL_LIB)}; "
                    f"read_verilog -overwrite {sources[0]}; read_liberty -lib {sim.pdk_file(sim.SRAM_LIB)}; "
                    f"read_verilog {gate_netlist}; hierarchy -top {design['top']}; proc; flatten; opt_clean; "
                    f"stat; write_json {netlist}")
    sim.run(NAME, ["yosys", "-p", commands], os.path.join(out_dir, "yosys.log"))
    with open(sim.need_file(netlist, "elaborated netlist")) as handle:
        modules = json.load(handle)["modules"]
    if design["top"] not in modules:
        raise sim.CheckError(f"the elaborated netlist has no module {design['top']}")
    return Netlist(modules[design["top"]])


def main():
    parser = argparse.ArgumentParser(description="Check that no register of a running clock domain reads a "
                                                 "register that the other domain's reset clears, except through "
                                                 "a synchroniser's first stage, and that no reset's assertion can "
                                                 "load a register that the other domain reads.")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    parser.add_argument("--odb", help="check this routed database's netlist instead of the RTL")
    parser.add_argument("--out", default="build/checks/reset_crossing", help="build folder")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        sim.need_tool("yosys")
        os.makedirs(args.out, exist_ok=True)
        netlist = elaborate(args, args.out)

        # The registers: one element per bit, or one per SRAM macro
        elements = {}
        for cell_name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in SEQUENTIAL:
                clock_pin, async_pins, data_pins = SEQUENTIAL[kind]
                shared = [bit for pin in data_pins if pin != "D" for bit in connections[pin]]
                asynchronous = [bit for pin in async_pins for bit in connections[pin]]
                width = len(connections["Q"])
                for index, bit in enumerate(connections["Q"]):
                    name = netlist.name(bit) if isinstance(bit, int) else f"{cell_name}[{index}]"
                    if cell_name.startswith("$driver$"):
                        name = cell_name[len("$driver$"):] + (f"[{index}]" if width > 1 else "")
                    elif kind in GATE_REGISTERS:
                        name = re.sub(r"\$_\w+_$", "", cell_name.removeprefix("$flatten\\").split(".$auto$")[0])
                    elements[(cell_name, index)] = {
                        "name": name,
                        "clock": connections[clock_pin], "async": asynchronous,
                        "data": [connections["D"][index]] + shared, "d": connections["D"][index],
                        "enable": bool(shared) or "latch" in kind, "kind": kind, "cell": cell_name,
                        "index": index}
            elif kind == SRAM:
                directions = cell["port_directions"]
                clock = [bit for port, bits in connections.items() if port.endswith("_CLK") for bit in bits]
                data = [bit for port, bits in connections.items()
                        if directions[port] == "input" and not port.endswith("_CLK") for bit in bits]
                elements[(cell_name, 0)] = {"name": cell_name, "clock": clock, "async": [], "data": data,
                                            "d": None, "enable": True, "kind": kind, "cell": cell_name,
                                            "index": 0}
        if not elements:
            raise sim.CheckError("the elaborated netlist has no registers")

        # The clock of each register
        for key, element in elements.items():
            registers, ports = netlist.trace(element["clock"])
            clocks = ports & CLOCKS
            if len(clocks) != 1:
                raise sim.CheckError(f"{element['name']} is clocked from {sorted(clocks) or 'no clock port'}")
            element["domain"] = clocks.pop()

        # The resets that clear each register, also through the stages of a reset synchroniser
        resets = {}

        def reset_of(key, path=()):
            if key in resets:
                return resets[key]
            if key in path:
                raise sim.CheckError(f"the reset of {elements[key]['name']} depends on itself")
            registers, ports = netlist.trace(elements[key]["async"])
            result = set(ports) & set(RESET_HOME)
            for register in registers:
                result |= reset_of(register, path + (key,))
            resets[key] = frozenset(result)
            return resets[key]

        for key in elements:
            reset_of(key)
        cleared = collections.Counter(reset for key in elements for reset in resets[key])
        for reset in RESET_HOME:
            if cleared[reset] == 0:
                raise sim.CheckError(f"no register is cleared by {reset}")
            sim.say(NAME, f"{cleared[reset]} register bits cleared by {reset}")

        # Every register of a running domain that reads a register cleared by the other domain's reset
        violations = []
        first_stages = []
        pulse_violations = []
        gate_lines = []
        for key, element in sorted(elements.items(), key=lambda item: item[1]["name"]):
            sources, _ = netlist.trace(element["data"])
            for source in sorted(sources):
                for reset in sorted(resets[source] - resets[key]):
                    if element["domain"] == RESET_HOME[reset]:
                        continue
                    source_element = elements[source]
                    driver = netlist.follow(element["d"])
                    direct = (not element["enable"] and driver in netlist.register_output
                              and netlist.register_output[driver] == source
                              and source_element["domain"] != element["domain"])
                    line = f"{element['name']} ({element['domain']}) reads {source_element['name']}, cleared by {reset}"
                    if direct:
                        first_stages.append(line)
                    else:
                        violations.append(line)

        # The value that one reset gives a register bit
        def reset_value(key, reset):
            element = elements[key]
            cell = netlist.cells[element["cell"]]
            if element["kind"] in ("$adff", "$adffe", "$adlatch"):
                value = str(cell["parameters"]["ARST_VALUE"])
                return int(value[len(value) - 1 - element["index"]])
            if element["kind"] in GATE_REGISTERS and element["kind"][-2] in "01":
                return int(element["kind"][-2])
            if element["kind"] in ("$aldff", "$aldffe"):
                value = cell["connections"]["AD"][element["index"]]
                if value in ("0", "1"):
                    return int(value)
            if element["kind"] in ("$dffsr", "$dffsre", "$dlatchsr"):
                for pin, value in (("SET", 1), ("CLR", 0)):
                    registers, ports = netlist.trace([cell["connections"][pin][element["index"]]])
                    if reset in ports or any(reset in resets[register] for register in registers):
                        return value
            raise sim.CheckError(f"the reset value of {element['name']} ({element['kind']}) is not understood")

        # The registers that each register is read by in the other domain
        readers = collections.defaultdict(set)
        for key, element in elements.items():
            sources, _ = netlist.trace(element["data"])
            for source in sources:
                if elements[source]["domain"] != element["domain"]:
                    readers[source].add(element["domain"])

        # The load enables of every register read in the other domain and not cleared by its own reset
        loads = collections.defaultdict(list)
        for key in sorted(readers, key=lambda item: elements[item]["name"]):
            element = elements[key]
            for reset, home in RESET_HOME.items():
                if home != element["domain"] or reset in resets[key]:
                    continue
                enables = []
                gates, _ = netlist.trace(element["clock"])
                for gate in gates:
                    if "latch" not in elements[gate]["kind"]:
                        raise sim.CheckError(f"{element['name']} is clocked through register {elements[gate]['name']}")
                    enables.append((f"clock gate latch {elements[gate]['name']}", elements[gate]["d"]))
                connections = netlist.cells[element["cell"]]["connections"]
                if "SRST" in connections:
                    raise sim.CheckError(f"{element['name']} has a synchronous reset, which the check does not judge")
                if "EN" in connections and "latch" not in element["kind"]:
                    enables += [(f"enable of {element['name']}", bit) for bit in connections["EN"]]
                if not enables:
                    sources, _ = netlist.trace([element["d"]])
                    for source in sorted(sources):
                        if reset in resets[source]:
                            pulse_violations.append(f"{element['name']} ({element['domain']}) loads at every edge "
                                                    f"from {elements[source]['name']}, which {reset} clears")
                for enable_name, bit in enables:
                    loads[(enable_name, reset, bit)].append(element["name"])

        memo = {}
        checked = collections.Counter()
        for (enable_name, reset, bit), names in sorted(loads.items(), key=lambda item: item[0][:2]):
            checked[reset] += 1
            terms = []
            for leaf, polarity in sorted(netlist.polarities(bit, memo).items(), key=lambda item: str(item[0])):
                if isinstance(leaf, tuple):
                    if reset not in resets[leaf]:
                        continue
                    label = elements[leaf]["name"]
                    wanted = 1 if reset_value(leaf, reset) == 0 else -1
                elif leaf in RESET_LOW_INPUTS.get(reset, set()):
                    label = leaf
                    wanted = 1
                else:
                    continue
                sign = "".join("+" if p > 0 else "-" if p < 0 else "+-" for p in sorted(polarity, reverse=True))
                terms.append(f"{label} {sign}")
                if polarity != {wanted}:
                    pulse_violations.append(f"{enable_name}, which loads {len(names)} register bits read in the "
                                            f"other domain ({names[0]} and more), can rise as {reset} asserts "
                                            f"through {label} (paths {sign}, reset value "
                                            f"{0 if wanted > 0 else 1})")
            gate_lines.append(f"{enable_name} loads {len(names)} bits ({names[0]} ...), {reset}: "
                              + (", ".join(terms) or "no register that it clears"))
        for reset in RESET_HOME:
            if checked[reset] == 0:
                raise sim.CheckError(f"no load enable of a register read across the crossing was found for {reset}")
    except sim.CheckError as error:
        sim.fail(NAME, str(error))

    print(f"reset crossing: {len(elements)} register bits and macros, {len(first_stages)} synchroniser first "
          f"stages, {time.monotonic() - start:.0f} s", flush=True)
    for line in first_stages:
        print(f"  first stage: {line}")
    if not first_stages:
        print(f"FAIL {NAME}: no synchroniser first stage found, so the trace read nothing across the resets",
              flush=True)
        return 1
    for line in gate_lines:
        print(f"  load enable: {line}")
    failed = False
    if violations:
        for line in violations:
            print(f"  READ ACROSS RESET: {line}")
        print(f"FAIL {NAME}: {len(violations)} register bits of a running domain read a register that the other "
              f"domain's reset clears asynchronously", flush=True)
        failed = True
    if pulse_violations:
        for line in pulse_violations:
            print(f"  LOAD BY RESET: {line}")
        print(f"FAIL {NAME}: {len(pulse_violations)} load enables of registers read in the other domain can be "
              f"raised by their own domain's reset", flush=True)
        failed = True
    if failed:
        return 1
    print(f"PASS {NAME}: each register cleared by one domain's reset is read in the other domain only by a "
          f"synchroniser's first stage, and no reset's assertion can load a register that the other domain "
          f"reads", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
