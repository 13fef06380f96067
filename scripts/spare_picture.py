#!/usr/bin/env python3
import argparse
import subprocess


# Marks each cluster with a circle of 8 pixels round its box, on a picture of
# the whole die at a known scale.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("boxes")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / args.die[0]
    scale_y = height / args.die[1]
    draw = []
    for line in open(args.boxes):
        _, x0, y0, x1, y1 = line.split()
        x = (float(x0) + float(x1)) / 2 * scale_x
        y = height - (float(y0) + float(y1)) / 2 * scale_y
        draw.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 8, y))
    if not draw:
        raise SystemExit("no clusters in %s" % args.boxes)
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "2",
                    "-draw", " ".join(draw), args.output], check=True)
    print("Spare picture: %d clusters marked on %s" % (len(draw), args.output))


if __name__ == "__main__":
    main()
