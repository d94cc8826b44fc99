#!/usr/bin/env python3
"""Antenna rules on a merged GDS without the kit deck's credit for a diode that only a higher metal joins."""

import argparse
import os
import subprocess
import sys
import time


# The kit's deck counts a net as protected when any diode is on it, even one that only a metal above the
# current layer joins. Hardened blocks carry no antenna values in their abstracts, so the nets across their
# edges are checked here with the credit taken per layer instead.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(kit_deck, deck):
    with open(kit_deck) as source:
        text = source.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna-strict: '{old}' appears {count} times in {kit_deck}, expected once")
        text = text.replace(old, new)
    lines = []
    found = False
    for line in text.splitlines():
        if line.strip().startswith("script_dir ="):
            line = f"  script_dir = '{os.path.dirname(kit_deck)}'"
            found = True
        lines.append(line)
    if not found:
        sys.exit(f"antenna-strict: no script_dir line in {kit_deck}")
    with open(deck, "w") as target:
        target.write("\n".join(lines) + "\n")


# Bad input: the top's antenna cells removed from a copy of the GDS.
def strip_cells(gds, top, cell_name, stripped):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    master = layout.cell(cell_name)
    if cell is None or master is None:
        sys.exit(f"antenna-strict: {gds} has no cell {top} or {cell_name}")
    removed = 0
    for instance in list(cell.each_inst()):
        if instance.cell_index == master.cell_index():
            instance.delete()
            removed += 1
    if removed == 0:
        sys.exit(f"antenna-strict: {top} places no {cell_name}")
    layout.write(stripped)
    print(f"antenna-strict: removed {removed} instances of {cell_name} from {top}")


def count_markers(report):
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    database.load(report)
    rules = {category.name(): category.num_items() for category in database.each_category()}
    if not rules:
        sys.exit(f"antenna-strict: {report} holds no rule")
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--strip-cell", help="remove this cell's instances from the top first (bad input)")
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    deck = os.path.join(args.build, "antenna_strict.drc")
    report = os.path.join(args.build, "antenna_strict.lyrdb")
    log = os.path.join(args.build, "antenna_strict.log")
    write_deck(args.kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    gds = args.gds
    if args.strip_cell:
        gds = os.path.join(args.build, "stripped.gds")
        strip_cells(args.gds, args.top, args.strip_cell, gds)

    start = time.time()
    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
                                  "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
                                  "-rd", f"threads={args.threads}"], stdout=output, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if status != 0 or not os.path.exists(report):
        sys.exit(f"antenna-strict: the deck stopped with status {status}, see {log}")

    rules = count_markers(report)
    markers = sum(rules.values())
    lines = [f"{name}: {count}" for name, count in rules.items() if count]
    verdict = "PASS" if markers == 0 else "FAIL"
    lines.append(f"antenna-strict {verdict}: {markers} markers over {len(rules)} rules on {args.top} "
                 f"({os.path.basename(args.gds)}), {minutes:.0f} minutes")
    with open(args.results, "w") as results:
        results.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if markers == 0 else 1)


if __name__ == "__main__":
    main()
