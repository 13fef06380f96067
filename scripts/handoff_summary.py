#!/usr/bin/env python3

import argparse
import csv
import hashlib
import os
import re
import textwrap

SRAM_LIBERTY = "fakeram_256x64, fakeram7_64x28"
PREFIXES = ("Ports:", "LEF:", "GDS:", "Liberty:", "Timing:")
MISSING = r"WARNING STA-\d+\] (pin|port|instance|net|clock|cell|lib cell|library) .* not found\.$"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# STEPS
# A step passed when its report exists. A failed step leaves only its log, from
# which its own lines are still taken, so the summary shows how far it got.
def step_result(folder, step):
    report = os.path.join(folder, step + ".rpt")
    log = os.path.join(folder, step + ".log")
    if os.path.exists(report):
        return "passed", own_lines(report)
    if os.path.exists(log):
        errors = [line.strip() for line in open(log, errors="replace") if re.search(r"^\[?(ERROR|Error)|" + MISSING, line)]
        return "FAILED", own_lines(log) + errors[:5]
    return "not run", []


def own_lines(path):
    return [line.rstrip("\n") for line in open(path, errors="replace") if line.startswith(PREFIXES)]


def body(lines, prefix):
    return [line[len(prefix):].strip() for line in lines if line.startswith(prefix)]


def recorded(path, name):
    figures = {}
    if os.path.exists(path):
        for row in csv.DictReader(open(path)):
            if row["name"] == name:
                figures[row["figure"]] = float(row["value"])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the read-back reports and logs")
    parser.add_argument("--record", required=True, help="figures of the last recorded sign-off run")
    parser.add_argument("--name", required=True, help="configuration whose figures are compared")
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    results = {step: step_result(args.reports, step) for step in args.steps}
    failed = [step for step, (status, _) in results.items() if status != "passed"]
    out = ["Hand-off read-back: %s" % ("PASS" if not failed else "FAIL (%s)" % ", ".join(failed)), ""]

    # VIEWS
    out.append("Views (sha256, first 12 digits):")
    hashes = {}
    for view in args.views:
        if os.path.exists(view):
            hashes[view] = digest(view)
            out.append("  %-44s %11d bytes  %s" % (view, os.path.getsize(view), hashes[view][:12]))
        else:
            out.append("  %-44s missing" % view)
            failed.append(view)
    out.append("")

    out.append("Steps:")
    for step in args.steps:
        status, lines = results[step]
        out.append("  %-16s %s" % (step, status))
        if status != "passed":
            out.extend("    " + line for line in lines if "FAULT" in line or not line.startswith(PREFIXES))
    out.append("")

    # PORTS AND ABSTRACT
    ports = results.get("ports", ("", []))[1]
    out.extend("Netlist " + line[0].lower() + line[1:] for line in ports)
    out.append("")
    lef = body(results.get("lef", ("", []))[1], "LEF:")
    if lef:
        out.append("Abstract LEF, read in openroad with the kit's technology LEF:")
        out.extend("  " + line for line in lef if not line.startswith(("pin group", "FAULT")))
        out.append("  Pin groups (edge, layer, span of pin centres in um):")
        out.extend("    " + line[len("pin group"):].strip() for line in lef if line.startswith("pin group"))
        out.append("")

    gds = body(results.get("gds", ("", []))[1], "GDS:")
    if gds:
        out.append("GDS, read in KLayout against the abstract:")
        out.extend("  " + line for line in gds if "FAULT" not in line)
        out.append("")

    # LIBERTY
    liberty_steps = [step for step in args.steps if step.startswith("liberty_")]
    out.append("Liberty views, read in sta and linked into a host module:")
    for step in liberty_steps:
        out.extend("  " + line for line in body(results[step][1], "Liberty:") if "FAULT" not in line)
    out.append("")

    # TIMING
    slack = {}
    details = []
    groups = []
    for step in (step for step in args.steps if step.startswith("timing_")):
        for line in body(results[step][1], "Timing:"):
            match = re.match(r"(\w+): (\w+) worst setup ([-+0-9.]+) ps, hold ([-+0-9.]+) ps", line)
            if match:
                mode, scene, setup, hold = match.groups()
                slack[(mode, scene, results[step][0])] = (float(setup), float(hold))
            elif "port group" in line:
                groups.append(line.replace("port group ", ""))
            elif "FAULT" not in line:
                details.append(line)
    out.append("Routed netlist timed in openroad with the platform's cell LEF and Liberty, the hand-off")
    out.append("SPEF and each mode's hand-off SDC (slow scene: SS cells and slow SPEF; fast scene: FF")
    out.append("cells and fast SPEF):")
    out.append("")
    out.append("  %-6s %-5s %11s %11s  %s" % ("Mode", "Scene", "Setup (ps)", "Hold (ps)", "Step"))
    for (mode, scene, status), (setup, hold) in sorted(slack.items()):
        out.append("  %-6s %-5s %+11.1f %+11.1f  %s" % (mode, scene, setup, hold, status))
    out.append("")

    figures = recorded(args.record, args.name)
    passed_slack = {(mode, scene): value for (mode, scene, status), value in slack.items() if status == "passed"}
    setup = passed_slack.get(("func", "slow"), (None, None))[0]
    holds = [hold for (mode, scene), (_, hold) in passed_slack.items() if scene == "fast"]
    hold = min(holds) if holds else None
    hold_modes = ", ".join(sorted(mode for (mode, scene) in passed_slack if scene == "fast")) or "none"
    out.append("Worst slacks beside the last recorded sign-off run (%s), in ps:" % args.record)
    out.append("  %-30s %10s %10s" % ("", "Sign-off", "Read-back"))
    for label, figure, value in (("setup, func, SS", "setup_slack_ns", setup),
                                 ("hold, FF (modes: %s)" % hold_modes, "hold_slack_ns", hold)):
        record = "%+.1f" % (1000 * figures[figure]) if figure in figures else "none"
        mine = "%+.1f" % value if value is not None else "not timed"
        out.append("  %-30s %10s %10s" % (label, record, mine))
    out.append("  The sign-off extracts its own parasitics from the DEF; the read-back uses the hand-off SPEF.")
    out.append("  A mode whose step failed is left out of this comparison.")
    out.append("")
    out.extend("  " + line for line in details)
    out.append("")
    out.append("Port groups, worst setup at the slow scene and hold at the fast scene:")
    out.extend("  " + line for line in groups)
    out.append("")

    # NOT READ
    out.append("Not read back, or read in part:")
    out.append("  - The GDS is read for its top cell, box, empty cells and pin labels only. No DRC, LVS or")
    out.append("    timing tool reads it here.")
    out.append("  - The SRAM Liberty (%s) is typical only, and the same view serves both" % SRAM_LIBERTY)
    out.append("    scenes, so every slack through an SRAM, in the netlist timing and in the block's")
    out.append("    Liberty views, is an estimate.")
    spefs = [view for view in args.views if view.endswith(".spef")]
    if len(spefs) == 2 and spefs[0] in hashes and hashes.get(spefs[0]) == hashes.get(spefs[1]):
        out.append("  - The slow and fast SPEF are identical (one set of RC rules), so the fast scene differs")
        out.append("    from the slow one only by its cell Liberty.")
    unmatched = set()
    for step in (step for step in args.steps if step.startswith("timing_")):
        log = os.path.join(args.reports, step + ".log")
        if os.path.exists(log):
            unmatched.update(re.findall(r"STA-1111\] cell [^/\s]+/(\S+) .* not found in cell", open(log).read()))
    if unmatched:
        note = ("The kit's FF Liberty has arcs that its SS cells lack for %s. Openroad drops those arcs "
                "(STA-1111), so these cells are not timed from the FF view in full at the fast scene."
                % ", ".join(sorted(unmatched)))
        out.extend(textwrap.wrap(note, 96, initial_indent="  - ", subsequent_indent="    "))
    if "liberty_tt" in args.steps:
        out.append("  - The TT Liberty view is read and checked for pins and arcs, but the netlist is not")
        out.append("    timed at TT, because the hand-off has no typical parasitics.")
    out.append("  - The block's Liberty views are read and sampled; their arcs are not compared path by")
    out.append("    path with the netlist timing.")

    with open(args.output, "w") as target:
        target.write("\n".join(out) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
