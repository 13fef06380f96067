#!/usr/bin/env python3

import argparse
import sys
import tomllib
from pathlib import Path

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class PowerError(Exception):
    pass


def read_stated(path):
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path}: {error}") from None
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        raise PowerError(f"{path}: no [power] macro_mw")
    return stated


# GROUPS
# The power check lists registers and clock drivers in clocks.log.
def read_groups(path):
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    groups = {}
    finished = False
    for number, line in enumerate(path.open(), 1):
        if line.startswith("GROUP "):
            fields = line.rstrip("\n").split(" ", 2)
            if len(fields) != 3 or fields[1] not in ("sequential", "clock"):
                raise PowerError(f"{path}:{number}: cannot read '{line.strip()}'")
            groups.setdefault(fields[2], fields[1])
        elif line.startswith("SCRIPT FINISHED"):
            finished = True
    if not groups:
        raise PowerError(f"{path}: no GROUP lines")
    if not finished:
        raise PowerError(f"{path}: the script did not finish (truncated log?)")
    return groups


# INSTANCES
def read_run(run, stated):
    groups = read_groups(run / "power" / "clocks.log")
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    parts = dict.fromkeys(("internal", "switching", "leakage", "clock", "sequential", "combinational",
                           "macro_model"), 0.0)
    macros = dict.fromkeys(stated, 0)
    number = 1
    with path.open() as table:
        if table.readline().rstrip("\n").split("\t") != INSTANCE_HEADER:
            raise PowerError(f"{path}:1: not the instance table header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise PowerError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                internal, switching, leakage, total = (float(field) * 1000.0 for field in fields[2:])
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot read '{line.strip()}'") from None
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leakage
            if fields[1] in macros:
                macros[fields[1]] += 1
                parts["macro_model"] += total
            else:
                parts[groups.get(fields[0], "combinational")] += total
    if number < 2:
        raise PowerError(f"{path}: no instance")
    parts["macro_stated"] = sum(count * stated[cell] for cell, count in macros.items())
    parts["macro"] = parts["macro_model"] + parts["macro_stated"]
    parts["total"] = parts["internal"] + parts["switching"] + parts["leakage"] + parts["macro_stated"]
    parts["macros"] = ", ".join(f"{count} {cell}" for cell, count in macros.items())
    return parts


ROWS = [
    ("internal", "Internal (cells and SRAM Liberty)"),
    ("switching", "Switching"),
    ("leakage", "Leakage"),
    ("macro_stated", "SRAM stated power (macro_mw)"),
    ("total", "Total"),
    ("clock", "Clock network"),
    ("sequential", "Sequential"),
    ("combinational", "Combinational"),
    ("macro", "Macro (SRAM)"),
    ("macro_model", "Macro, from the SRAM Liberty"),
    ("macros", "SRAM instances"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders, one column each")
    parser.add_argument("--limits", type=Path, action="append",
                        help="limits with the stated SRAM power, once for all runs or once for each")
    arguments = parser.parse_args()
    limits = arguments.limits or [Path("signoff/siamang_rbf.limits.toml")]
    if len(limits) == 1:
        limits = limits * len(arguments.runs)
    if len(limits) != len(arguments.runs):
        parser.error(f"{len(arguments.runs)} runs and {len(limits)} limits files")

    try:
        columns = [read_run(run, read_stated(path)) for run, path in zip(arguments.runs, limits)]
    except PowerError as error:
        print(f"power parts: {error}", file=sys.stderr)
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Part (mW)")
    for run in arguments.runs:
        print(f"     - {run.resolve().name}")
    for key, label in ROWS:
        print(f"   * - {label}")
        for parts in columns:
            value = parts[key]
            print(f"     - {value:.2f}" if isinstance(value, float) else f"     - {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
