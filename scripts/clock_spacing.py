#!/usr/bin/env python3
import argparse
import math
import re
import sys


# Clock nets are found by walking from the clock ports through these cells,
# from the input to the output named here.
CLOCK_CELLS = {"BUF": ("A", "Y"), "CKINV": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}


class Unreadable(Exception):
    pass


def fail(message):
    print("Clock spacing: %s" % message)
    print("FAIL")
    sys.exit(1)


# TECHNOLOGY LEF
# Routing layers give width, spacing and the spacing table by width; vias
# give their shapes in microns.
def read_lef(path):
    layers = {}
    cuts = set()
    vias = {}
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    k = 0
    while k < len(lines):
        words = lines[k].split()
        if len(words) >= 2 and words[0] == "LAYER" and not lines[k].endswith(";"):
            name = words[1]
            body = []
            k += 1
            while k < len(lines) and lines[k] != "END %s" % name:
                body.append(lines[k])
                k += 1
            layer = parse_layer(name, " ".join(body))
            if layer:
                layers[name] = layer
            elif re.search(r"\bTYPE\s+CUT\b", " ".join(body)):
                cuts.add(name)
        elif len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            shapes = []
            current = None
            k += 1
            while k < len(lines) and lines[k] != "END %s" % name:
                fields = lines[k].rstrip(";").split()
                if fields and fields[0] == "LAYER":
                    current = fields[1]
                elif fields and fields[0] == "RECT" and current:
                    shapes.append((current, [float(value) for value in fields[1:5]]))
                k += 1
            vias[name] = shapes
        k += 1
    return layers, cuts, vias


def parse_layer(name, text):
    if not re.search(r"\bTYPE\s+ROUTING\b", text):
        return None
    text = re.sub(r'"[^"]*"', " ", text)
    width = re.search(r"(?:^|;)\s*WIDTH\s+([\d.]+)\s*;", text)
    spacing = re.search(r"(?:^|;)\s*SPACING\s+([\d.]+)\s*;", text)
    table = []
    match = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", text)
    if match:
        lengths = [float(value) for value in match.group(1).split()]
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", match.group(2)):
            values = [float(value) for value in row.split()]
            table.append((values[0], list(zip(lengths, values[1:]))))
    if not width or not (spacing or table):
        raise Unreadable("layer %s has no WIDTH or no spacing rule" % name)
    least = float(spacing.group(1)) if spacing else table[0][1][0][1]
    return {"width": float(width.group(1)), "spacing": least, "table": table}


def lef_spacing(layer, width, run):
    # The wider shape of a pair picks the row of the table, and the run
    # alongside each other the column. Widths and runs are in microns.
    required = layer["spacing"]
    for least_width, columns in layer["table"]:
        if width < least_width - 1e-9:
            break
        value = columns[0][1]
        for least_run, entry in columns:
            if run >= least_run - 1e-9:
                value = entry
        required = max(required, value)
    return required


# DEF
def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if not units or components is None or nets is None:
        raise Unreadable("%s lacks UNITS, COMPONENTS or NETS" % path)
    design = {"dbu": int(units.group(1)), "masters": {}, "pins": {}, "entries": {}, "vias": {}, "rules": {}}
    for statement in statements(components):
        words = statement.split()
        design["masters"][words[1]] = words[2]

    # A net may stand in both sections: held wiring is special and keeps its
    # pins in NETS.
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        body = section(text, name)
        if body is None:
            continue
        for statement in statements(body):
            head = statement.split("+", 1)[0]
            net = head.split()[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)", head)
            design["pins"].setdefault(net, []).extend(pins)
            design["entries"].setdefault(net, []).append((special, statement))

    vias = section(text, "VIAS")
    if vias is not None:
        for statement in statements(vias):
            design["vias"][statement.split()[1]] = statement
    rules = section(text, "NONDEFAULTRULES")
    if rules is not None:
        for statement in statements(rules):
            name = statement.split()[1]
            design["rules"][name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                     re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+DIAGWIDTH\s+\d+)?\s+SPACING\s+(\d+)",
                                                statement)}
    return design


# VIA SHAPES
# Metal of a via on each layer, in database units around its origin.
def via_shapes(name, design, lef_vias):
    dbu = design["dbu"]
    if name in lef_vias:
        return [(layer, [round(value * dbu) for value in box]) for layer, box in lef_vias[name]]
    statement = design["vias"].get(name)
    if statement is None:
        raise Unreadable("via %s is in neither the DEF nor the LEF" % name)
    shapes = [(layer, [int(x1), int(y1), int(x2), int(y2)]) for layer, x1, y1, x2, y2 in
              re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         statement)]
    if "VIARULE" not in statement:
        return shapes
    fields = {key: [int(value) for value in values.split()] for key, values in
              re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([-\d\s]+)", statement)}
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
    if not layers or not all(key in fields for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
        raise Unreadable("via %s has no cut array that can be read" % name)
    rows, columns = fields.get("ROWCOL", [1, 1])
    cut_x, cut_y = fields["CUTSIZE"]
    space_x, space_y = fields["CUTSPACING"]
    origin_x, origin_y = fields.get("ORIGIN", [0, 0])
    offset = fields.get("OFFSET", [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
    for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
            (layers.group(1), bottom_x, bottom_y, offset[0], offset[1]),
            (layers.group(3), top_x, top_y, offset[2], offset[3])):
        center_x = origin_x + shift_x
        center_y = origin_y + shift_y
        shapes.append((layer, [round(center_x - half_x - enclosure_x), round(center_y - half_y - enclosure_y),
                               round(center_x + half_x + enclosure_x), round(center_y + half_y + enclosure_y)]))
    return shapes


# WIRING
# Regular wires run past each end by half their width unless the point gives
# its own extension; special wires end flush.
def wiring_shapes(net, design, lef_layers, lef_vias):
    shapes = []
    rule = None
    for special, statement in design["entries"].get(net, []):
        match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        if match:
            rule = match.group(1)
        statement = re.sub(r"\+\s*(SHAPE|STYLE)\s+\S+", " ", statement)
        for part in re.split(r"\+\s*(?=ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA\b)", statement)[1:]:
            keyword = part.split()[0]
            if keyword in ("POLYGON", "VIA"):
                raise Unreadable("net %s has a %s, which is not read" % (net, keyword))
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                body = part.split(None, 1)[1] if keyword != "SHIELD" else part.split(None, 2)[2]
                for path in re.split(r"\bNEW\b", body):
                    shapes.extend(path_shapes(path.split("+")[0], special, rule, design, lef_layers, lef_vias))
            elif keyword == "RECT":
                match = re.match(r"RECT\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
                if not match:
                    raise Unreadable("net %s has a RECT that cannot be read" % net)
                x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                shapes.append((match.group(1), box(x1, y1, x2, y2)))
    return shapes, rule


def box(x1, y1, x2, y2):
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def path_shapes(text, special, rule, design, lef_layers, lef_vias):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    if not tokens:
        return []
    layer = tokens[0]
    k = 1
    if special:
        width = int(tokens[k])
        k += 1
    else:
        width = wire_width(layer, rule, design, lef_layers)
    shapes = []
    previous = None
    while k < len(tokens):
        token = tokens[k]
        if token == "TAPER":
            width = wire_width(layer, None, design, lef_layers)
            k += 1
        elif token == "TAPERRULE":
            rule = tokens[k + 1]
            width = wire_width(layer, rule, design, lef_layers)
            k += 2
        elif token in ("STYLE", "MASK"):
            k += 2
        elif token == "(":
            end = tokens.index(")", k)
            values = tokens[k + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            point = (x, y, extension)
            if previous is not None:
                shapes.append((layer, segment(previous, point, width, 0 if special else width / 2, layer)))
            previous = point
            k = end + 1
        elif token == "RECT":
            end = tokens.index(")", k)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[k + 2:end])
            shapes.append((layer, box(previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
            k = end + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", k)
            values = tokens[k + 2:end]
            previous = (previous[0] if values[0] == "*" else int(values[0]),
                        previous[1] if values[1] == "*" else int(values[1]), None)
            k = end + 1
        elif token == "DO":
            raise Unreadable("a via array (DO ... BY) in special wiring")
        elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            k += 1
        else:
            if previous is None:
                raise Unreadable("via %s without a point" % token)
            via = via_shapes(token, design, lef_vias)
            for via_layer, (x1, y1, x2, y2) in via:
                shapes.append((via_layer, [previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2]))
            # A path that goes on after a via runs on the via's other metal.
            others = [via_layer for via_layer, _ in via if via_layer in lef_layers and via_layer != layer]
            if others and not special:
                layer = others[0]
                width = wire_width(layer, rule, design, lef_layers)
            k += 1
    return shapes


def wire_width(layer, rule, design, lef_layers):
    if rule:
        if rule not in design["rules"] or layer not in design["rules"][rule]:
            raise Unreadable("rule %s gives no width on %s" % (rule, layer))
        return design["rules"][rule][layer][0]
    if layer not in lef_layers:
        raise Unreadable("layer %s is not a routing layer of the LEF" % layer)
    return round(lef_layers[layer]["width"] * design["dbu"])


def segment(first, second, width, default_extension, layer):
    (x1, y1, e1), (x2, y2, e2) = first, second
    if x1 != x2 and y1 != y2:
        raise Unreadable("a diagonal wire on %s" % layer)
    half = width / 2
    start = default_extension if e1 is None else e1
    end = default_extension if e2 is None else e2
    if x1 == x2:
        low, high = (y1 - start, y2 + end) if y1 <= y2 else (y2 - end, y1 + start)
        return [x1 - half, low, x1 + half, high]
    low, high = (x1 - start, x2 + end) if x1 <= x2 else (x2 - end, x1 + start)
    return [low, y1 - half, high, y1 + half]


# CLOCK NETS
def clock_nets(design, ports):
    driven = {}
    for net, pins in design["pins"].items():
        for instance, pin in pins:
            driven[(instance, pin)] = net
    found = set()
    frontier = [net for net, pins in design["pins"].items() if any(("PIN", port) in pins for port in ports)]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in design["pins"][net]:
            master = design["masters"].get(instance, "")
            for prefix, (input_pin, output_pin) in CLOCK_CELLS.items():
                if master.startswith(prefix) and pin == input_pin and (instance, output_pin) in driven:
                    frontier.append(driven[(instance, output_pin)])
    return found


# SEARCH
# Clock shapes are binned on a grid of 2 um, and a search widens its window
# until the nearest shape found lies inside it.
class Grid:
    step = 2000

    def __init__(self, targets):
        self.targets = targets
        self.cells = {}
        for index, (rect, _) in enumerate(targets):
            for column in range(int(rect[0] // self.step), int(rect[2] // self.step) + 1):
                for row in range(int(rect[1] // self.step), int(rect[3] // self.step) + 1):
                    self.cells.setdefault((column, row), []).append(index)
        self.reach = max((max(rect[2], rect[3]) for rect, _ in targets), default=0)

    def within(self, rect, reach):
        indices = set()
        for column in range(int((rect[0] - reach) // self.step), int((rect[2] + reach) // self.step) + 1):
            for row in range(int((rect[1] - reach) // self.step), int((rect[3] + reach) // self.step) + 1):
                indices.update(self.cells.get((column, row), ()))
        found = [(gap(rect, self.targets[index][0]), self.targets[index]) for index in indices]
        return sorted((distance, target) for distance, target in found if distance <= reach)

    def nearest(self, rect):
        reach = self.step / 4
        while self.targets:
            found = self.within(rect, reach)
            if found:
                return found[0]
            if reach > 2 * self.reach + self.step:
                break
            reach *= 2
        return None


def gap(first, second):
    return math.hypot(max(0, second[0] - first[2], first[0] - second[2]), max(0, second[1] - first[3], first[1] - second[3]))


def marked_clock(design, net):
    return any(re.search(r"\+\s*USE\s+CLOCK\b", statement) for _, statement in design["entries"].get(net, []))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("--changed", help="file with the changed nets, one a line")
    parser.add_argument("--net", action="append", default=[], help="a changed net")
    parser.add_argument("--clock-port", action="append", required=True)
    parser.add_argument("--require", type=float, default=0.0,
                        help="spacing in um below which the check fails, on top of the LEF minimum")
    args = parser.parse_args()

    try:
        lef_layers, lef_cuts, lef_vias = read_lef(args.lef_file)
        if not lef_layers:
            raise Unreadable("%s has no routing layer" % args.lef_file)
        design = read_def(args.def_file)
        changed = list(args.net)
        if args.changed:
            with open(args.changed) as handle:
                changed.extend(handle.read().split())
        if not changed:
            raise Unreadable("no changed net is named")
        dbu = design["dbu"]

        # CLOCK NETS
        clocks = clock_nets(design, args.clock_port)
        if not clocks:
            fail("no clock net found from %s" % ", ".join(args.clock_port))
        # The tree builder marks its nets USE CLOCK, but not the SRAM branches
        # made after it, so the walk decides and the marks only confirm it.
        marked = {net for net in design["entries"] if marked_clock(design, net)}
        if marked - clocks:
            fail("%d nets marked USE CLOCK are not reached from the clock ports: %s" % (
                len(marked - clocks), ", ".join(sorted(marked - clocks)[:5])))
        overlap = clocks & set(changed)
        if overlap:
            fail("changed nets are clock nets: %s" % ", ".join(sorted(overlap)))

        # SHAPES
        changed_shapes = []
        for net in changed:
            if net not in design["entries"]:
                raise Unreadable("changed net %s is not in the DEF" % net)
            shapes, _ = wiring_shapes(net, design, lef_layers, lef_vias)
            if not shapes:
                raise Unreadable("changed net %s has no wiring" % net)
            for layer, rect in shapes:
                if layer in lef_layers:
                    changed_shapes.append((layer, rect, net))
                elif layer not in lef_cuts:
                    raise Unreadable("layer %s of net %s is not in the LEF" % (layer, net))
        clock_shapes = {}
        rules = {}
        for net in clocks:
            shapes, rule = wiring_shapes(net, design, lef_layers, lef_vias)
            if rule:
                rules[net] = rule
            for layer, rect in shapes:
                clock_shapes.setdefault(layer, []).append((rect, net))
        if not rules:
            fail("no clock net carries a non-default rule")
        rule_names = sorted(set(rules.values()))
        if len(rule_names) != 1 or rule_names[0] not in design["rules"]:
            fail("the clock nets' non-default rules (%s) are not one rule of NONDEFAULTRULES" % ", ".join(rule_names))
        rule = design["rules"][rule_names[0]]
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        fail("cannot read the inputs: %s" % error)

    print("Clock spacing: %d clock nets traced from %s through buffers, inverters and clock gates, %d of them marked "
          "USE CLOCK (every marked net is among them), %d carry %s" % (
              len(clocks), ", ".join(args.clock_port), len(marked), len(rules), rule_names[0]))
    unmarked = sorted(clocks - marked)
    if unmarked:
        print("Clock spacing: traced but not marked: %s%s" % (", ".join(unmarked[:4]), ", ..." if len(unmarked) > 4 else ""))
    print("Clock spacing: %d changed nets, %d shapes: %s" % (len(changed), len(changed_shapes), ", ".join(changed)))

    # NEAREST CLOCK SHAPE ON EACH LAYER
    # Every pair nearer than the layer's widest spacing rule is held to the
    # rule for its widths and run; the table shows the nearest pair.
    rows = []
    failed = {}
    ndr_nearest = None
    for layer in sorted({layer for layer, _, _ in changed_shapes}, key=lambda name: (len(name), name)):
        targets = clock_shapes.get(layer, [])
        if not targets:
            rows.append((layer, None))
            continue
        grid = Grid(targets)
        ruled = Grid([target for target in targets if target[1] in rules])
        widest = max([lef_layers[layer]["spacing"], args.require] +
                     [value for _, columns in lef_layers[layer]["table"] for _, value in columns]) * dbu
        best = None
        for shape_layer, rect, net in changed_shapes:
            if shape_layer != layer:
                continue
            for distance, target in grid.within(rect, widest):
                row = pair(layer, rect, net, target, distance, dbu, lef_layers, rule, rules)
                key = (layer, net, row[2])
                if row[0] < max(row[4], args.require) - 1e-9 and (key not in failed or row[0] < failed[key][0]):
                    failed[key] = row
            distance, target = grid.nearest(rect)
            if best is None or distance < best[0]:
                best = (distance, rect, net, target)
            found = ruled.nearest(rect)
            if found and (ndr_nearest is None or found[0] < ndr_nearest[0] * dbu):
                ndr_nearest = pair(layer, rect, net, found[1], found[0], dbu, lef_layers, rule, rules)
        distance, rect, net, target = best
        rows.append((layer, pair(layer, rect, net, target, distance, dbu, lef_layers, rule, rules)))

    print("Clock spacing: %-5s %10s %10s %10s  %-22s %-28s %s" % ("layer", "spacing", "lef_min", "ndr", "changed net",
                                                                 "clock net", "at (um)"))
    for layer, row in rows:
        if row is None:
            print("Clock spacing: %-5s no clock wire on this layer" % layer)
            continue
        print("Clock spacing: %-5s %s" % (layer, describe(row)))
    for row in sorted(failed.values()):
        print("Clock spacing: below the required spacing on %s: %s" % (row[7], describe(row)))

    measured = [(row[0], layer, row) for layer, row in rows if row is not None]
    if not measured:
        fail("no clock wire lies on a layer of the changed nets")
    distance, layer, row = min(measured)
    _, net, clock, location, minimum, ndr, _, _ = row
    print("Clock spacing: smallest %.3f um on %s, %s to %s at (%.3f, %.3f); LEF minimum %.3f um %s; "
          "double spacing of %s (%s um) %s" % (
              distance, layer, net, clock, location[0], location[1], minimum,
              "met" if distance >= minimum - 1e-9 else "MISSED", rule_names[0],
              "%.3f" % ndr if ndr is not None else "-",
              "met" if ndr is not None and distance >= ndr - 1e-9 else "not met"))
    if ndr_nearest:
        distance, net, clock, location, _, ndr, _, layer = ndr_nearest
        print("Clock spacing: nearest net with %s %.3f um on %s, %s to %s at (%.3f, %.3f); its %.3f um %s" % (
            rule_names[0], distance, layer, net, clock, location[0], location[1], ndr,
            "met" if distance >= ndr - 1e-9 else "not met"))
    if args.require:
        print("Clock spacing: required %.3f um" % args.require)
    if failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def pair(layer, rect, net, target, distance, dbu, lef_layers, rule, rules):
    other, clock = target
    width = max(min(rect[2] - rect[0], rect[3] - rect[1]), min(other[2] - other[0], other[3] - other[1])) / dbu
    run = max(min(rect[2], other[2]) - max(rect[0], other[0]), min(rect[3], other[3]) - max(rect[1], other[1])) / dbu
    location = ((max(rect[0], other[0]) + min(rect[2], other[2])) / 2 / dbu,
                (max(rect[1], other[1]) + min(rect[3], other[3])) / 2 / dbu)
    ndr = rule[layer][1] / dbu if layer in rule else None
    return (distance / dbu, net, clock, location, lef_spacing(lef_layers[layer], width, run), ndr, clock in rules, layer)


def describe(row):
    distance, net, clock, location, minimum, ndr, has_rule, _ = row
    return "%10.3f %10.3f %10s  %-22s %-28s (%.3f, %.3f)%s" % (
        distance, minimum, "%.3f" % ndr if ndr is not None else "-", net, clock, location[0], location[1],
        "  carries the rule" if has_rule else "")


if __name__ == "__main__":
    sys.exit(main())
