#!/usr/bin/env python3
"""IR drop maps"""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rail(path):
    rows = []
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]),
                             row["Instance"].replace("\\", "")))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no voltages")
    return rows


def colour(values):
    # Map 0..1 from dark blue through green and yellow to red
    stops = numpy.array([[0.0, 0.05, 0.1, 0.4], [0.35, 0.0, 0.5, 0.8], [0.6, 0.2, 0.8, 0.2],
                         [0.8, 0.95, 0.85, 0.1], [1.0, 0.85, 0.05, 0.05]])
    rgb = numpy.stack([numpy.interp(values, stops[:, 0], stops[:, index]) for index in (1, 2, 3)], axis=-1)
    return (255 * rgb).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rail", action="append", required=True, metavar="NET=CSV:VOLTS")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale-mv", type=float, required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width = arguments.width
    height = max(1, round(width * arguments.die[1] / arguments.die[0]))
    panels = []
    for rail in arguments.rail:
        net, rest = rail.split("=", 1)
        path, volts = rest.rsplit(":", 1)
        rows = read_rail(path)
        print(f"read {len(rows)} pins of {net} from {path}")

        # Bin the worst drop of each pixel
        drop = numpy.full((height, width), numpy.nan)
        worst = max(rows, key=lambda row: abs(row[2] - float(volts)))
        for x, y, voltage, _ in rows:
            column = min(width - 1, max(0, int(x / arguments.die[0] * width)))
            line = min(height - 1, max(0, int((1 - y / arguments.die[1]) * height)))
            value = abs(voltage - float(volts)) * 1e3
            if numpy.isnan(drop[line, column]) or value > drop[line, column]:
                drop[line, column] = value
        worst_mv = abs(worst[2] - float(volts)) * 1e3
        print(f"{net} worst drop {worst_mv:.2f} mV at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f})")

        # Report the worst drop inside each named region
        for region in arguments.region:
            name, box = region.split("=", 1)
            x0, y0, x1, y1 = (float(value) for value in box.split(","))
            inside = [row for row in rows if x0 <= row[0] <= x1 and y0 <= row[1] <= y1]
            if not inside:
                fail(f"region {name} holds no pin of {net}")
            local = max(inside, key=lambda row: abs(row[2] - float(volts)))
            print(f"{net} {name} worst drop {abs(local[2] - float(volts)) * 1e3:.2f} mV at ({local[0]:.1f}, {local[1]:.1f})")

        # Colour the map against the common full scale, empty pixels grey
        image = colour(numpy.clip(numpy.nan_to_num(drop) / arguments.scale_mv, 0, 1))
        image[numpy.isnan(drop)] = (40, 40, 40)
        column = min(width - 1, int(worst[0] / arguments.die[0] * width))
        line = min(height - 1, max(0, int((1 - worst[1] / arguments.die[1]) * height)))
        image[max(0, line - 6):line + 7, column] = (255, 255, 255)
        image[line, max(0, column - 6):column + 7] = (255, 255, 255)
        panels.append(image)

    # Stack the rails with a scale bar below
    gap = numpy.full((6, width, 3), 255, dtype=numpy.uint8)
    bar = numpy.repeat(colour(numpy.linspace(0, 1, width))[numpy.newaxis], 12, axis=0)
    stacked = []
    for panel in panels:
        stacked += [panel, gap]
    write_png(arguments.out, numpy.concatenate(stacked + [bar], axis=0))
    print(f"wrote {arguments.out}, full scale {arguments.scale_mv:g} mV")


if __name__ == "__main__":
    main()
