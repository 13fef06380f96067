#!/usr/bin/env python3
import re
import sys


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    check = "--check" in sys.argv
    if len(arguments) != 2:
        sys.exit("usage: handshake_frozen.py CHANGES.rpt CONFIG.toml [--check]")
    report, config = arguments
    removed = sorted(line.split()[1] for line in open(report) if line.startswith("removed "))
    if not removed:
        sys.exit(f"handshake frozen: no removed cell in {report}")
    text = open(config).read()
    pattern = re.compile(r"^except = \[.*?\]\n", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"handshake frozen: {config} needs exactly one except list")
    lines = ["except = ["]
    for start in range(0, len(removed), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in removed[start:start + 8]) + ",")
    lines.append("]")
    updated = pattern.sub("\n".join(lines) + "\n", text)
    if check:
        if updated != text:
            sys.exit(f"handshake frozen: the except list of {config} differs from the {len(removed)} cells removed")
        print(f"Handshake frozen: {len(removed)} removed cells listed")
        return
    open(config, "w").write(updated)
    print(f"Handshake frozen: {len(removed)} removed cells written to {config}")


if __name__ == "__main__":
    main()
