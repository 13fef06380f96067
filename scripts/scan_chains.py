#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


# NETLIST
def normal(net):
    return re.sub(r"\s+", "", net.strip().lstrip("\\"))


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    driver = {}
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(%s)\s*\((.*?)\)\s*;" % NAME, text, re.M | re.S):
        master, name, body = match.group(1), normal(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(%s|\d+'[bh]\w+)?\s*\)" % NAME, body):
            if net:
                pins[pin] = normal(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    for left, right in re.findall(r"^\s*assign\s+(%s)\s*=\s*(%s)\s*;" % (NAME, NAME), text, re.M):
        driver[normal(left)] = ("assign", normal(right))
    return cells, driver


# CHAINS
# Each chain is walked from its scan output back to its scan input. Flops and
# inverters invert, buffers do not, and a lockup latch adds no cycle.
def trace(index, cells, driver):
    net = "scan_out[%d]" % index
    flops = []
    inversions = 0
    for _ in range(100000):
        if net == "scan_in[%d]" % index:
            return flops[::-1], inversions % 2, None
        if net not in driver:
            return flops[::-1], inversions % 2, "net %s has no driver" % (net or "(open)")
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if SCAN_FLOP.match(master):
            flops.append(name)
            inversions += 1 if pin == "QN" else 0
            net = pins.get("SI", "")
        elif LOCKUP.match(master):
            net = pins.get("D", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = pins.get("A", "")
        else:
            return flops[::-1], inversions % 2, "%s (%s) drives %s" % (name, master, net)
    return flops[::-1], inversions % 2, "no end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="chain lengths and parities for the testbench")
    parser.add_argument("--chains", type=int, default=32)
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    faults = []
    seen = {}
    lengths = []
    with open(args.output, "w") as out:
        for index in range(args.chains):
            flops, parity, fault = trace(index, cells, driver)
            if fault:
                faults.append("chain %d is broken after %d flops: %s" % (index, len(flops), fault))
            for flop in flops:
                if flop in seen:
                    faults.append("flop %s is on chains %d and %d" % (flop, seen[flop], index))
                seen[flop] = index
            lengths.append(len(flops))
            out.write("%d %d\n" % (len(flops), parity))
            print("Scan chains: chain %2d  %4d flops  %s" % (index, len(flops), "inverting" if parity else "true"))

    off_chain = scan_flops - set(seen)
    if off_chain:
        faults.append("%d scan flops are on no chain, such as %s" % (len(off_chain), sorted(off_chain)[0]))
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chain lengths %d to %d differ by more than one flop" % (min(lengths), max(lengths)))
    print("Scan chains: %d scan flops, %d on chains, lengths %d to %d"
          % (len(scan_flops), len(seen), min(lengths), max(lengths)))
    for fault in faults:
        print("Scan chains: %s" % fault)
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
