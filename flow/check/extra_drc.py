"""The kit's extra DRC rules on a GDS, in the deck's hierarchical mode.

Stands in for sign-off's extra-rules DRC on the top, which sign-off runs flat
on one thread and which did not end within the six hours of a run on the
top's GDS. The kit's own deck (its maximal rule set) is run unchanged with
KLayout, in the deep (hierarchical) mode that the kit's runner uses by
default, so that the four copies of the channel and the repeated cells are
checked once each.

The kit's SRAM macros are black boxes, as sign-off takes them: a marker
that the deck finds inside a cell of one of them (the kit's own layout) is
listed and not counted. A marker between a macro and the cells or wiring
around it stands in the parent cell, and counts.

Usage: python3 flow/check/extra_drc.py GDS TOPCELL OUTDIR [THREADS]
       python3 flow/check/extra_drc.py --judge GDS TOPCELL OUTDIR
The second form judges the output of an earlier run in OUTDIR again.

Prints PASS with the rule count, or FAIL with the reason, and exits 1 on any
marker, on a deck that did not run to its end, on a report that is missing
or unread, and on any line of the deck's rule count that it can't parse.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"FAIL extra-rules DRC: {message}")
    sys.exit(1)


def main():
    args = sys.argv[1:]
    judge = bool(args) and args[0] == "--judge"
    if judge:
        args = args[1:]
    if len(args) not in (3, 4) or (judge and len(args) != 3):
        fail("usage: extra_drc.py [--judge] GDS TOPCELL OUTDIR [THREADS]")
    gds, topcell, out = Path(args[0]), args[1], Path(args[2])
    threads = args[3] if len(args) == 4 else "8"
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
    if not deck.is_file():
        fail(f"the kit's deck {deck} is missing")
    if not gds.is_file():
        fail(f"the GDS {gds} is missing")
    out.mkdir(parents=True, exist_ok=True)
    report = out / "extra.lyrdb"
    log = out / "extra.log"
    stdout = out / "extra.stdout"
    if judge:
        status = 0
        if not stdout.is_file():
            fail(f"there is no earlier run in {out}")
        threads = "earlier"
    else:
        for stale in (report, log, stdout):
            stale.unlink(missing_ok=True)
        status = run_deck(deck, gds, topcell, report, log, stdout, threads)
    text = stdout.read_text(errors="replace")
    if status != 0:
        fail(f"KLayout exited with {status} (see {stdout})")
    judge_run(text, report, gds, topcell, pdk, threads)


def run_deck(deck, gds, topcell, report, log, stdout, threads):
    # The deck's own switches, as the kit's runner passes them
    command = [
        "klayout", "-b", "-r", str(deck),
        "-rd", f"input={gds.resolve()}", "-rd", f"topcell={topcell}",
        "-rd", f"report={report.resolve()}", "-rd", f"log={log.resolve()}",
        "-rd", "run_mode=deep", "-rd", f"threads={threads}",
        "-rd", "no_recommended=false",
    ]
    with open(stdout, "w") as stream:
        return subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)


def judge_run(text, report, gds, topcell, pdk, threads):
    # Every rule prints its marker count, and the deck its total at the end
    counts = {}
    for line in text.splitlines():
        if line.startswith("Rule "):
            match = re.fullmatch(r"Rule (\S+): (\d+) error\(s\)", line)
            if not match:
                fail(f"unparsed rule line: {line!r}")
            counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    total = re.findall(r"^Number of DRC errors for maximum rule set: (\d+)$", text, re.M)
    if len(total) != 1:
        fail("the deck did not print its total, so it did not run to its end")
    if not counts:
        fail("the deck printed no rule counts")
    if sum(counts.values()) != int(total[0]):
        fail(f"the rule counts add up to {sum(counts.values())}, the deck's total is {total[0]}")

    # The report must exist and hold the same markers
    if not report.is_file():
        fail(f"the report {report} is missing")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"the report {report} can't be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"the report {report} has no item list")
    entries = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        entries.append((category, cell))
    if len(entries) != int(total[0]):
        fail(f"the report holds {len(entries)} markers, the deck counted {total[0]}")

    # Cells of the kit's macros that the design's own cells don't use
    macros = {path.stem for path in (Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/gds").glob("*.gds")}
    if not macros:
        fail("the kit's SRAM layouts were not found")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(topcell)
    if top is None:
        fail(f"{gds.name} has no cell {topcell}")
    inside, outside, stack = set(), {topcell}, [top]
    while stack:
        cell = stack.pop()
        for index in cell.each_child_cell():
            child = layout.cell(index)
            if child.name in macros:
                inside.add(child.name)
                inside.update(layout.cell(called).name for called in child.called_cells())
            elif child.name not in outside:
                outside.add(child.name)
                stack.append(child)
    inside -= outside

    counted = [(rule, cell) for rule, cell in entries if cell not in inside]
    for rule, cell in entries:
        if cell in inside:
            print(f"note: not counted, inside the kit's macro layout: {rule} in {cell}")
    if counted:
        summary = {}
        for rule, cell in counted:
            summary[rule] = summary.get(rule, 0) + 1
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(summary.items()))
        fail(f"{len(counted)} markers on {gds.name} ({listed}); report {report}")
    print(f"PASS extra-rules DRC: {gds.name} ({topcell}), {len(counts)} rules, 0 markers outside the kit's "
          f"macros ({len(entries)} inside), deep mode" + ("" if threads == "earlier" else f", {threads} threads"))


if __name__ == "__main__":
    main()
