#!/usr/bin/env python3
"""Power by group from sign-off's per-instance power table, for one or more runs of one level."""
import argparse
import csv
import json
import re
import sys
from collections import OrderedDict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdf|dllrq|dlhq|dlhr)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FILL = re.compile(r"^sg13g2_(fill|decap)")
REPAIR = ("rebuffer", "load_slew", "max_cap", "fanout", "remap", "input", "output", "port_buffer", "split",
          "wire")
HOLD = ("hold", "sram_hold")
CLOCK_TREE = ("clkbuf", "clkload", "sram_clock_lead", "clk_")


def unit_of(name):
    head = name.split("/")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def group_of(name, cell, partitions):
    leaf = name.split("/")[-1]
    top_name = "/" not in name
    if cell in partitions:
        return "partitions", None
    if cell.startswith("RM_"):
        return "macros", None
    if FILL.match(cell):
        return None, None
    if CLOCK_GATE.match(cell):
        return "clock gates", None
    if top_name and leaf.startswith(CLOCK_TREE):
        return "clock tree buffers", None
    if top_name and leaf.startswith(HOLD):
        return "hold delay cells", None
    if top_name and leaf.startswith("spare"):
        return "spares", None
    if top_name and leaf.startswith("reset_tree"):
        return "reset trees", None
    if top_name and leaf.startswith(REPAIR):
        return "repair buffers", None
    if top_name and not REGISTER.match(cell):
        return "other top-level cells", None
    unit = unit_of(name) if not top_name else "(top level)"
    if REGISTER.match(cell):
        return "registers", unit
    return "logic", unit


def read_run(folder, partitions):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"{folder}/report.json has no power figure")
    table = folder / "power" / "instances.tsv"
    groups = OrderedDict()
    total = 0.0
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in reader.fieldnames:
                sys.exit(f"{table} has no column {field}")
        for row in reader:
            group, unit = group_of(row["instance"], row["cell"], partitions)
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            # A hardened partition counts at its own sign-off run's power, as the top's figure counts it.
            if group == "partitions" and partitions[row["cell"]] is not None:
                values = [0.0, 0.0, 0.0, partitions[row["cell"]]]
            total += values[3]
            if group is None:
                if values[3] > 0:
                    sys.exit(f"{row['instance']} ({row['cell']}) is fill but draws {values[3]} mW")
                continue
            key = (group, unit)
            entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"] + 0.01:
        sys.exit(f"{table} sums to {total:.3f} mW, sign-off's figure is {figures['power_mw']:.3f} mW")
    return figures, groups


def order(keys):
    rank = ["partitions", "macros", "clock tree buffers", "clock gates", "registers", "logic", "repair buffers", "hold delay cells",
            "reset trees", "spares", "other top-level cells"]
    return sorted(keys, key=lambda key: (rank.index(key[0]), key[1] or ""))


def label(key):
    group, unit = key
    return group if unit is None else f"{group}, {unit}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), line]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    out.append(line)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL[=FOLDER]",
                        help="cell name of a hardened partition, and the sign-off output folder whose power figure "
                             "each of its instances counts with")
    parser.add_argument("--detail", action="store_true", help="internal and switching power of the last run")
    args = parser.parse_args()

    partitions = {}
    for item in args.partition:
        cell, _, folder = item.partition("=")
        partitions[cell] = None
        if folder:
            figures = json.loads((Path(folder) / "report.json").read_text()).get("figures", {})
            if "power_mw" not in figures:
                sys.exit(f"{folder}/report.json has no power figure")
            partitions[cell] = figures["power_mw"]

    runs = []
    for item in args.run:
        name, _, folder = item.partition("=")
        if not folder:
            sys.exit(f"--run {item}: expected NAME=FOLDER")
        runs.append((name, *read_run(folder, partitions)))

    keys = order({key for _, _, groups in runs for key in groups})
    print(args.title)
    print("-" * len(args.title))
    print()
    header = ["group"] + [f"{name} (mW)" for name, _, _ in runs]
    rows = []
    for key in keys:
        rows.append([label(key)] + [f"{groups[key][4]:.3f}" if key in groups else "-" for _, _, groups in runs])
    rows.append(["macros, sign-off's figure"] + [f"{figures.get('macro_power_mw', 0.0):.3f}" for _, figures, _ in runs])
    rows.append(["total, sign-off's figure"] + [f"{figures['power_mw']:.3f}" for _, figures, _ in runs])
    print(rst_table(header, rows))
    print()
    if args.detail:
        name, figures, groups = runs[-1]
        header = ["group", "cells", "internal (mW)", "switching (mW)", "total (mW)", "share"]
        rows = []
        for key in order(groups):
            count, internal, switching, _, total = groups[key]
            rows.append([label(key), count, f"{internal:.3f}", f"{switching:.3f}", f"{total:.3f}",
                         f"{100 * total / figures['power_mw']:.1f}%"])
        print(f"Internal and switching power of {name}:")
        print()
        print(rst_table(header, rows))
        print()


if __name__ == "__main__":
    main()
