#!/usr/bin/env python3
import argparse
import re
import sys


def die_polygon(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return [(x / dbu, y / dbu) for x, y in points]
    sys.exit(f"lef_outline.py: {def_path} has no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_polygon(args.def_path)
    if len(polygon) < 4:
        sys.exit("lef_outline.py: the die outline has fewer than four corners")
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = f"RECT  {min(xs):g} {min(ys):g} {max(xs):g} {max(ys):g} ;"
    points = " ".join(f"{x:g} {y:g}" for x, y in polygon)

    # A rectangular die keeps its RECT; any other outline must replace
    # every obstruction that covers the bounding box.
    text = open(args.lef).read()
    count = len(re.findall(re.escape(box), text))
    if count == 0:
        sys.exit(f"lef_outline.py: no obstruction covers the bounding box ({box})")
    if len(polygon) > 4:
        text = text.replace(box, f"POLYGON  {points} ;")
        print(f"{count} obstructions cut to the {len(polygon)}-corner outline")
    else:
        print(f"{count} obstructions kept: the outline is a rectangle")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
