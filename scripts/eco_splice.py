#!/usr/bin/env python3
import argparse
import re
import sys


# DEF NETS
def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(k for k, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = lines.index(f"END {name}", start)
    return start, end


def net_entries(lines):
    start, end = section(lines, "NETS")
    entries = {}
    k = start + 1
    while k < end:
        match = re.match(r"\s*- (\S+)", lines[k])
        if not match:
            raise SystemExit(f"eco_splice: cannot read line {k + 1}: {lines[k][:60]}")
        first = k
        while not lines[k].rstrip().endswith(";"):
            k += 1
        entries[match.group(1)] = (first, k + 1)
        k += 1
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    return text.split(" + ")[0].split()


# The routed DEF comes from a session that read the patched one, so both must
# name the same vias and give each spliced net the same pins.
def splice(arguments):
    patched = read_lines(arguments.patched)
    routed = read_lines(arguments.routed)
    with open(arguments.nets) as handle:
        names = handle.read().split()
    vias = [lines[slice(*section(lines, "VIAS"))] for lines in (patched, routed)]
    if vias[0] != vias[1]:
        raise SystemExit("eco_splice: the routed DEF has vias that the patched DEF lacks")

    patched_nets = net_entries(patched)
    routed_nets = net_entries(routed)
    replaced = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            raise SystemExit(f"eco_splice: net {name} is missing from a DEF")
        if connections(patched, patched_nets[name]) != connections(routed, routed_nets[name]):
            raise SystemExit(f"eco_splice: net {name} has other pins in the routed DEF")
        span = routed_nets[name]
        if not any("+ ROUTED" in line for line in routed[span[0]:span[1]]):
            raise SystemExit(f"eco_splice: net {name} has no wiring in the routed DEF")
        replaced[patched_nets[name][0]] = (patched_nets[name][1], routed[span[0]:span[1]])

    output = []
    k = 0
    while k < len(patched):
        if k in replaced:
            end, lines = replaced[k]
            output.extend(lines)
            k = end
        else:
            output.append(patched[k])
            k += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_splice: wiring of {len(replaced)} nets spliced into {arguments.output}")


# SPEF
# Nets whose pins change lose their parasitics, so that the timer keeps its
# estimate for them.
def plain(name):
    return name.replace("\\", "")


def drop_nets(arguments):
    with open(arguments.nets) as handle:
        names = {plain(name) for name in handle.read().split()}
    indices = set()
    dropped = 0
    in_map = False
    keep = True
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.strip() and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                fields = line.split()
                if len(fields) == 2 and plain(fields[1]) in names:
                    indices.add(fields[0])
            if line.startswith("*D_NET "):
                net = line.split()[1]
                keep = net not in indices and plain(net) not in names
                dropped += not keep
            if keep:
                output.write(line)
            elif line.startswith("*END"):
                keep = True
    print(f"eco_splice: {dropped} of {len(names)} nets dropped from {arguments.spef}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("def")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("output")
    command.set_defaults(run=splice)
    command = commands.add_parser("spef")
    command.add_argument("spef")
    command.add_argument("nets")
    command.add_argument("output")
    command.set_defaults(run=drop_nets)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
