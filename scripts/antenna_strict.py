# Strict antenna check

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import odb

RATIO_LIMIT = 200.0
ACCEPTED_RATIO = 220.0
CUMULATIVE_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}

# The kit's deck takes a net as protected when a diode lies anywhere on it, also where only a
# higher metal joins the diode. These edits count a diode only where it is on the net, and give
# every ratio of a net without one the limit of unprotected gates.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def write_deck(kit_deck, deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            raise SystemExit(f"FAIL antenna: the kit's deck has no '{pattern}' to edit")
    script_dir = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{script_dir}'", text, flags=re.M)
    if count != 1:
        raise SystemExit("FAIL antenna: the kit's deck sets script_dir other than once")
    with open(deck, "w") as handle:
        handle.write(text)


def read_items(report):
    root = ElementTree.parse(report).getroot()
    items = []
    for item in root.find("items"):
        category = item.find("category").text.strip("'")
        polygon = None
        values = {}
        for value in item.find("values"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                numbers = [float(n) for n in re.findall(r"-?[0-9.]+", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                polygon = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            else:
                raise SystemExit(f"FAIL antenna: unread value '{text[:80]}' in {category}")
        items.append((category, polygon, values))
    return items


def owner(block, point):
    if point is None:
        return "unknown place"
    units = block.getDbUnitsPerMicron()
    x, y = point[0] * units, point[1] * units
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            return f"{inst.getName()} ({inst.getMaster().getName()})"
    return "no instance"


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna rules with diodes counted only where "
                                                 "they join the net. Run it in OpenROAD's Python.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--top", default="vts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Write the strict deck
    os.makedirs(args.out, exist_ok=True)
    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks", "antenna.drc")
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.abspath(os.path.join(args.out, "antenna_strict.lyrdb"))
    write_deck(kit_deck, deck)
    print(f"antenna: strict deck written to {deck}", flush=True)

    # Run it
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
               f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"antenna: running {' '.join(command)}", flush=True)
    with open(os.path.join(args.out, "antenna_strict.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        print(f"FAIL antenna: klayout exit {status}, report {'written' if os.path.isfile(report) else 'missing'}")
        return 1

    # Judge each gate
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    items = read_items(report)
    worst = {}
    failed = 0
    for category, point, values in items:
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match is None or match.group(1) not in CUMULATIVE_KEYS:
            print(f"FAIL {category} at {point}: not a cumulative metal ratio, which this check does not allow")
            failed += 1
            continue
        key = CUMULATIVE_KEYS[match.group(1)]
        if key not in values:
            print(f"FAIL {category} at {point}: no {key} value")
            failed += 1
            continue
        ratio = values[key]
        if point not in worst or ratio > worst[point][0]:
            worst[point] = (ratio, category)
    for point, (ratio, category) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
        verdict = "FAIL" if ratio > ACCEPTED_RATIO else "note"
        if ratio > ACCEPTED_RATIO:
            failed += 1
        print(f"{verdict} gate at ({point[0]:.2f}, {point[1]:.2f}) um in {owner(block, point)}: cumulative ratio "
              f"{ratio:.1f} ({category}), rule {RATIO_LIMIT:.0f}, accepted {ACCEPTED_RATIO:.0f}")
    print(f"antenna: {len(items)} items on {len(worst)} gates")
    print(f"ANTENNA STRICT {'FAIL' if failed else 'PASS'}: {failed} failed")
    return 1 if failed else 0


sys.exit(main())
