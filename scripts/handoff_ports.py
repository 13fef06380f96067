#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib


# NETLIST PORTS
def netlist_ports(path, design):
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(design), text, re.M)
    if not start:
        sys.exit("Ports: no module %s in %s" % (design, path))
    header = text[start.end():]
    header = header[:re.search(r"^\s*(wire|assign|endmodule)\b|^\s*\w+\s+\\?\S+\s*\(", header, re.M).start()]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header, re.M):
        if msb:
            step = -1 if int(msb) >= int(lsb) else 1
            bits = ["%s[%d]" % (name, index) for index in range(int(msb), int(lsb) + step, step)]
        else:
            bits = [name]
        ports.append((name, direction, msb, lsb, bits))
    if not ports:
        sys.exit("Ports: no port declarations in %s" % path)
    return ports


# CONSTRAINT CLASSES
def sdc_classes(path):
    text = re.sub(r"\\\n", " ", open(path).read())
    classes = {}
    for line in text.splitlines():
        names = re.findall(r"get_ports\s+\{?([^}\]]+)\}?\]", line)
        if line.startswith("create_clock"):
            classes.update((name, "clock") for name in names)
        elif line.startswith("set_case_analysis"):
            classes.update((name, "constant") for name in names)
        elif line.startswith("set_false_path") and "-hold" in line and "-from" in line:
            classes.update((name, "setup_only") for name in names)
    return classes


def allowed_classes(path):
    config = tomllib.load(open(path, "rb"))
    classes = {}
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            classes.update((name, "unread") for name in entry["names"])
        elif entry.get("what") == "constant_output":
            classes.update((name, "constant") for name in entry["names"])
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdc", help="functional constraints of the hand-off")
    parser.add_argument("config", help="sign-off configuration with the listed unread inputs and constant outputs")
    parser.add_argument("--design", default="siamang_rbf")
    parser.add_argument("--ports", required=True, help="one port bit a line: name, direction, class")
    parser.add_argument("--wrapper", required=True, help="host module that instantiates the block")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.design)
    classes = allowed_classes(args.config)
    classes.update(sdc_classes(args.sdc))

    # Every port bit gets the class that the read-back holds its Liberty arcs to.
    with open(args.ports, "w") as out:
        for _, direction, _, _, bits in ports:
            for bit in bits:
                out.write("%s %s %s\n" % (bit, direction, classes.get(bit, "timed")))

    # The host module gives sta a netlist in which the Liberty cell is linked
    # and timed as the chip would instantiate it.
    with open(args.wrapper, "w") as out:
        out.write("module %s_host (\n  %s);\n" % (args.design, ",\n  ".join(port[0] for port in ports)))
        for name, direction, msb, lsb, _ in ports:
            width = "[%s:%s] " % (msb, lsb) if msb else ""
            out.write("  %s %s%s;\n" % (direction, width, name))
        out.write("  %s u_block (\n    %s);\nendmodule\n" % (
            args.design, ",\n    ".join(".%s(%s)" % (port[0], port[0]) for port in ports)))

    bits = sum(len(port[4]) for port in ports)
    counts = {}
    for _, direction, _, _, port_bits in ports:
        for bit in port_bits:
            key = classes.get(bit, "timed")
            counts[key] = counts.get(key, 0) + 1
    print("Ports: %d ports, %d bits (%s)" % (len(ports), bits, ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    main()
