#!/usr/bin/env python3

import argparse
import re
import sys

DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "logic", "reg", "var", "tri", "wand", "wor", "bit", "signed", "unsigned")


class PortError(Exception):
    pass


# SOURCE
def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"\b(function|task)\b.*?\bend\1\b", " ", text, flags=re.S)


def balanced(text, start):
    depth = 0
    for k in range(start, len(text)):
        if text[k] == "(":
            depth += 1
        elif text[k] == ")":
            depth -= 1
            if depth == 0:
                return k
    raise PortError("unbalanced parentheses")


def split_top(text):
    parts, depth, last = [], 0, 0
    for k, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[last:k])
            last = k + 1
    parts.append(text[last:])
    return [p.strip() for p in parts if p.strip()]


# WIDTHS
# A range may use the module's parameters and plain integer arithmetic.
def read_parameters(text):
    values = {}
    for name, expression in re.findall(r"\b(?:parameter|localparam)\b(?:\s+\w+)?(?:\s*\[[^\]]*\])?\s+(\w+)\s*=\s*([^,;)]+)",
                                       text):
        try:
            values[name] = evaluate(expression, values)
        except PortError:
            pass
    return values


def evaluate(expression, values):
    expression = re.sub(r"(?:\d+)?'[sS]?[dD](\d+)", r"\1", expression.strip())
    names = re.findall(r"[A-Za-z_]\w*", expression)
    if re.search(r"[^\w\s+\-*/()%]", expression) or any(n not in values for n in names):
        raise PortError("cannot evaluate '%s'" % expression)
    for name in sorted(set(names), key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % name, str(values[name]), expression)
    try:
        return int(eval(expression.replace("/", "//"), {"__builtins__": {}}))
    except Exception:
        raise PortError("cannot evaluate '%s'" % expression)


def width(ranges, values, port):
    total = 1
    for msb, lsb in re.findall(r"\[([^:\]]+):([^\]]+)\]", ranges):
        try:
            total *= abs(evaluate(msb, values) - evaluate(lsb, values)) + 1
        except PortError as error:
            raise PortError("port %s: %s" % (port, error))
    if re.sub(r"\[[^:\]]+:[^\]]+\]", "", ranges).strip():
        raise PortError("port %s: cannot read its range '%s'" % (port, ranges.strip()))
    return total


# DECLARATIONS
# A declaration is a direction, an optional net type, packed ranges and one
# or more names. Any other type, such as a struct or an interface, is refused.
def declaration(text, values, direction=None, ranges=""):
    words = text.split()
    if words and words[0] in DIRECTIONS:
        direction = words[0]
        ranges = ""
        text = text.split(None, 1)[1] if len(words) > 1 else ""
        while True:
            match = re.match(r"\s*(\w+)\b", text)
            if match and match.group(1) in TYPES:
                text = text[match.end():]
            else:
                break
        match = re.match(r"\s*((?:\[[^\]]*\]\s*)*)", text)
        ranges = match.group(1)
        text = text[match.end():]
    if direction is None:
        raise PortError("no direction for '%s'" % text.strip())
    name = text.strip()
    if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
        raise PortError("cannot read the port declaration '%s'" % name)
    return direction, ranges, name


def read_ports(path, top):
    try:
        text = strip(open(path).read())
    except OSError as error:
        raise PortError("cannot read %s: %s" % (path, error.strerror))
    match = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not match:
        raise PortError("no module %s in %s" % (top, path))
    end = re.search(r"\bendmodule\b", text[match.end():])
    body = text[match.end():match.end() + end.start()] if end else text[match.end():]
    values = read_parameters(text)

    position = 0
    while True:
        header = re.match(r"\s*import\s+[\w:*,\s]+;", body[position:])
        if not header:
            break
        position += header.end()
    header = re.match(r"\s*#\s*\(", body[position:])
    if header:
        position = balanced(body, position + header.end() - 1) + 1
    header = re.match(r"\s*\(", body[position:])
    if not header:
        raise PortError("no port list for module %s in %s" % (top, path))
    close = balanced(body, position + header.end() - 1)
    items = split_top(body[position + header.end():close])
    rest = body[close + 1:]
    if not items:
        raise PortError("module %s in %s has no ports" % (top, path))

    ports = {}
    if any(item.split()[0] in DIRECTIONS for item in items):
        direction, ranges = None, ""
        for item in items:
            direction, ranges, name = declaration(item, values, direction, ranges)
            ports[name] = (direction, width(ranges, values, name))
    else:
        names = [item.strip() for item in items]
        for statement in rest.split(";"):
            words = statement.split()
            if not words or words[0] not in DIRECTIONS:
                continue
            first, *others = split_top(statement)
            direction, ranges, name = declaration(first, values)
            for item in [name] + others:
                if item not in names:
                    raise PortError("%s is declared but not in the port list of %s" % (item, top))
                ports[item] = (direction, width(ranges, values, item))
        missing = [n for n in names if n not in ports]
        if missing:
            raise PortError("no direction for %s in %s" % (", ".join(missing[:5]), path))
    return ports


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="Compare the port lists of two Verilog modules.")
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="siamang_rbf")
    args = parser.parse_args()
    try:
        reference = read_ports(args.reference, args.top)
        netlist = read_ports(args.netlist, args.top)
    except PortError as error:
        print("Ports: %s" % error)
        print("FAIL")
        return 1

    print("%-20s %-14s %s" % ("port", "reference", "netlist"))
    differences = []
    for name in sorted(set(reference) | set(netlist)):
        left = "%s %d" % reference[name] if name in reference else "-"
        right = "%s %d" % netlist[name] if name in netlist else "-"
        print("%-20s %-14s %s" % (name, left, right))
        if name not in netlist:
            differences.append("%s only in the reference" % name)
        elif name not in reference:
            differences.append("%s only in the netlist" % name)
        else:
            if reference[name][0] != netlist[name][0]:
                differences.append("%s direction %s, was %s" % (name, netlist[name][0], reference[name][0]))
            if reference[name][1] != netlist[name][1]:
                differences.append("%s width %d, was %d" % (name, netlist[name][1], reference[name][1]))
    for text in differences:
        print("Ports: %s" % text)
    if differences:
        print("Ports: %d differences from %s" % (len(differences), args.reference))
        print("FAIL")
        return 1
    print("Ports: %d ports of %s with the names, directions and widths of %s" % (len(netlist), args.netlist, args.reference))
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
