#!/usr/bin/env python3
# Scale every resistance and capacitance of a SPEF file

# The flow's extraction is nominal, and sign-off extracts its own parasitics at each corner. The test control window is
# measured on copies scaled by the margin that the integration notes name, so that its limits hold for either.

import argparse
import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def scaled(field, scale, line_number):
    if not NUMBER.match(field):
        raise ValueError(f"line {line_number}: '{field}' is not a number")
    return f"{float(field) * scale:.6g}"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF file with every resistance and capacitance "
                                                 "multiplied by one factor.")
    parser.add_argument("--scale", type=float, required=True, help="factor, such as 1.12")
    parser.add_argument("spef", help="input SPEF file")
    parser.add_argument("out", help="output SPEF file")
    args = parser.parse_args()
    if args.scale <= 0:
        print(f"FAIL scale spef: scale {args.scale} is not positive")
        return 1

    section = None
    counts = {"nets": 0, "capacitances": 0, "resistances": 0}
    try:
        with open(args.spef) as source, open(args.out, "w") as target:
            for line_number, line in enumerate(source, 1):
                fields = line.split()
                if not fields:
                    target.write(line)
                    continue
                keyword = fields[0]
                if keyword in ("*D_NET", "*R_NET"):
                    # *D_NET name total_capacitance
                    if len(fields) != 3:
                        raise ValueError(f"line {line_number}: a net header has {len(fields)} fields")
                    fields[2] = scaled(fields[2], args.scale, line_number)
                    counts["nets"] += 1
                    section = None
                    line = " ".join(fields) + "\n"
                elif keyword in ("*CAP", "*RES"):
                    section = keyword
                elif keyword in ("*CONN", "*END", "*INDUC"):
                    section = None if keyword != "*INDUC" else keyword
                elif section in ("*CAP", "*RES") and not keyword.startswith("*") and not keyword.startswith("//"):
                    # id node value, id node node value (coupling or resistance)
                    if len(fields) not in (3, 4) or (section == "*RES" and len(fields) != 4):
                        raise ValueError(f"line {line_number}: a {section} entry has {len(fields)} fields")
                    fields[-1] = scaled(fields[-1], args.scale, line_number)
                    counts["capacitances" if section == "*CAP" else "resistances"] += 1
                    line = " ".join(fields) + "\n"
                elif section == "*INDUC":
                    raise ValueError(f"line {line_number}: inductances are not handled")
                target.write(line)
    except (OSError, ValueError) as error:
        print(f"FAIL scale spef: {error}")
        return 1
    if min(counts.values()) == 0:
        print(f"FAIL scale spef: {args.spef} gave {counts['nets']} nets, {counts['capacitances']} capacitances and "
              f"{counts['resistances']} resistances")
        return 1
    print(f"scale spef: {counts['nets']} nets, {counts['capacitances']} capacitances and {counts['resistances']} "
          f"resistances scaled by {args.scale} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
