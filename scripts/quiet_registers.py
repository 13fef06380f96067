#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORT = "clk"
QUIET_SHARE = 0.01
FULL_RATE_SHARE = 0.999
FLOP_CELL = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"(BUF|INV|CKINV|HB\d)\w*_ASAP7_75t_\w+$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{([-+.\deE]+) [-+.\deE]+\}$')
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
SYNTHESIS_ENABLE = re.compile(r"\$_\w*DFFC?E_")
SUMMARY = [
    ("all", "All flops (sequential power)"),
    ("full_rate", "Clock pin at the full rate"),
    ("full_rate_quiet", "Quiet, of those at the full rate"),
    ("free", "Fed from the clock tree without a gate"),
    ("free_quiet", "Quiet, of those without a gate"),
    ("gated", "Behind a clock gate"),
    ("other", "On another clock or driver"),
]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class QuietError(Exception):
    pass


def existing(path):
    if not path.is_file():
        raise QuietError(f"{path}: missing")
    return path


# ACTIVITY
# Keys are pin names (INSTANCE.PIN) and ports, and the file ends with the
# block that applies them, so a file without that block is truncated.
def read_activity(path):
    rates = {}
    footer = False
    for number, line in enumerate(existing(path).open(), 1):
        line = line.rstrip("\n")
        if footer or line.startswith("foreach "):
            footer = True
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        except (AttributeError, ValueError):
            raise QuietError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if not footer:
        raise QuietError(f"{path}: no closing foreach block (truncated file?)")
    return rates


# NETLIST
def read_netlist(path):
    cells, pins, drivers = {}, {}, {}
    text = existing(path).read_text()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        connections = {pin: net.lstrip("\\") for pin, net in PIN.findall(match.group(3))}
        cells[name] = cell
        pins[name] = connections
        for output in ("Y", "GCLK"):
            if output in connections:
                drivers[connections[output]] = name
    if not cells:
        raise QuietError(f"{path}: no cell instances")
    return cells, pins, drivers


def clock_source(net, cells, pins, drivers):
    while net in drivers:
        driver = drivers[net]
        if GATE_CELL.match(cells[driver]):
            return "gated"
        if not BUFFER_CELL.match(cells[driver]):
            return "other"
        net = pins[driver].get("A", "")
    return net


# POWER
def read_power(path):
    power = {}
    with existing(path).open() as table:
        if table.readline().rstrip("\n").split("\t") != INSTANCE_HEADER:
            raise QuietError(f"{path}:1: not the instance table header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[5]) * 1000.0
            except (IndexError, ValueError):
                raise QuietError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    return power


def register_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def classify(activity, netlist, power):
    cells, pins, drivers = netlist
    if CLOCK_PORT not in activity:
        raise QuietError(f"no activity for the clock port {CLOCK_PORT}")
    clock_rate = activity[CLOCK_PORT]
    quiet_rate = QUIET_SHARE * clock_rate / 2.0
    totals = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0, 0.0])
    for name, cell in cells.items():
        if not FLOP_CELL.match(cell):
            continue
        for pin in ("CLK", "QN"):
            if f"{name}.{pin}" not in activity:
                raise QuietError(f"flop {name}: no activity on {pin}")
        if name not in power:
            raise QuietError(f"flop {name}: not in the instance power table")
        full_rate = activity[f"{name}.CLK"] >= FULL_RATE_SHARE * clock_rate
        quiet = activity[f"{name}.QN"] < quiet_rate
        source = clock_source(pins[name]["CLK"], cells, pins, drivers)
        classes = ["all", source if source == "gated" else "free" if source == CLOCK_PORT else "other"]
        classes += ["full_rate"] * full_rate + ["full_rate_quiet"] * (full_rate and quiet)
        classes += ["free_quiet"] * (source == CLOCK_PORT and quiet)
        for key in classes:
            totals[key][0] += 1
            totals[key][1] += power[name]
        if source == CLOCK_PORT and quiet:
            group = groups[register_name(name)]
            group[0] += 1
            group[1] += bool(SYNTHESIS_ENABLE.search(name))
            group[2] += power[name]
    return totals, groups


def table(totals, groups, rows):
    ranked = sorted(groups.items(), key=lambda item: -item[1][2])
    shown = [(f"``{name}``", group) for name, group in ranked[:rows]]
    others = [group for _, group in ranked[rows:]]
    if others:
        shown.append((f"Others ({len(others)} registers)", [sum(column) for column in zip(*others)]))
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Register", "     - Flops",
             "     - Enable kept by synthesis", "     - Power (mW)"]
    for label, (count, enabled, milliwatts) in shown:
        lines += [f"   * - {label}", f"     - {count}", f"     - {enabled}", f"     - {milliwatts:.3f}"]

    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Flops", "     - Count", "     - Power (mW)"]
    for key, label in SUMMARY:
        count, milliwatts = totals[key]
        lines += [f"   * - {label}", f"     - {count}", f"     - {milliwatts:.2f}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", type=Path, help="activity.tcl of the power run")
    parser.add_argument("power", type=Path, help="instances.tsv of the power run")
    parser.add_argument("netlist", type=Path, help="final netlist")
    parser.add_argument("--rows", type=int, default=25)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    try:
        activity = read_activity(arguments.activity)
        power = read_power(arguments.power)
        netlist = read_netlist(arguments.netlist)
        totals, groups = classify(activity, netlist, power)
    except QuietError as error:
        print(f"quiet registers: {error}", file=sys.stderr)
        return 1

    text = table(totals, groups, arguments.rows)
    if arguments.out:
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
