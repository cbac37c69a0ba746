#!/usr/bin/env python3
"""Global routing overflow map"""

import argparse
import re
import sys

import numpy

from ir_map import write_png


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--box", action="append", default=[], metavar="X0,Y0,X1,Y1")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read each overflowing gcell
    pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    try:
        text = open(arguments.report).read()
    except OSError as error:
        print(f"FAIL cannot read {arguments.report}: {error}")
        sys.exit(1)
    cells = [tuple(float(value) for value in match.groups()) for match in pattern.finditer(text)]
    if text.count("violation type:") != len(cells):
        print(f"FAIL {arguments.report}: {text.count('violation type:')} markers, {len(cells)} parsed")
        sys.exit(1)
    print(f"read {len(cells)} overflowing gcells, {int(sum(cell[0] for cell in cells))} overflows")

    # Sum the overflow per pixel
    width = arguments.width
    height = round(width * arguments.die[1] / arguments.die[0])
    scale = width / arguments.die[0]
    overflow = numpy.zeros((height, width))
    for count, x0, y0, x1, y1 in cells:
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        top, bottom = int(height - y1 * scale), max(int(height - y1 * scale) + 1, int(height - y0 * scale))
        overflow[max(0, top):bottom, max(0, left):right] += count

    # Draw overflow in red over grey, with the macro outlines in white
    image = numpy.full((height, width, 3), 60, dtype=numpy.uint8)
    level = numpy.clip(overflow / max(1.0, numpy.percentile(overflow[overflow > 0], 95) if overflow.any() else 1.0), 0, 1)
    image[..., 0] = (60 + 195 * level).astype(numpy.uint8)
    image[..., 1] = (60 * (1 - level)).astype(numpy.uint8)
    image[..., 2] = (60 * (1 - level)).astype(numpy.uint8)
    for box in arguments.box:
        x0, y0, x1, y1 = (float(value) * scale for value in box.split(","))
        left, right = int(x0), min(width - 1, int(x1))
        top, bottom = max(0, int(height - y1)), min(height - 1, int(height - y0))
        image[top, left:right + 1] = image[bottom, left:right + 1] = (255, 255, 255)
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = (255, 255, 255)
    write_png(arguments.out, image)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
