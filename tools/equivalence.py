#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REPLACEMENT_CELL = "BUFx2_ASAP7_75t_R"


def net_name(text):
    return re.sub(r"\s+", "", text)


def scan_path_only(start, readers, cells, pins):
    # Only buffers, inverters, scan inputs of flops and scan_out may lie behind the latch.
    seen = set()
    todo = [start]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            continue
        for instance, pin in readers.get(net, []):
            cell = cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                continue
            if PASS_THROUGH.match(cell) and pin == "A":
                todo.append(net_name(pins[instance]["Y"]))
                continue
            return f"{instance} ({cell}) pin {pin}"
    return None


def without_scan_out(text, top, source):
    text, count = re.subn(rf"(\bmodule\s+{top}\s*\([^;]*?)\s*,\s*scan_out\b", r"\1", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no scan_out in the port list of {top}")
    declaration = re.compile(r"^[ \t]*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;[ \t]*\n", re.M)
    if re.search(r"\bwire\s+(\[\d+:\d+\]\s*)?scan_out\s*;", text):
        text, count = declaration.subn("", text, count=1)
    else:
        text, count = declaration.subn(r" wire \1scan_out;\n", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of scan_out")
    return text


def reference(arguments):
    text = Path(arguments.netlist).read_text()
    Path(arguments.output).write_text(without_scan_out(text, arguments.top, arguments.netlist))


def candidate(arguments):
    text = without_scan_out(Path(arguments.netlist).read_text(), arguments.top, arguments.netlist)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{arguments.netlist}: assign statements are not read by this step")

    # INSTANCES
    statements = text.split(";")
    cells = {}
    pins = {}
    readers = defaultdict(list)
    latches = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "reg"):
            continue
        cell, instance, connections = match.groups()
        cells[instance] = cell
        pins[instance] = {pin: net for pin, net in PIN.findall(connections)}
        for pin, net in pins[instance].items():
            if pin not in ("Y", "Q", "QN"):
                readers[net_name(net)].append((instance, pin))
        if LATCH.match(cell):
            latches.append((index, instance))

    # LOCKUP LATCHES
    # A lockup latch has no partner among the registers of the RTL, so it is read as a buffer. That is exact only
    # where the latch feeds nothing but scan inputs, which scan_en = 0 blocks, so anything else behind it stops here.
    for index, instance in latches:
        connections = pins[instance]
        if sorted(connections) != ["CLK", "D", "Q"]:
            sys.exit(f"{instance}: latch pins {sorted(connections)} are not CLK, D and Q")
        reader = scan_path_only(net_name(connections["Q"]), readers, cells, pins)
        if reader:
            sys.exit(f"{instance}: latch output reaches {reader}, not only scan inputs")
        statements[index] = (f"\n {REPLACEMENT_CELL} {instance} (.A({connections['D']}),\n"
                             f"    .Y({connections['Q']}))")

    Path(arguments.output).write_text(";".join(statements))
    print(f"Lockup latches read as buffers: {len(latches)}")


def read_report(folder):
    try:
        return json.loads((folder / "report.json").read_text())
    except (OSError, ValueError):
        return None


def verdict(arguments):
    folder = Path(arguments.folder)
    status = int(arguments.status)
    (folder / "status").write_text(f"{status}\n")
    report = read_report(folder)
    if report is None:
        print(f"Equivalence: FAIL, no report, exit {status} ({arguments.label}, see {folder}/run.log)")
        return 1

    name = report.get("verdict", "no verdict")
    comparison = report.get("comparison", {})
    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)
    differences = comparison.get("differences_found", 0)
    registers = report.get("registers", {})
    paired = registers.get("paired", 0)

    # OPEN POINTS
    problems = []
    if status != 0 or report.get("exit_code") != 0 or name != "EQUIVALENT":
        problems.append(f"exit {status}")
    if report.get("mode", {}).get("strictness") != "strict":
        problems.append("not compared register by register")
    if differences:
        problems.append(f"{differences} points differ")
    if compared != comparable or comparable == 0:
        problems.append(f"{comparable - compared} points not compared")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        for key in ("one_sided", "open", "broken", "agreed_open"):
            if points.get(key):
                problems.append(f"{points[key]} {key.replace('_', ' ')} points in the {design.get('role')}")
        skipped = sum(points.get("skipped", {}).values())
        if skipped:
            problems.append(f"{skipped} skipped points in the {design.get('role')}")
    unpaired = registers.get("unpaired")
    if unpaired is None and not problems:
        problems.append("no record of register pairs")
    elif unpaired and any(unpaired):
        problems.append(f"{sum(unpaired)} registers without partner")
    if report.get("why"):
        problems.append(report["why"])

    summary = f"{compared} of {comparable} compare points, {paired} register pairs"
    if problems:
        print(f"Equivalence: FAIL, {name}, {summary}, {'; '.join(problems)} ({arguments.label})")
        return 1
    seconds = report.get("resources", {}).get("wall_s", 0)
    print(f"Equivalence: PASS, {name}, {summary}, {seconds:.0f} s ({arguments.label})")
    return 0


def expect_difference(arguments):
    # The bad input must fail on points that differ, not on a crash, a refusal or the budget.
    folder = Path(arguments.folder)
    report = read_report(folder)
    status_file = folder / "status"
    status = status_file.read_text().strip() if status_file.exists() else "none"
    differences = report.get("comparison", {}).get("differences", []) if report else []
    found = report.get("comparison", {}).get("differences_found", 0) if report else 0
    if status == "1" and report.get("exit_code") == 1 and found:
        names = ", ".join(str(item.get("golden")) for item in differences[:3])
        print(f"Equivalence case {arguments.label}: fails as it must, {report.get('verdict')}, "
              f"{found} points differ ({names})")
        return 0
    verdict_name = report.get("verdict") if report else "no report"
    print(f"Equivalence case {arguments.label}: FAIL, expected points that differ, got {verdict_name}, exit {status}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("reference", "candidate"):
        prepare = commands.add_parser(name)
        prepare.add_argument("--top", required=True)
        prepare.add_argument("netlist")
        prepare.add_argument("output")
    judge = commands.add_parser("verdict")
    judge.add_argument("folder")
    judge.add_argument("status")
    judge.add_argument("--label", default="")
    expect = commands.add_parser("expect-difference")
    expect.add_argument("folder")
    expect.add_argument("--label", default="")
    arguments = parser.parse_args()
    if arguments.command == "reference":
        reference(arguments)
        return 0
    if arguments.command == "candidate":
        candidate(arguments)
        return 0
    if arguments.command == "expect-difference":
        return expect_difference(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
