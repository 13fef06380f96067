import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.source).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade design: {args.source} has {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    design["flow"]["sdc"] = [args.sdc]

    # Written only when the content changes, so that nothing downstream reruns without cause.
    output = pathlib.Path(args.output)
    text = json.dumps(design, indent=2) + "\n"
    if not output.exists() or output.read_text() != text:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
    print(f"Grade design: {output}, clk {args.period_ns} ns, constraints {args.sdc}")


if __name__ == "__main__":
    main()
