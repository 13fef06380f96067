#!/usr/bin/env python3

import glob
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005
ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
UPPER_ORIENT = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}
LOWER_ORIENT = {4: "R180", 5: "MX", 6: "R180", 7: "MX"}
SOUTH_PORTS = ("apb_", "line_start", "clk", "rst_n")
BUFFERS = re.compile(r"^(BUF|INV|HB)")


# SETTINGS
def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in open(path):
        source = re.match(r"\s*source\s+\[file dirname \[info script\]\]/(\S+)", line)
        if source:
            read_settings(os.path.join(os.path.dirname(path), source.group(1)), settings)
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(platform_dir):
    sizes = {}
    for lef in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_boxes(lef, pattern):
    boxes = []
    pin = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif len(words) >= 5 and words[0] == "RECT" and pin and re.fullmatch(pattern, pin):
            boxes.append(tuple(float(v) for v in words[1:5]))
    return boxes


# DEF
def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + 0.27))

    components = {}
    for s in statements(text, "COMPONENTS"):
        words = s.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", s)
        if place:
            components[words[1]] = (words[2], place.group(1), int(place.group(2)) / scale,
                                    int(place.group(3)) / scale, place.group(4))
        else:
            components[words[1]] = (words[2], "UNPLACED", None, None, None)

    pins = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        if "+ SPECIAL" in s:
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s)
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        box = [int(v) / scale for v in layer.groups()[1:]]
        pins[name] = (layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3])

    blockages = []
    for s in statements(text, "BLOCKAGES"):
        box = [int(v) / scale for v in re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s).groups()]
        layer = re.search(r"LAYER\s+(\S+)", s)
        partial = re.search(r"PARTIAL\s+(\S+)", s)
        blockages.append((layer.group(1) if layer else None, "+ SOFT" in s or partial is not None, box))

    tracks = defaultdict(dict)
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[layer][axis] = (int(start) / scale, int(count), int(step) / scale)

    supply = defaultdict(list)
    vias = read_vias(text, scale)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for s in (special.group(1).split(";") if special else []):
        if "USE POWER" not in s and "USE GROUND" not in s:
            continue
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", s)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", part)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2)) / scale
            points = []
            last = (None, None)
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                point = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                points.append(point)
                last = point
            via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", part.strip())
            if via and via.group(1) in vias and points:
                vx, vy = points[-1]
                for via_layer, box in vias[via.group(1)]:
                    supply[via_layer].append((vx + box[0], vy + box[1], vx + box[2], vy + box[3]))
                points = points[:-1]
            for a, b in zip(points, points[1:]):
                half = width / 2
                if a[1] == b[1]:
                    supply[layer].append((min(a[0], b[0]), a[1] - half, max(a[0], b[0]), a[1] + half))
                else:
                    supply[layer].append((a[0] - half, min(a[1], b[1]), a[0] + half, max(a[1], b[1])))

    nets = {}
    routed_layers = set()
    for s in statements(text, "NETS"):
        name = s.split()[1]
        head = s.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", s))
    return die, rows, components, pins, blockages, nets, routed_layers, tracks, supply


def read_vias(text, scale):
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for s in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*-\s*(\S+)", s)
        if not name:
            continue
        boxes = [(layer, tuple(int(v) / scale for v in values))
                 for layer, *values in re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s)]
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*?LAYERS\s+(\S+)\s+\S+\s+(\S+).*?CUTSPACING\s+(\d+)\s+(\d+)"
                         r".*?ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+).*?ROWCOL\s+(\d+)\s+(\d+)", s, re.S)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            cut_x, cut_y, space_x, space_y = (int(v) / scale for v in (cut_x, cut_y, space_x, space_y))
            rows, cols = int(rows), int(cols)
            span_x = cols * cut_x + (cols - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, ex, ey in ((bottom, int(bx) / scale, int(by) / scale), (top, int(tx) / scale, int(ty) / scale)):
                boxes.append((layer, (-span_x / 2 - ex, -span_y / 2 - ey, span_x / 2 + ex, span_y / 2 + ey)))
        vias[name.group(1)] = boxes
    return vias


def read_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
    return directions


def read_pin_list(path):
    listed = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6:
            listed[words[0]] = (words[1], *(float(v) for v in words[2:]))
    return listed


def on_track(value, grid):
    start, count, step = grid
    index = (value - start) / step
    return abs(index - round(index)) < 1e-3 and 0 <= round(index) < count


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def inside(a, b):
    return a[0] >= b[0] - TOLERANCE and a[1] >= b[1] - TOLERANCE and a[2] <= b[2] + TOLERANCE and a[3] <= b[3] + TOLERANCE


def orient_box(box, orient, width, height):
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (x0, y0, x1, y1)


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        print("%s  %s" % ("PASS" if condition else "FAIL", text))
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def check_pin_tracks(report, pins, tracks, supply, directions, listed, clearance):
    off_track, crowded, moved = [], [], []
    for name, pin in sorted(pins.items()):
        if pin is None:
            continue
        layer, x0, y0, x1, y1 = pin
        vertical = directions.get(layer) == "VERTICAL"
        grid = tracks.get(layer, {}).get("X" if vertical else "Y")
        if grid is None or not on_track((x0 + x1) / 2 if vertical else (y0 + y1) / 2, grid):
            off_track.append(name)
        grown = (x0 - clearance + TOLERANCE, y0 - clearance + TOLERANCE, x1 + clearance - TOLERANCE, y1 + clearance - TOLERANCE)
        if any(overlap(grown, shape) for shape in supply.get(layer, [])):
            crowded.append(name)
        if listed is not None:
            before = listed.get(name)
            if before is None or before[0] != layer or any(abs(a - b) > 1e-3 for a, b in zip(before[1:], pin[1:])):
                moved.append(name)
    report.check(not off_track, "signal pins on their layer's tracks%s" % (", not so: %s" % off_track[:5] if off_track else ""))
    report.check(not crowded, "signal pins %.3f um clear of supply metal on their layer%s"
                 % (clearance, ", not so: %s" % crowded[:5] if crowded else ""))
    if listed is not None:
        missing = sorted(set(listed) - set(n for n, p in pins.items() if p))
        report.check(not moved and not missing, "signal pins where the floorplan put them%s"
                     % (", moved: %s" % (moved + missing)[:5] if moved or missing else ""))


# RECTANGLE
# The die is the core, as the rows span it, plus the margins, and the core's
# height is a setting.
def check_rectangle_outline(report, settings, die, core, rows, blockages):
    margin_x = float(settings["die_margin_x"])
    margin_y = float(settings["die_margin_y"])
    spanned = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)) \
        if rows else (0.0, 0.0, 0.0, 0.0)
    report.check(rows and abs(die[0]) < TOLERANCE and abs(die[1]) < TOLERANCE
                 and all(abs(a - b) < TOLERANCE for a, b in zip(spanned, core)),
                 "die %.3f x %.3f um, rows over %.3f x %.3f um from (%.3f, %.3f), margins %.3f and %.3f um"
                 % (die[2] - die[0], die[3] - die[1], spanned[2] - spanned[0], spanned[3] - spanned[1],
                    spanned[0], spanned[1], margin_x, margin_y))
    height = core[3] - core[1]
    report.check(abs(height - float(settings["core_height"])) < TOLERANCE,
                 "core height %.3f um, set %s um" % (height, settings["core_height"]))
    area = (die[2] - die[0]) * (die[3] - die[1])
    limit = float(settings["die_area_limit"])
    report.check(area <= limit, "die area %.1f um2, limit %.0f um2" % (area, limit))
    hard = [b for b in blockages if b[0] is None and not b[1]]
    report.check(not hard, "no hard placement blockage (no notch), found %d" % len(hard))
    routing = [b for b in blockages if b[0] is not None]
    report.check(not routing, "no routing obstruction, found %d" % len(routing))


# A bank's rd_out pins lie in the half of it nearer the middle band. Banks
# of either row end flush with the west and east edges, short of the east one
# by less than a macro step, since the bank pitch is a whole number of steps.
def check_rectangle_rows(report, settings, core, banks, windows, components, box_of, rd_out, sizes):
    channel = float(settings["bank_channel"])
    step = float(settings["macro_x_step"])
    for lanes, orients, edge in ((range(0, 4), UPPER_ORIENT, "north"), (range(4, 8), LOWER_ORIENT, "south")):
        if not all(lane in banks for lane in lanes):
            continue
        boxes = [box_of(banks[lane]) for lane in lanes]
        for lane, box in zip(lanes, boxes):
            master, _, _, _, placed = components[banks[lane]]
            orient = ORIENT.get(placed)
            report.check(orient == orients[lane], "bank %d orientation %s, wanted %s" % (lane, orient, orients[lane]))
            flush = abs(box[3] - core[3]) < TOLERANCE if edge == "north" else abs(box[1] - core[1]) < TOLERANCE
            report.check(flush and inside(box, core), "bank %d flush with the %s edge" % (lane, edge))
            pins = [orient_box(b, placed, *sizes[master]) for b in rd_out]
            middle = (box[3] - box[1]) / 2
            if edge == "north":
                facing = pins and max(p[3] for p in pins) <= middle
            else:
                facing = pins and min(p[1] for p in pins) >= middle
            report.check(bool(facing), "bank %d rd_out in its half toward the middle band" % lane)
        gaps = [boxes[k + 1][0] - boxes[k][2] for k in range(3)]
        west, east = boxes[0][0] - core[0], core[2] - boxes[3][2]
        report.check(abs(west) < TOLERANCE and -TOLERANCE < east < step
                     and channel - 1 <= gaps[0] <= channel + 10 and channel - 1 <= gaps[2] <= channel + 10 and gaps[1] > 0,
                     "banks %d to %d west to east, pairs %.3f and %.3f um in from the west and east edges, "
                     "channels %.1f and %.1f um, %.1f um between the pairs"
                     % (lanes[0], lanes[-1], west, east, gaps[0], gaps[2], gaps[1]))
    if not all(lane in banks for lane in (5, 6)):
        return
    gap = (box_of(banks[5])[2], core[1], box_of(banks[6])[0], core[3])
    track = float(settings["pin_step"]) / 4
    for name in windows:
        box = box_of(name)
        orient = ORIENT.get(components[name][4])
        rise = box[1] - core[1]
        report.check(orient == "R0" and -TOLERANCE < rise < track and inside(box, gap),
                     "window memory %s, flush with the south edge (%.3f um up) between the south pairs" % (orient, rise))


def rectangle_pin_place(name, pin, die, north_gap, south_gap, band):
    layer, x0, y0, x1, y1 = pin
    if name.startswith(("s_axis_", "scan_")):
        return y1 >= die[3] - TOLERANCE and north_gap[0] <= x0 and x1 <= north_gap[1]
    if name.startswith("psum_in_"):
        return x0 <= die[0] + TOLERANCE and band[0] <= y0 and y1 <= band[1]
    if name.startswith("psum_out_"):
        return x1 >= die[2] - TOLERANCE and band[0] <= y0 and y1 <= band[1]
    if name.startswith(SOUTH_PORTS):
        return y0 <= die[1] + TOLERANCE and south_gap[0] <= x0 and x1 <= south_gap[1]
    return False


def main():
    args = sys.argv[1:]
    pins_only = "--pins-only" in args
    args = [a for a in args if a != "--pins-only"]
    usage = "usage: check_floorplan.py [--pins-only] [--floorplan-pins LIST] [--settings TCL] DEF"
    options = {}
    for option in ("--floorplan-pins", "--settings"):
        if option in args:
            k = args.index(option)
            if k + 1 >= len(args):
                sys.exit(usage)
            options[option] = args[k + 1]
            del args[k:k + 2]
    if len(args) != 1:
        sys.exit(usage)
    listed_path = options.get("--floorplan-pins")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = read_settings(os.path.join(root, "flow", "config.tcl"))
    if "--settings" in options:
        read_settings(options["--settings"], settings)
    rectangle = settings.get("outline") == "rectangle"
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    sizes = read_sizes(platform_dir)
    directions = read_directions(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"))
    die, rows, components, pins, blockages, nets, routed_layers, tracks, supply = read_def(args[0])
    listed = read_pin_list(listed_path) if listed_path else None
    report = Report()

    # PIN TRACKS
    report.check(bool(tracks) and any(supply.values()), "tracks and supply metal found in the DEF")
    check_pin_tracks(report, pins, tracks, supply, directions, listed, float(settings["pin_clearance"]))
    if pins_only:
        print("%d passed, %d failed" % (report.passed, report.failed))
        return 1 if report.failed else 0

    def box_of(name):
        master, _, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # OUTLINE
    # The die, the core box and the notch corner are the frozen outline.
    margin_x = float(settings["die_margin_x"])
    margin_y = float(settings["die_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    if rectangle:
        check_rectangle_outline(report, settings, die, core, rows, blockages)

        # UTILIZATION
        used = 0.0
        for name, (master, status, x, y, orient) in components.items():
            if x is None or master not in sizes or master.startswith(("FILLER", "DECAP")):
                continue
            box = box_of(name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if core[0] <= centre[0] < core[2] and core[1] <= centre[1] < core[3]:
                used += (box[2] - box[0]) * (box[3] - box[1])
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        band_low, band_high = (float(v) for v in settings["utilization_band"].split())
        start = 100 * used / core_area
        report.check(band_low <= start <= band_high, "rectangular core starts at %.1f %% of %.1f um2, band %.0f to %.0f %%"
                     % (start, core_area, band_low, band_high))
    else:
        die_width, die_height = float(settings["die_width"]), float(settings["die_height"])
        report.check(abs(die[0]) < TOLERANCE and abs(die[1]) < TOLERANCE and abs(die[2] - die_width) < TOLERANCE
                     and abs(die[3] - die_height) < TOLERANCE,
                     "die %.3f x %.3f um, outline %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1], die_width, die_height))

        hard = [b[2] for b in blockages if b[0] is None and not b[1]]
        report.check(len(hard) == 1, "one hard placement blockage (the notch), found %d" % len(hard))
        if not hard:
            print("0 passed, %d failed" % (report.failed))
            return 1
        notch = hard[0]
        mid_x, mid_y = notch[0], notch[1]
        report.check(abs(mid_x - float(settings["notch_x"])) < TOLERANCE and abs(mid_y - float(settings["notch_y"])) < TOLERANCE
                     and abs(notch[2] - die[2]) < TOLERANCE and abs(notch[3] - die[3]) < TOLERANCE,
                     "notch from (%.3f, %.3f) to the north-east corner, outline corner (%s, %s)"
                     % (mid_x, mid_y, settings["notch_x"], settings["notch_y"]))
        quarters = {
            "north-west": (core[0], mid_y, mid_x, core[3]),
            "south-west": (core[0], core[1], mid_x, mid_y),
            "south-east": (mid_x, core[1], core[2], mid_y),
        }

        # NOTCH
        for layer in settings["notch_layers"].split():
            covered = [b for b in blockages if b[0] == layer and b[2][0] <= mid_x + TOLERANCE
                       and b[2][1] <= mid_y + 0.05 and b[2][2] >= die[2] - TOLERANCE and b[2][3] >= die[3] - TOLERANCE]
            report.check(len(covered) > 0, "routing obstruction on %s over the notch" % layer)
        report.check(not any(overlap(r, notch) for r in rows), "no rows in the notch")
        intruders = [n for n, c in components.items() if c[2] is not None and c[0] in sizes and overlap(box_of(n), notch)]
        report.check(not intruders, "no cell in the notch%s" % (", found %s" % intruders[:3] if intruders else ""))
        inner = [n for n, p in pins.items() if p and overlap(p[1:], notch)]
        report.check(not inner, "no pin in the notch%s" % (", found %s" % inner[:3] if inner else ""))

        # UTILIZATION
        used = defaultdict(float)
        for name, (master, status, x, y, orient) in components.items():
            if x is None or master not in sizes or master.startswith(("FILLER", "DECAP")):
                continue
            box = box_of(name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for quarter, area in quarters.items():
                if area[0] <= centre[0] < area[2] and area[1] <= centre[1] < area[3]:
                    used[quarter] += (box[2] - box[0]) * (box[3] - box[1])
        l_area = sum((q[2] - q[0]) * (q[3] - q[1]) for q in quarters.values())
        l_used = sum(used.values())
        band_low, band_high = (float(v) for v in settings["utilization_band"].split())
        limit = float(settings["quarter_limit"])
        start = 100 * l_used / l_area
        report.check(band_low <= start <= band_high,
                     "L core starts at %.1f %% of %.1f um2, band %.0f to %.0f %%" % (start, l_area, band_low, band_high))
        for quarter, area in quarters.items():
            share = used[quarter] / ((area[2] - area[0]) * (area[3] - area[1]))
            report.check(share < limit, "%s quarter at %.1f %%" % (quarter, 100 * share))

    # MACROS
    banks = {}
    windows = []
    for name, (master, status, x, y, orient) in components.items():
        if master == "fakeram_256x64":
            lane = re.search(r"lane[^0-9]*([0-9]+)", name)
            banks[int(lane.group(1)) if lane else -1] = name
        elif master == "fakeram7_64x28":
            windows.append(name)
    report.check(sorted(banks) == list(range(8)) and len(windows) == 1, "eight banks by lane and one window memory")
    for name in list(banks.values()) + windows:
        report.check(components[name][1] == "FIXED", "%s fixed" % name)
    if rectangle:
        rd_out = read_pin_boxes(os.path.join(platform_dir, "lef", "fakeram_256x64.lef"), r"rd_out\[\d+\]")
        check_rectangle_rows(report, settings, core, banks, windows, components, box_of, rd_out, sizes)
    else:
        channel = float(settings["bank_channel"])
        for lanes, orients, edge, quarter in ((range(0, 4), UPPER_ORIENT, "north", "north-west"),
                                              (range(4, 8), LOWER_ORIENT, "south", "south-east")):
            if not all(lane in banks for lane in lanes):
                continue
            boxes = [box_of(banks[lane]) for lane in lanes]
            for lane, box in zip(lanes, boxes):
                orient = ORIENT.get(components[banks[lane]][4])
                report.check(orient == orients[lane], "bank %d orientation %s, wanted %s" % (lane, orient, orients[lane]))
                flush = abs(box[3] - core[3]) < TOLERANCE if edge == "north" else abs(box[1] - core[1]) < TOLERANCE
                report.check(flush and inside(box, quarters[quarter]), "bank %d flush with the %s edge in the %s quarter" % (lane, edge, quarter))
            gaps = [boxes[k + 1][0] - boxes[k][2] for k in range(3)]
            report.check(channel - 1 <= gaps[0] <= channel + 10 and channel - 1 <= gaps[2] <= channel + 10 and 0 <= gaps[1] < 1,
                         "banks %d to %d west to east, channels %.1f and %.1f um, pairs %.2f um apart" %
                         (lanes[0], lanes[-1], gaps[0], gaps[2], gaps[1]))
        for name in windows:
            box = box_of(name)
            report.check(inside(box, quarters["south-west"]) and abs(box[1] - core[1]) < TOLERANCE,
                         "window memory flush with the south edge in the south-west quarter")

    # KEEP-OUTS
    halo_x = float(settings["macro_halo_x"]) - TOLERANCE
    halo_y = float(settings["macro_halo_y"]) - TOLERANCE
    macros = [box_of(n) for n in list(banks.values()) + windows]
    crowded = []
    for name, (master, status, x, y, orient) in components.items():
        if x is None or master not in sizes or master in ("fakeram_256x64", "fakeram7_64x28"):
            continue
        box = box_of(name)
        for m in macros:
            if overlap(box, (m[0] - halo_x, m[1] - halo_y, m[2] + halo_x, m[3] + halo_y)):
                crowded.append(name)
                break
    report.check(not crowded, "no cell within the macro halos%s" % (", found %s" % crowded[:3] if crowded else ""))
    channel_limit = float(settings["channel_density"]) / 100 + 0.1
    for lanes in ((0, 1), (2, 3), (4, 5), (6, 7)):
        if not all(lane in banks for lane in lanes):
            continue
        west, east = box_of(banks[lanes[0]]), box_of(banks[lanes[1]])
        gap = (west[2], west[1], east[0], west[3])
        filled = 0.0
        for name, (master, status, x, y, orient) in components.items():
            if x is not None and master in sizes and master not in ("fakeram_256x64", "fakeram7_64x28"):
                box = box_of(name)
                if overlap(box, gap):
                    filled += (min(box[2], gap[2]) - max(box[0], gap[0])) * (min(box[3], gap[3]) - max(box[1], gap[1]))
        share = filled / ((gap[2] - gap[0]) * (gap[3] - gap[1]))
        report.check(share <= channel_limit, "channel of banks %d and %d filled to %.1f %%" % (lanes[0], lanes[1], 100 * share))

    # PINS
    lower_top = max((box_of(banks[lane])[3] for lane in range(4, 8) if lane in banks), default=core[1])
    if rectangle:
        upper_bottom = min((box_of(banks[lane])[1] for lane in range(0, 4) if lane in banks), default=core[3])
        north_gap = (box_of(banks[1])[2], box_of(banks[2])[0]) if 1 in banks and 2 in banks else (0.0, -1.0)
        south_gap = (box_of(banks[5])[2], box_of(banks[6])[0]) if 5 in banks and 6 in banks else (0.0, -1.0)
    wrong = []
    for name, pin in pins.items():
        if pin is None:
            wrong.append(name + " (unplaced)")
            continue
        layer, x0, y0, x1, y1 = pin
        if rectangle:
            good = rectangle_pin_place(name, pin, die, north_gap, south_gap, (lower_top, upper_bottom))
        elif name.startswith("s_axis_"):
            good = (abs(x1 - mid_x) < 1 and y0 >= mid_y) or (abs(y1 - mid_y) < 1 and x0 >= mid_x)
        elif name.startswith("psum_in_"):
            good = x0 <= die[0] + TOLERANCE and y1 <= mid_y
        elif name.startswith("psum_out_"):
            good = x1 >= die[2] - TOLERANCE and lower_top <= y0 and y1 <= mid_y
        elif name.startswith("scan_"):
            good = y1 >= die[3] - TOLERANCE and x1 <= mid_x
        elif name.startswith(SOUTH_PORTS):
            good = y0 <= die[1] + TOLERANCE and x1 <= mid_x
            if name == "clk":
                good = good and x0 >= mid_x - 10
        else:
            good = False
        if not good:
            wrong.append(name)
    report.check(not wrong, "%d ports on their edges%s" % (len(pins), ", not so: %s" % wrong[:5] if wrong else ""))

    # ROUTING LAYERS
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        report.check(1 <= layer_index(low) and layer_index(high) <= 7, "%s %s within M1 to M7" % (key, settings[key]))
    high_pins = [n for n, p in pins.items() if p and layer_index(p[0]) > 7]
    report.check(not high_pins, "signal pins on M1 to M7")
    report.check(all(layer_index(l) <= 7 for l in routed_layers), "signal wires on M1 to M7")

    # SCAN CHAINS
    by_pin = {}
    for net, terms in nets.items():
        for term in terms:
            by_pin[term] = net

    def scan_loads(net, seen):
        loads, ends = [], []
        for comp, pin in nets.get(net, []):
            if comp == "PIN":
                ends.append(pin)
                continue
            master = components.get(comp, ("",))[0]
            if master.startswith("SDFH") and pin == "SI":
                loads.append((comp, "QN"))
            elif master.startswith("DLL") and pin == "D":
                loads.append((comp, "Q"))
            elif BUFFERS.match(master) and pin == "A" and comp not in seen:
                seen.add(comp)
                more, more_ends = scan_loads(by_pin.get((comp, "Y")), seen)
                loads += more
                ends += more_ends
        return loads, ends

    chains = int(settings["scan_chains"])
    lengths = []
    chained = set()
    broken = []
    for i in range(chains):
        net = by_pin.get(("PIN", "scan_in[%d]" % i))
        count = 0
        while True:
            loads, ends = scan_loads(net, set())
            if not loads:
                if "scan_out[%d]" % i not in ends:
                    broken.append(i)
                break
            if len(loads) != 1 or loads[0][0] in chained:
                broken.append(i)
                break
            comp, out = loads[0]
            chained.add(comp)
            if components[comp][0].startswith("SDFH"):
                count += 1
            net = by_pin.get((comp, out))
        lengths.append(count)
    flops = sum(1 for c in components.values() if c[0].startswith("SDFH"))
    report.check(not broken, "%d chains from scan_in to scan_out%s" % (chains, ", broken: %s" % broken if broken else ""))
    report.check(lengths and max(lengths) - min(lengths) <= 1,
                 "chains of %d to %d flops" % (min(lengths, default=0), max(lengths, default=0)))
    report.check(sum(lengths) == flops, "%d of %d scan flops on the chains" % (sum(lengths), flops))

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
