#!/usr/bin/env python3
import argparse
import collections
import gzip
import random
import re
import sys

WORDS = 4
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if pin.group(2) not in pins or direction:
                    pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                          function.group(1) if function else None)
            tie = name.startswith(("TIEHI", "TIELO"))
            unmodelled = any(d == "output" and f is None for d, f in pins.values())
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body or (unmodelled and not tie)
            cells[name] = {"pins": pins, "sequential": sequential or not pins}
    return cells


BRACE = re.compile(r"[{}]")


def block_at(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


def direction_of(cell, pin):
    entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
    return entry[0] if entry else "input"


def compile_function(expression, inputs):
    python = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b1\b", " MASK ", re.sub(r"\b0\b", " 0 ", python))
    for name in inputs:
        python = re.sub(rf"\b{re.escape(name)}\b", f"v[{name!r}]", python)
    return compile(python.strip(), expression, "eval")


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_\[\]]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(2)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name.strip().lstrip("\\")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        instances[name] = (master, pins)
    return ports, instances


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        source, fate, instance, pin, polarity = fields[:5]
        if fate == "kept":
            registers[instance] = (source, pin, polarity)
    return registers


class Design:
    def __init__(self, netlist, register_file, library):
        self.ports, self.instances = read_netlist(netlist)
        self.registers = read_registers(register_file)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                sys.exit(f"eco cones: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if direction_of(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_sequential(self, name):
        return self.library[self.instances[name][0]]["sequential"]

    def leaf_key(self, net):
        """Key of a net that no combinational cell drives, common to both netlists."""
        if net in self.ports:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if name in self.registers:
            return ("register", self.registers[name][0], pin, self.registers[name][2])
        return ("instance", name, pin)

    def endpoints(self):
        """End points: D of each register, the inputs of gates and memories, output ports."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_sequential(name):
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                if direction_of(cell, pin) == "output":
                    continue
                if pin in ("CLK", "clk", "CE", "SE", "SI"):
                    continue
                if name in self.registers:
                    points[("register", self.registers[name][0], pin)] = (name, pin, net)
                else:
                    points[("instance", name, pin)] = (name, pin, net)
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = (None, port, port)
        return points


def evaluate(design, leaf_values, functions):
    values = {}
    order = []
    state = {}

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            driver = design.driver.get(current)
            if driver is None or design.is_sequential(driver[0]):
                values[current] = leaf_values(design.leaf_key(current))
                continue
            name, pin = driver
            master, pins = design.instances[name]
            inputs = [p for p, (direction, _) in design.library[master]["pins"].items() if direction != "output"]
            if expanded:
                v = {p: values[pins[p]] if p in pins else 0 for p in inputs}
                for out_pin, (direction, function) in design.library[master]["pins"].items():
                    if direction == "output" and out_pin in pins:
                        if function is None:
                            result = MASK if master.startswith("TIEHI") else 0
                        else:
                            result = eval(functions(master, out_pin, function, inputs), {"MASK": MASK}, {"v": v})
                        values[pins[out_pin]] = result & MASK
                continue
            if state.get(current) == "open":
                sys.exit(f"eco cones: combinational loop at {current}")
            state[current] = "open"
            stack.append((current, True))
            for p in inputs:
                if p in pins and pins[p] not in values:
                    stack.append((pins[p], False))

    return values, visit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Design(arguments.old, arguments.old_registers, library)
    new = Design(arguments.new, arguments.new_registers, library)

    # PAIRING
    old_names = {entry[0]: name for name, entry in old.registers.items()}
    new_names = {entry[0]: name for name, entry in new.registers.items()}
    only_old = sorted(set(old_names) - set(new_names))
    only_new = sorted(set(new_names) - set(old_names))
    if only_old or only_new:
        sys.exit(f"eco cones: registers differ: only in the old netlist {only_old[:10]}, only in the new {only_new[:10]}")
    old_gates = {n for n in old.instances if old.is_sequential(n) and n not in old.registers}
    new_gates = {n for n in new.instances if new.is_sequential(n) and n not in new.registers}
    if old_gates != new_gates:
        sys.exit(f"eco cones: gates and memories differ: {sorted(old_gates ^ new_gates)[:10]}")

    # SIGNATURES
    generator = random.Random(arguments.seed)
    leaf_cache = {}

    def leaf_values(key):
        if key[0] == "register":
            base = key[:2]
            if base not in leaf_cache:
                leaf_cache[base] = generator.getrandbits(WIDTH)
            value = leaf_cache[base]
            return value if key[3] != "inverted" else (~value) & MASK
        if key[0] == "undriven":
            return 0
        if key not in leaf_cache:
            leaf_cache[key] = generator.getrandbits(WIDTH)
        return leaf_cache[key]

    compiled = {}

    def functions(master, pin, function, inputs):
        if (master, pin) not in compiled:
            compiled[(master, pin)] = compile_function(function, inputs)
        return compiled[(master, pin)]

    old_values, old_visit = evaluate(old, leaf_values, functions)
    new_values, new_visit = evaluate(new, leaf_values, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        sys.exit(f"eco cones: end points differ: {sorted(set(old_points) ^ set(new_points))[:10]}")
    changed = []
    for key in sorted(new_points):
        old_net = old_points[key][2]
        new_net = new_points[key][2]
        old_visit(old_net)
        new_visit(new_net)
        if old_values[old_net] != new_values[new_net]:
            changed.append(key)

    # CONES
    cone_cells = []
    seen = set()
    for key in changed:
        stack = [new_points[key][2]]
        while stack:
            net = stack.pop()
            driver = new.driver.get(net)
            if driver is None or new.is_sequential(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            cone_cells.append(driver[0])
            master, pins = new.instances[driver[0]]
            for pin, pin_net in pins.items():
                if direction_of(library[master], pin) != "output":
                    stack.append(pin_net)

    def net_reference(net):
        driver = new.driver.get(net)
        if driver is not None and driver[0] in seen:
            return f"new:{net}"
        key = new.leaf_key(net)
        if key[0] == "port":
            return f"port:{net}"
        if key[0] == "register":
            return f"reg:{old_names[key[1]]}:{key[2]}"
        if key[0] == "instance":
            return f"macro:{key[1]}:{key[2]}"
        sys.exit(f"eco cones: cone net {net} has no driver")

    lines = []
    for name in sorted(cone_cells):
        master, pins = new.instances[name]
        lines.append(f"cell {name} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {name} {pin} {net_reference(net)}")
    for key in changed:
        if key[0] == "port":
            sys.exit(f"eco cones: output port {key[1]} changed; the patch does not rewire ports")
        instance = old_names[key[1]] if key[0] == "register" else key[1]
        lines.append(f"endpoint {instance} {key[2]} {net_reference(new_points[key][2])}")
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    old_cones = set()
    for key in changed:
        stack = [old_points[key][2]]
        while stack:
            net = stack.pop()
            driver = old.driver.get(net)
            if driver is None or old.is_sequential(driver[0]) or driver[0] in old_cones:
                continue
            old_cones.add(driver[0])
            master, pins = old.instances[driver[0]]
            for pin, pin_net in pins.items():
                if direction_of(library[master], pin) != "output":
                    stack.append(pin_net)
    with open(arguments.report, "w") as handle:
        handle.write(f"end points compared {len(new_points)} on {WIDTH} random values each\n")
        handle.write(f"end points changed {len(changed)}\n")
        handle.write(f"cells in the new cones {len(cone_cells)}\n")
        handle.write(f"cells in the old cones {len(old_cones)} (shared ones are kept by the layout change)\n")
        for key in changed:
            handle.write("changed " + " ".join(key[1:]) + "\n")
    print(f"ECO cones: {len(changed)} of {len(new_points)} end points changed, "
          f"{len(cone_cells)} cells to copy, {len(old_cones)} cells in the old cones")


if __name__ == "__main__":
    main()
