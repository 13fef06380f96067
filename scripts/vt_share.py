#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# INSTANCES
def def_cells(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit("no COMPONENTS section")
    return [words[2] for words in (s.split() for s in match.group(1).split(";")) if len(words) > 2 and words[0] == "-"]


def verilog_cells(text):
    text = re.sub(r"//.*|/\*.*?\*/", "", text, flags=re.S)
    cells = re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [cell for cell in cells if cell != "module"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, percent")
    args = parser.parse_args()

    text = open(args.design).read()
    cells = def_cells(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_cells(text)

    # Fill, tap and decap cells carry no logic, and macros have no flavour.
    counts = Counter()
    excluded = Counter()
    for cell in cells:
        match = FLAVOUR.search(cell)
        if not match:
            excluded["macro or other"] += 1
        elif PHYSICAL.match(cell):
            excluded["fill, tap, decap"] += 1
        else:
            counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print("VT share: no standard cells in %s" % args.design)
        print("FAIL")
        return 1
    for key in ("SL", "L", "R"):
        print("VT share: %-5s %8d %6.1f %%" % (NAMES[key], counts[key], 100.0 * counts[key] / total))
    print("VT share: total %8d standard cells" % total)
    for what, count in sorted(excluded.items()):
        print("VT share: left out %d %s" % (count, what))

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("VT share: SLVT %.1f %% of instances, limit %.1f %%" % (share, args.limit))
    print(verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
