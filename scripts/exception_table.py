#!/usr/bin/env python3
# Timing exceptions by endpoint group

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.abspath(os.path.dirname(__file__)))
NAME = "exception table"
SIGNOFF_CONFIG = "signoff/vts.toml"
DESIGN = "design.json"
LIBRARIES = ["platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"]
PATH_COMMANDS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}
CONSTANT_COMMANDS = {"set_case_analysis"}
UNTRACED_COMMANDS = {"set_disable_timing", "set_clock_groups", "create_generated_clock", "set_data_check"}
GROUP_LIMIT = 12
OPENROAD_FAILURES = re.compile(r"STA-\d+.*(not found|no valid objects)|\[ERROR|Error:|Traceback", re.I)

# Path search for one exception's -from, -through and -to, evaluated by the timer
CAPTURE_TCL = r"""
proc exception_table_endpoints {args} {
  if {![info exists ::exception_table_registers]} {
    foreach cell [all_registers -cells] {
      set ::exception_table_registers([get_full_name $cell]) 1
    }
  }
  set search {}
  set known {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
  set flags {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in $known} {
      incr i
      set option [regsub {^-(rise|fall)_} $word {-}]
      lappend search $option [lindex $args $i]
    } elseif {$word eq "-comment"} {
      incr i
    } elseif {$word in $flags || [string is double -strict $word]} {
      continue
    } else {
      error "exception_table: option '$word' is not understood"
    }
  }
  if {[llength $search] == 0} {
    error "exception_table: no -from, -through or -to"
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay max {*}$search -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend endpoints "$name\tport\t"
    } else {
      set cell [get_cells -of_objects $pin]
      set kind [expr {[info exists ::exception_table_registers([get_full_name $cell])] ? "register" : "cell"}]
      lappend endpoints "$name\t$kind\t[get_property $cell ref_name]"
    }
  }
  return [join [lsort -unique $endpoints] "\n"]
}
"""


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"FAIL {NAME}: {text}", flush=True)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


def commands(path):
    # Split an SDC file into commands with their first line
    with open(path) as handle:
        lines = handle.read().splitlines()
    result = []
    text = ""
    first = 0
    for number, line in enumerate(lines, 1):
        if not text:
            first = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        text += line.rstrip("\\").strip() + " "
        if line.endswith("\\"):
            continue
        result.append((first, text.strip()))
        text = ""
    return result


def words(text):
    # Split a command as written, keeping brackets and braces whole
    result = []
    current = ""
    depth = 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if current:
        result.append(current)
    return result


def written_scope(text):
    parts = words(text)
    scope = []
    for index, word in enumerate(parts[:-1]):
        if re.fullmatch(r"-(rise_|fall_)?(from|through|to)", word):
            scope.append(f"{word} {parts[index + 1]}")
    return " ".join(scope)


def exceptions(path):
    # Every exception in one SDC file
    found = []
    for line, text in commands(path):
        command = text.split()[0]
        # Sign-off counts a clock created on an inner pin as an exception too
        inner_clock = command == "create_clock" and "get_ports" not in text
        if command in UNTRACED_COMMANDS or inner_clock:
            fail(f"{path}:{line}: {command} is an exception that this script can't trace")
        if command in PATH_COMMANDS or command in CONSTANT_COMMANDS:
            found.append({"file": path, "line": line, "command": command, "text": text,
                          "scope": written_scope(text) if command in PATH_COMMANDS else " ".join(words(text)[1:])})
    return found


def evaluate(design, script):
    # Tcl errors come back as text, so catch them here
    result = design.evalTclString(f"if {{[catch {{{script}}} result]}} {{set result \"TCL ERROR: $result\"}} "
                                  f"else {{set result}}")
    if result.startswith("TCL ERROR: "):
        fail(f"{script.split(None, 1)[0]}: {result[11:]}")
    return result


def collect(mode, sdc_files, odb, json_out):
    # Trace one mode's exceptions in the timer, run inside openroad -python
    from openroad import Design, Tech

    tech = Tech()
    for library in LIBRARIES:
        base = os.environ["FLOW_HOME"] if library.startswith("platforms") else os.environ["PDK_ROOT"]
        tech.readLiberty(need_file(os.path.join(base, library), "Liberty"))
    design = Design(tech)
    design.readDb(need_file(odb, "database"))
    evaluate(design, CAPTURE_TCL)

    # Read each file, then evaluate its exceptions' objects as its variables stand
    traced = []
    for path in sdc_files:
        evaluate(design, f"read_sdc {path}")
        for exception in exceptions(path):
            if exception["command"] in PATH_COMMANDS:
                arguments = exception["text"].split(None, 1)[1]
                listing = evaluate(design, f"exception_table_endpoints {arguments}")
                exception["endpoints"] = [line.split("\t") for line in listing.splitlines() if line]
            else:
                exception["endpoints"] = []
            say(f"{mode}: {exception['file']}:{exception['line']} {exception['command']}, "
                f"{len(exception['endpoints'])} endpoints")
            traced.append(exception)
    with open(json_out, "w") as handle:
        json.dump({"mode": mode, "sdc": sdc_files, "exceptions": traced}, handle, indent=1)


def group_name(name, kind, cell):
    # Reduce an endpoint to its RTL register stem
    if kind == "port":
        return re.sub(r"\[\d+\]$", "", name), "port"
    instance, pin = name.rsplit("/", 1)
    if kind == "cell" and not cell.startswith("sg13g2_slgcp"):
        return f"{cell} (combinational)", pin
    stem = re.sub(r"\$_\w+_$", "", instance)
    stem = re.sub(r"\.u_cell$", "", stem)
    stem = re.sub(r"\[\d+\]$", "", stem)
    stem = re.sub(r"\[\d+\]", "[*]", stem)
    if not re.fullmatch(r"[A-Za-z_][\w.\[\]*]*", stem) or re.match(r"_\d+_$", stem):
        fail(f"endpoint {name} has no RTL register name")
    return stem, pin


def unit_name(stem):
    first = stem.split(".", 1)[0]
    return first if first == stem else f"{first}.*"


def rst_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def literal(text):
    return f"``{text}``" if text else ""


def write_table(results, odb, out_path, command_line):
    # Gather each exception's endpoints over the constraint sets
    modes = [result["mode"] for result in results]
    traced = collections.OrderedDict()
    for result in results:
        for exception in result["exceptions"]:
            where = f"{os.path.basename(exception['file'])}:{exception['line']}"
            if exception["command"] in PATH_COMMANDS and not exception["endpoints"]:
                fail(f"{result['mode']}: {where} matches no path")
            entry = traced.setdefault(where, {"exception": exception, "endpoints": {}})
            entry["endpoints"][result["mode"]] = sorted(tuple(endpoint) for endpoint in exception["endpoints"])

    # Share one block between exceptions of the same scope and endpoints, such as a bound and its hold false path
    blocks = []
    for where, entry in traced.items():
        exception = entry["exception"]
        match = None
        if exception["command"] in PATH_COMMANDS:
            match = next((block for block in blocks if block["scope"] == exception["scope"]
                          and block["endpoints"] == entry["endpoints"]), None)
        written = literal(" ".join(words(exception["text"])))
        if match:
            match["where"].append(where)
            match["written"].append(written)
        else:
            blocks.append({"where": [where], "written": [written], "scope": exception["scope"],
                           "command": exception["command"], "endpoints": entry["endpoints"]})

    # One row for each group of a block
    rows = []
    for block in blocks:
        where = block["where"][0] + "".join(
            f", {line.split(':')[1]}" if line.split(":")[0] == block["where"][0].split(":")[0] else f", {line}"
            for line in block["where"][1:])
        label = " and ".join(block["written"])
        endpoints = block["endpoints"]
        if block["command"] in CONSTANT_COMMANDS:
            rows.append([where, label, "constant, no path excepted", ""]
                        + ["0" if mode in endpoints else "" for mode in modes])
            continue
        counts = {mode: collections.Counter(group_name(*endpoint) for endpoint in listing)
                  for mode, listing in endpoints.items()}
        stems = {stem for counter in counts.values() for stem, _ in counter}
        if len(stems) > GROUP_LIMIT:
            for mode in counts:
                collapsed = collections.Counter()
                for (stem, pin), count in counts[mode].items():
                    collapsed[(unit_name(stem), pin)] += count
                counts[mode] = collapsed
        groups = sorted({group for counter in counts.values() for group in counter})
        for index, (stem, pin) in enumerate(groups):
            rows.append([where if index == 0 else "", label if index == 0 else "", literal(stem), pin]
                        + [str(counts[mode].get((stem, pin), 0)) if mode in counts else "" for mode in modes])

    # Totals by constraint set
    totals = []
    for result in results:
        endpoints = sum(len(exception["endpoints"]) for exception in result["exceptions"])
        totals.append([result["mode"], ", ".join(os.path.basename(path) for path in result["sdc"]),
                       str(len(result["exceptions"])), str(endpoints)])
    signoff = [result for result in results if result["mode"] != "flow"]
    distinct = {(exception["file"], exception["line"]) for result in signoff for exception in result["exceptions"]}
    excepted = sum(len(exception["endpoints"]) for result in signoff for exception in result["exceptions"])

    lines = [f".. Generated by scripts/exception_table.py from the database {odb}. Do not edit. Rebuild it with:",
             f"   {command_line}", "", ".. begin exceptions", ""]
    lines += rst_table("Exceptions and their endpoints", ["Line", "Exception as written", "Group", "Pin"] +
                       [mode.capitalize() for mode in modes], rows, [12, 38, 30, 7] + [6] * len(modes))
    lines += [".. end exceptions", "", ".. begin totals", ""]
    lines += rst_table("Totals by constraint set", ["Mode", "Constraint files", "Exceptions", "Endpoints"], totals,
                       [8, 60, 10, 10])
    lines.append(f"The sign-off modes hold {len(distinct)} distinct exceptions (by file and line) with "
                 f"{excepted} endpoints, an endpoint being counted once for each exception and mode that "
                 "reach it. The flow's set is not timed at sign-off.")
    lines += ["", ".. end totals", ""]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    return len(distinct), excepted


def main():
    parser = argparse.ArgumentParser(description="List each timing exception with its endpoints by register group.")
    parser.add_argument("--odb", default="build/flow/final/vts.odb", help="routed database")
    parser.add_argument("--out", default="doc/exception_table.rst", help="table to write")
    parser.add_argument("--work", default="build/checks/exception_table", help="folder for the timer's logs")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE,FILE",
                        help="a constraint set in place of the sign-off modes and the flow's")
    parser.add_argument("--collect", nargs=3, metavar=("MODE", "SDC_LIST", "JSON"), help=argparse.SUPPRESS)
    args = parser.parse_args()
    os.chdir(ROOT)

    if args.collect:
        mode, sdc_list, json_out = args.collect
        collect(mode, sdc_list.split(","), args.odb, json_out)
        return 0

    # Constraint sets of the sign-off modes and of the flow
    start = time.monotonic()
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    need_file(args.odb, "database")
    if args.sdc:
        sets = [(entry.split("=", 1)[0], entry.split("=", 1)[1].split(",")) for entry in args.sdc]
    else:
        with open(need_file(SIGNOFF_CONFIG, "sign-off configuration"), "rb") as handle:
            config = tomllib.load(handle)
        with open(need_file(DESIGN, "design description")) as handle:
            flow_sdc = json.load(handle)["flow"]["sdc"]
        sets = [(mode["name"], mode["sdc"]) for mode in config["mode"]] + [("flow", flow_sdc)]
    for mode, files in sets:
        for path in files:
            need_file(path, f"{mode} constraint file")

    # Trace each set in its own timer session
    os.makedirs(args.work, exist_ok=True)
    results = []
    for mode, files in sets:
        json_out = os.path.join(args.work, f"{mode}.json")
        log = os.path.join(args.work, f"{mode}.log")
        if os.path.exists(json_out):
            os.remove(json_out)
        say(f"tracing {mode} ({', '.join(files)}), log in {log}")
        command = ["openroad", "-python", "-no_init", "-threads", "1", "-exit", os.path.abspath(__file__),
                   "--odb", args.odb, "--collect", mode, ",".join(files), json_out]
        try:
            finished = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        except FileNotFoundError:
            fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{mode}: the timer ran past 30 minutes")
        with open(log, "w") as handle:
            handle.write(finished.stdout + finished.stderr)
        for line in (finished.stdout + finished.stderr).splitlines():
            if line.startswith(NAME) or line.startswith("FAIL ") or OPENROAD_FAILURES.search(line):
                print(f"  {line}", flush=True)
        problems = [line for line in (finished.stdout + finished.stderr).splitlines() if OPENROAD_FAILURES.search(line)]
        if finished.returncode != 0 or problems or not os.path.isfile(json_out):
            fail(f"{mode}: the timer failed or warned (exit {finished.returncode}), see {log}")
        with open(json_out) as handle:
            results.append(json.load(handle))

    # Write the table
    # Name the committed table in the header, so that a copy written elsewhere compares equal
    command_line = "python3 scripts/exception_table.py " + " ".join(
        [f"--odb {args.odb}", "--out doc/exception_table.rst"] + [f"--sdc {entry}" for entry in args.sdc])
    exception_count, endpoint_count = write_table(results, args.odb, args.out, command_line)
    say(f"wrote {args.out} in {time.monotonic() - start:.0f} s")
    print(f"FIGURE exceptions {exception_count}")
    print(f"FIGURE excepted_endpoints {endpoint_count}")
    print(f"PASS {NAME}: {exception_count} exceptions over {endpoint_count} endpoints in the sign-off modes",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
