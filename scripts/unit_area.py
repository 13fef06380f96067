#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
FLOP = re.compile(r"^(DFF|SDF|ICG|DLL)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


# LEF SIZES
def read_sizes(platform_dir):
    sizes = {}
    for lef in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


# UNIT OF AN INSTANCE
# Lanes are counted one by one, every other unit by its top-level name.
def unit_of(name):
    name = name.lstrip("\\")
    lane = re.match(r"g_lane\[(\d+)\]", name)
    if lane:
        return "lane"
    head = re.split(r"[.$]", name)[0]
    return head if head.startswith("u_") else "top"


def nets_of(expression):
    return re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", expression.strip("{} "))


# COMBINATIONAL CELLS BY UNIT
# A register keeps its unit's name and a gate does not, so each gate is given
# the unit of the nearest register that it feeds, by a breadth-first walk
# backward from every register and macro input at once.
def attribute(instances):
    driver = {}
    inputs = {}
    for name, (master, pins) in instances.items():
        inputs[name] = []
        for pin, expression in pins:
            for net in nets_of(expression):
                if pin in OUTPUTS:
                    driver[net] = name
                else:
                    inputs[name].append(net)
    unit = {}
    frontier = []
    for name, (master, pins) in instances.items():
        if FLOP.match(master) or master.startswith("fakeram"):
            unit[name] = unit_of(name)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for net in inputs[name]:
                source = driver.get(net)
                if source and source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    if not sizes:
        sys.exit("no LEF sizes under %s" % args.platform)
    instances = {}
    for master, name, body in INSTANCE.findall(open(args.netlist).read()):
        if master in KEYWORDS:
            continue
        if master not in sizes:
            sys.exit("instance %s of %s has no LEF size" % (name, master))
        instances[name] = (master, PIN.findall(body))
    if not instances:
        sys.exit("no cells read from %s" % args.netlist)
    unit_by_instance = attribute(instances)

    area = defaultdict(float)
    flops = defaultdict(int)
    cells = defaultdict(int)
    macros = defaultdict(float)
    for name, (master, pins) in instances.items():
        unit = unit_by_instance.get(name, "unattributed")
        if master.startswith("fakeram"):
            macros[unit] += sizes[master]
            continue
        area[unit] += sizes[master]
        cells[unit] += 1
        if FLOP.match(master):
            flops[unit] += 1

    total = sum(area.values())
    print("%-16s %8s %8s %10s %7s %10s" % ("unit", "cells", "flops", "area_um2", "share", "macro_um2"))
    for unit in sorted(area, key=lambda u: -area[u]):
        print("%-16s %8d %8d %10.1f %6.1f%% %10.1f" % (unit, cells[unit], flops[unit], area[unit],
                                                      100 * area[unit] / total, macros[unit]))
    print("%-16s %8d %8d %10.1f %6.1f%% %10.1f" % ("total", sum(cells.values()), sum(flops.values()), total, 100.0,
                                                  sum(macros.values())))


if __name__ == "__main__":
    main()
