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

    # SPARE FLOPS
    # With --spares PREFIX, a scan flop of that name whose D is on a tie-low cell holds 0 from its first edge on, and
    # one whose output reaches only scan inputs, which scan_en = 0 blocks, has no partner in the RTL. It is read as a
    # tie-high cell on QN. A spare flop that an ECO has connected to logic stays a flop.
    tie_low = {net_name(pins[instance]["L"]) for instance, cell in cells.items()
               if cell.startswith("TIELO") and "L" in pins[instance]}
    positions = {instance: index for index, statement in enumerate(statements)
                 for match in [INSTANCE.match(statement)] if match for instance in [match.group(2)]}
    spares = 0
    for instance, cell in cells.items():
        connections = pins[instance]
        if not arguments.spares or not instance.startswith(arguments.spares) or not SCAN_FLOP.match(cell):
            continue
        if net_name(connections.get("D", "")) not in tie_low or "QN" not in connections:
            continue
        if scan_path_only(net_name(connections["QN"]), readers, cells, pins):
            continue
        statements[positions[instance]] = f"\n TIEHIx1_ASAP7_75t_R {instance} (.H({connections['QN']}))"
        spares += 1

    # GATED MACROS
    # With --gated-macros, a library clock gate whose clock reaches a macro's clk pin through buffers is read as a
    # buffer, so the macro is compared with a free-running clock. That is exact only for a macro that does nothing on
    # an edge with ce_in low, and where the gate's enable is the macro's own ce_in and its test enable is scan_en,
    # which the proof holds at 0. Any other gate in front of a macro stops here.
    gated = 0
    if arguments.gated_macros:
        drivers = {}
        for instance, connections in pins.items():
            for pin in ("Y", "GCLK"):
                if pin in connections:
                    drivers[net_name(connections[pin])] = instance

        def source(net):
            for _ in range(64):
                instance = drivers.get(net)
                if instance is None or not PASS_THROUGH.match(cells[instance]) or cells[instance].startswith("INV"):
                    return net
                net = net_name(pins[instance]["A"])
            return net

        for instance, cell in cells.items():
            if not cell.startswith("ICG"):
                continue
            todo, seen, macros = [net_name(pins[instance]["GCLK"])], set(), []
            while todo:
                net = todo.pop()
                if net in seen:
                    continue
                seen.add(net)
                for reader, pin in readers.get(net, []):
                    if cells[reader].startswith("fakeram"):
                        macros.append((reader, pin))
                    elif PASS_THROUGH.match(cells[reader]) and pin == "A":
                        todo.append(net_name(pins[reader]["Y"]))
            if not macros:
                continue
            enable = source(net_name(pins[instance]["ENA"]))
            for macro, pin in macros:
                if pin != "clk":
                    sys.exit(f"{instance}: gated clock reaches {macro} pin {pin}, not clk")
                if source(net_name(pins[macro]["ce_in"])) != enable:
                    sys.exit(f"{instance}: enable {enable} is not the chip enable of {macro}")
            if source(net_name(pins[instance]["SE"])) != "scan_en":
                sys.exit(f"{instance}: test enable is not scan_en")
            statements[positions[instance]] = (f"\n {REPLACEMENT_CELL} {instance} (.A({pins[instance]['CLK']}),\n"
                                               f"    .Y({pins[instance]['GCLK']}))")
            gated += 1
        if gated == 0:
            sys.exit("--gated-macros: no clock gate in front of a macro")

    Path(arguments.output).write_text(";".join(statements))
    print(f"Lockup latches read as buffers: {len(latches)}")
    print(f"Spare flops read as tie cells: {spares}")
    if arguments.gated_macros:
        print(f"Macro clock gates read as buffers: {gated}")


def clock_gates(path):
    # Library clock gates whose gated clock reaches no macro, through buffers. Under clock_gates: as_enables these
    # stand for enables and have no partner; a gate in front of a macro's clock pin stays a cell.
    cells = {}
    pins = {}
    readers = defaultdict(list)
    for statement in Path(path).read_text().split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "reg"):
            continue
        cell, instance, connections = match.groups()
        cells[instance] = cell
        pins[instance] = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        for pin, net in pins[instance].items():
            if pin not in ("Y", "Q", "QN", "GCLK"):
                readers[net].append(instance)
    gates = set()
    for instance, cell in cells.items():
        if not cell.startswith("ICG"):
            continue
        todo, seen, macro = [pins[instance].get("GCLK", "")], set(), False
        while todo and not macro:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader in readers.get(net, []):
                if cells[reader].startswith("fakeram"):
                    macro = True
                elif PASS_THROUGH.match(cells[reader]):
                    todo.append(pins[reader].get("Y", ""))
        if not macro:
            gates.add(instance.lstrip("\\"))
    return gates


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
        for key in ("open", "broken", "agreed_open"):
            if points.get(key):
                problems.append(f"{points[key]} {key.replace('_', ' ')} points in the {design.get('role')}")
        skipped = sum(points.get("skipped", {}).values())
        if skipped:
            problems.append(f"{skipped} skipped points in the {design.get('role')}")
    unpaired = registers.get("unpaired")
    gates = [0, 0]
    if unpaired and any(unpaired) and "clock_gates: as_enables" in " ".join(report.get("assumes", [])):
        gates = [len(clock_gates(folder / "in" / name)) for name in ("words.v", "net.v")]
        names = [clock_gates(folder / "in" / name) for name in ("words.v", "net.v")]
        opened = report.get("opened", [[], []])
        strays = [name for side in (0, 1) for name in opened[side] if name not in names[side]]
        if strays:
            problems.append(f"registers without partner that are not clock gates: {', '.join(strays[:5])}")
        for design in report.get("designs", []):
            side = design.get("index", 0) - 1
            if side in (0, 1) and design.get("compare_points", {}).get("one_sided") == gates[side]:
                design["compare_points"]["one_sided"] = 0
        if list(unpaired) == gates:
            unpaired = [0, 0]
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        if points.get("one_sided"):
            problems.append(f"{points['one_sided']} one sided points in the {design.get('role')}")
    if unpaired is None and not problems:
        problems.append("no record of register pairs")
    elif unpaired and any(unpaired):
        problems.append(f"{sum(unpaired)} registers without partner")
    if report.get("why"):
        problems.append(report["why"])

    summary = f"{compared} of {comparable} compare points, {paired} register pairs"
    if any(gates):
        summary += f", clock gates taken as enables {gates[0]} and {gates[1]}"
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
        prepare.add_argument("--gated-macros", action="store_true")
        prepare.add_argument("--spares", default="", metavar="PREFIX")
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
