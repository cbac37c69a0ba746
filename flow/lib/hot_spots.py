#!/usr/bin/env python3
"""Hot-spot record"""

import argparse
import math
import re
import sys

SPOT_COLUMNS = ["level", "rail", "column", "row", "tile_dbu", "x_um", "y_um", "cause", "change", "before_mv"]
RECORD_COLUMNS = ["level", "rail", "x_um", "y_um", "cause", "change", "before_mv", "after_mv", "supply_pin_um", "run"]
REPORT_ROW = re.compile(r"^(\S+)\s+(\S+)\s+\((\S+), (\S+)\)\s+(.*\S)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_spots(path, level):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != SPOT_COLUMNS:
        fail(f"{path} does not begin with the ECO's header: {' '.join(SPOT_COLUMNS)}")
    spots = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(SPOT_COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields where the header has {len(SPOT_COLUMNS)}")
        spot = dict(zip(SPOT_COLUMNS, fields))
        try:
            for key in ("column", "row", "tile_dbu"):
                int(spot[key])
            for key in ("x_um", "y_um", "before_mv"):
                float(spot[key])
        except ValueError as error:
            fail(f"{path} line {number}: {error}")
        if spot["level"] != level:
            fail(f"{path} line {number}: level {spot['level']} in the record of {level}")
        empty = [key for key in ("rail", "cause", "change") if not spot[key].strip()]
        if empty:
            fail(f"{path} line {number}: no {' or '.join(empty)}")
        spots.append(spot)
    return spots


# The report prints the record's place as written and the drops to two
# decimals, so every row must repeat its record's row exactly.
def read_after(path, spots):
    lines = [line.rstrip() for line in read_lines(path) if line.strip()]
    if not lines or lines[0].split()[:2] != ["level", "rail"]:
        fail(f"{path} is not a hot-spot report of the ECO")
    rows = lines[1:]
    if rows == ["no hot spots"]:
        rows = []
    if len(rows) != len(spots):
        fail(f"{path} lists {len(rows)} hot spots where the ECO's record holds {len(spots)}")
    for number, (line, spot) in enumerate(zip(rows, spots), 2):
        match = REPORT_ROW.match(line)
        if not match:
            fail(f"{path} line {number} does not parse: {line}")
        level, rail, x, y, text, before, after = match.groups()
        if [level, rail, x, y] != [spot["level"], spot["rail"], spot["x_um"], spot["y_um"]]:
            fail(f"{path} line {number} is {level} {rail} at ({x}, {y}), and the record's row is "
                 f"{spot['level']} {spot['rail']} at ({spot['x_um']}, {spot['y_um']})")
        if text.split() != f"{spot['cause']} {spot['change']}".split():
            fail(f"{path} line {number} gives another cause or change than the record")
        if before != f"{float(spot['before_mv']):.2f}":
            fail(f"{path} line {number} gives {before} mV before, and the record {spot['before_mv']} mV")
        spot["after_mv"] = after


# Take the supply pins of each rail from the level's abstract, in the
# level's own coordinates
def read_supply_pins(path, level, rails):
    pins = {rail: [] for rail in rails}
    pin = None
    lines = read_lines(path)
    if not any(line.split()[:2] == ["MACRO", level] for line in lines):
        fail(f"{path} is not an abstract of {level}")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if words[:1] == ["ORIGIN"] and [float(value) for value in words[1:3]] != [0.0, 0.0]:
            fail(f"{path} line {number}: the abstract's origin is not 0 0")
        elif words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin in pins and words[:1] == ["RECT"]:
            numbers = [word for word in words[1:] if word != "MASK"][-4:]
            try:
                x0, y0, x1, y1 = (float(value) for value in numbers)
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            pins[pin].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    for rail, shapes in pins.items():
        if not shapes:
            fail(f"{path} has no pin shape of {rail}")
    return pins


def distance(x, y, shapes):
    return min(math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) for x0, y0, x1, y1 in shapes)


def write_tsv(path, records):
    with open(path, "w") as stream:
        stream.write("\t".join(RECORD_COLUMNS) + "\n")
        for record in records:
            stream.write("\t".join(record[key] for key in RECORD_COLUMNS) + "\n")


def write_rst(path, records, levels, factor):
    headings = ["level", "rail", "place (µm)", "cause", "change made", "before (mV)", "after (mV)",
                "supply pin (µm)", "run"]
    rows = [[record["level"], record["rail"], f"{record['x_um']}, {record['y_um']}", record["cause"],
             record["change"], record["before_mv"], record["after_mv"], record["supply_pin_um"], record["run"]]
            for record in records]
    widths = [max(len(text) for text in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Hot spots", "=========", "",
             f"The drops are each level's own at {factor:g} times the power that sign-off found on its routed",
             "database, before and after its ECO. Places are in the level's own coordinates, and the",
             "supply pin is the nearest pin of the rail in the level's abstract.", ""]
    for level, run, count in levels:
        if count == 0:
            lines += [f"The ECO of ``{level}`` in run {run} found no hot spot.", ""]
    if rows:
        lines.append(rule)
        lines.append("  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip())
        lines.append(rule)
        for row in rows:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append(rule)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "RUN", "SPOTS_TSV", "SPOTS_REPORT", "ABSTRACT_LEF"))
    parser.add_argument("--factor", type=float, required=True, help="power factor of the ECO's grid analysis")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst")
    arguments = parser.parse_args()

    # Join each level's record to its report after the ECO
    records = []
    levels = []
    for level, run, spots_path, report_path, lef_path in arguments.level:
        if not run:
            fail(f"no run named for {level}")
        print(f"reading the hot spots of {level} ({run}) from {spots_path}")
        spots = read_spots(spots_path, level)
        print(f"reading the drops after the ECO from {report_path}")
        read_after(report_path, spots)
        if spots:
            print(f"reading the supply pins from {lef_path}")
            pins = read_supply_pins(lef_path, level, sorted({spot["rail"] for spot in spots}))
        for spot in spots:
            near = distance(float(spot["x_um"]), float(spot["y_um"]), pins[spot["rail"]])
            records.append(dict(spot, supply_pin_um=f"{near:.1f}", run=run))
        levels.append((level, run, len(spots)))
        print(f"{level}: {len(spots)} hot spots")

    # Write the record
    write_tsv(arguments.tsv, records)
    print(f"wrote {arguments.tsv}")
    if arguments.rst:
        write_rst(arguments.rst, records, levels, arguments.factor)
        print(f"wrote {arguments.rst}")
    for record in records:
        print(f"{record['level']} {record['rail']} at ({record['x_um']}, {record['y_um']}) um: "
              f"{record['before_mv']} mV before, {record['after_mv']} mV after, {record['change']}")
    print(f"PASS hot-spot record: {len(records)} hot spots of {len(levels)} levels")


if __name__ == "__main__":
    main()
