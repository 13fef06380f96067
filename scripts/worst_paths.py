#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SETUP_COUNT = 10
HOLD_COUNT = 5

PIN_ROW = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)$")
LABEL_ROW = re.compile(r"^\s*(?:-?[\d.]+\s+){1,2}(?:[\^v]\s+)?[A-Za-z_][^()/]*(?:\([^()/]*\))?$")
SLACK_ROW = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
BORROW_ROW = re.compile(r"^[A-Za-z][\w ]*\s+-?[\d.]+$")
TABLE_HEAD = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


class ReportError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(pin):
    if "/" not in pin:
        return "port"
    name = instance_of(pin)
    return name.split(".", 1)[0] if "." in name else "top"


# PATH REPORT
# One block per path, as report_checks writes it in full_clock_expanded form.
def read_report(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    blocks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            blocks.append([])
        if blocks:
            blocks[-1].append((number, line))
    if not blocks:
        raise ReportError(f"{path}: no path in the report")
    return [read_path(path, block) for block in blocks]


def read_path(path, block):
    first = block[0][0]
    fields = {}
    rows = []
    arrival = None
    slack = None
    in_table = False
    for number, line in block:
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        key = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)", line)
        if key and not in_table:
            fields[key.group(1)] = key.group(2)
            continue
        if not in_table:
            if TABLE_HEAD.match(text):
                in_table = True
            elif not text.startswith("("):
                raise ReportError(f"{path}:{number}: cannot read '{text}'")
            continue
        if slack is not None:
            # A latch endpoint adds its time borrowing after the slack.
            if text == "Time Borrowing Information" or BORROW_ROW.match(text):
                continue
            raise ReportError(f"{path}:{number}: cannot read '{text}'")
        pin = PIN_ROW.match(line)
        if pin:
            rows.append((number, pin.group(1) is not None, pin.group(7), pin.group(8)))
            continue
        found = SLACK_ROW.match(line)
        if found:
            slack = float(found.group(1))
            continue
        if LABEL_ROW.match(line):
            if line.rstrip().endswith("data arrival time") and arrival is None:
                arrival = len(rows)
            continue
        raise ReportError(f"{path}:{number}: cannot read '{text}'")

    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in fields:
            raise ReportError(f"{path}:{first}: path has no '{key}' line")
    if arrival is None or slack is None:
        raise ReportError(f"{path}:{first}: path to {fields['Endpoint']} ends before its "
                          f"{'data arrival time' if arrival is None else 'slack'} line (truncated report?)")

    # Data path runs from the startpoint's own rows to the arrival line.
    start = fields["Startpoint"]
    data = rows[:arrival]
    begin = next((index for index, row in enumerate(data) if instance_of(row[2]) == start), None)
    if begin is None:
        raise ReportError(f"{path}:{first}: startpoint {start} is not on its data path")
    data = data[begin:]
    depth = sum(1 for _, driver, pin, cell in data[:-1]
                if driver and cell not in ("in", "out") and instance_of(pin) != start)
    return {"type": fields["Path Type"], "group": fields["Path Group"], "start": start,
            "end": data[-1][2], "slack": slack, "depth": depth}


# ENDPOINT SLACKS
# The timing run lists every endpoint with its slack and start point in sta.tsv.
def read_slacks(path, side):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    worst = {}
    for number, line in enumerate(path.open(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: expected 7 fields in a slack line, found {len(fields)}")
        if fields[1] != side:
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            raise ReportError(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
        end = fields[5]
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, instance_of(fields[6]) if "/" in fields[6] else fields[6])
    if not worst:
        raise ReportError(f"{path}: no {side} slack lines")
    return worst


def worst_endpoints(slacks, paths, path_type, count):
    reported = {path["end"]: path for path in paths if path["type"] == path_type}
    rows = []
    for end, (slack, start) in sorted(slacks.items(), key=lambda item: (item[1][0], item[0]))[:count]:
        path = reported.get(end)
        rows.append({"start": start, "end": end, "slack": slack * 1000.0,
                     "depth": str(path["depth"]) if path else "n/a"})
    return rows, sum(1 for row in rows if row["depth"] == "n/a")


# TABLES
def print_table(title, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for cells in [("Start point", "End point", "Unit", "Slack (ps)", "Depth")] + [
            (f"``{row['start']}``", f"``{row['end']}``", unit_of(row["end"]), f"{row['slack']:+.1f}", row["depth"])
            for row in rows]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", type=Path, help="sign-off run folder")
    parser.add_argument("--report", type=Path, help="one setup or hold report, printed on its own")
    arguments = parser.parse_args()
    if (arguments.run is None) == (arguments.report is None):
        parser.error("give a run folder or --report")

    try:
        if arguments.report:
            paths = read_report(arguments.report)
            paths.sort(key=lambda path: path["slack"])
            rows = [{"start": path["start"], "end": path["end"], "slack": path["slack"] * 1000.0,
                     "depth": str(path["depth"])} for path in paths]
            print_table(f"Paths of {arguments.report}", rows)
            return 0

        timing = arguments.run / "timing" / "func"
        for corner, report, side, path_type, count, label in (
                ("SS", "setup.rpt", "max", "max", SETUP_COUNT, "setup"),
                ("FF", "hold.rpt", "min", "min", HOLD_COUNT, "hold")):
            paths = read_report(timing / corner / report)
            slacks = read_slacks(timing / corner / "sta.tsv", side)
            rows, missing = worst_endpoints(slacks, paths, path_type, count)
            print_table(f"Worst {label} endpoints, func, {corner}", rows)
            if len(rows) < count:
                print(f"Only {len(rows)} {label} endpoints are listed in {corner}/sta.tsv.")
                print()
            if missing:
                print(f"{missing} of these endpoints have no path in {corner}/{report}, so their depth is n/a.")
                print()
    except ReportError as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
