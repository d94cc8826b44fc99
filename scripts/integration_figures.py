#!/usr/bin/env python3
import argparse
import pathlib
import re
import statistics
import subprocess
import sys
import textwrap


class Abstract:
    def __init__(self, path):
        self.path = path
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.read(path.read_text().split("\n"))
        if self.size is None or not self.pins:
            sys.exit(f"{path}: no SIZE or no PIN in the abstract")

    def read(self, lines):
        pin = None
        use = "SIGNAL"
        layer = None
        in_obstruction = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                use = "SIGNAL"
                self.pins[pin] = {"use": use, "direction": "", "shapes": []}
            elif keyword == "DIRECTION" and pin:
                self.pins[pin]["direction"] = words[1]
            elif keyword == "USE" and pin:
                self.pins[pin]["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if in_obstruction:
                    self.obstructions.setdefault(layer, []).append(box)
                elif pin:
                    self.pins[pin]["shapes"].append((layer, box))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False

    def edge(self, name):
        width, height = self.size
        layer, (x0, y0, x1, y1) = self.pins[name]["shapes"][0]
        if y0 <= 0.0:
            return "south", (x0 + x1) / 2, layer
        if y1 >= height:
            return "north", (x0 + x1) / 2, layer
        if x0 <= 0.0:
            return "west", (y0 + y1) / 2, layer
        if x1 >= width:
            return "east", (y0 + y1) / 2, layer
        sys.exit(f"{self.path}: pin {name} does not touch the outline")


# PIN GROUPS
# A link is its valid bit, its 32 data bits and its ready bit; every other port groups by its name.
def group_of(name):
    base, _, index = name.partition("[")
    index = int(index.rstrip("]")) if index else None
    match = re.fullmatch(r"(hit|link)_(valid|data|ready)", base)
    if match and index is not None:
        link = index // 32 if match.group(2) == "data" else index
        return f"link {link}"
    return base


def pin_groups(abstract, edge):
    pins = []
    for name, pin in abstract.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        side, position, layer = abstract.edge(name)
        if side == edge:
            pins.append((position, name, layer))
    pins.sort()
    runs = []
    for position, name, layer in pins:
        if runs and runs[-1]["group"] == group_of(name):
            runs[-1]["pins"].append((position, name, layer))
        else:
            runs.append({"group": group_of(name), "pins": [(position, name, layer)]})
    return runs


def pin_rows(abstract, edge):
    rows = []
    for run in pin_groups(abstract, edge):
        positions = [position for position, _, _ in run["pins"]]
        steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        layers = sorted({layer for _, _, layer in run["pins"]})
        label = run["group"]
        # The core's link i is link i mod 4 of sector i div 4.
        if label.startswith("link "):
            link = int(label.split()[1])
            label = f"link {link} (sector {link // 4}, link {link % 4})"
        rows.append([
            label,
            len(positions),
            f"``{run['pins'][0][1]}``",
            f"``{run['pins'][-1][1]}``",
            f"{positions[0]:.2f}",
            f"{positions[-1]:.2f}",
            f"{statistics.median(steps):.2f}" if steps else "",
            ", ".join(layers),
        ])
    return rows


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# SUPPLIES
# Straps are the supply shapes that cross the whole outline; a partition's run up its height, the top's across it.
def strap_rows(abstract):
    width, height = abstract.size
    rows = []
    for name, pin in abstract.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = {}
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x1 - x0 >= 0.9 * width:
                straps.setdefault((layer, "across"), []).append((y0, y1 - y0))
            elif y1 - y0 >= 0.9 * height:
                straps.setdefault((layer, "up"), []).append((x0, x1 - x0))
        for (layer, direction), shapes in sorted(straps.items()):
            starts = sorted(set(start for start, _ in shapes))
            steps = [later - earlier for earlier, later in zip(starts, starts[1:])]
            rows.append([
                abstract.path.stem, name, layer, direction, len(starts),
                f"{statistics.median(size for _, size in shapes):.2f}",
                f"{statistics.median(steps):.2f}" if steps else "",
                f"{starts[0]:.2f}",
            ])
    if not rows:
        sys.exit(f"{abstract.path}: no supply strap crosses the outline")
    return rows


def latency_rows(files):
    rows = []
    for path in files:
        match = re.fullmatch(r"(\w+?)_clock_(\w+)\.txt", path.name)
        if not match:
            sys.exit(f"{path}: not a clock latency file (BLOCK_clock_CORNER.txt)")
        fields = path.read_text().split()
        if len(fields) != 5 or fields[0] != match.group(2):
            sys.exit(f"{path}: expected 'corner registers mean earliest latest', found {' '.join(fields)}")
        corner, count, mean, earliest, latest = fields
        rows.append([match.group(1), corner, f"{int(count):,}", f"{float(mean):.3f}", f"{float(earliest):.3f}",
                     f"{float(latest):.3f}", f"{float(latest) - float(earliest):.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Refresh the layout figures of the integration notes.")
    parser.add_argument("--doc", type=pathlib.Path, required=True)
    parser.add_argument("--handoff", type=pathlib.Path, required=True, help="folder of the hand-off folders")
    parser.add_argument("--core", required=True, help="the level that the chip places")
    parser.add_argument("--level", action="append", required=True, help="every level, core included")
    parser.add_argument("--latency", action="append", type=pathlib.Path, required=True,
                        help="BLOCK_clock_CORNER.txt of each level and corner")
    parser.add_argument("--spares", action="append", type=pathlib.Path, required=True,
                        help="the spare list of each level's floorplan, BUILD/LEVEL/reports/spares.txt")
    options = parser.parse_args()

    # RUN
    commit = subprocess.run(["git", "--no-optional-locks", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    stages = {}
    abstracts = {}
    for level in options.level:
        stage_file = options.handoff / level / "stage"
        if not stage_file.is_file():
            sys.exit(f"{stage_file.parent}: no hand-off here; run make handoff")
        stages[level] = stage_file.read_text().strip()
        abstracts[level] = Abstract(options.handoff / level / f"{level}.lef")
    origin = ", ".join(f"{level} from its {stages[level]} stage" for level in options.level)
    source = (f"From the hand-off of the layout at commit ``{commit}`` ({origin}), "
              f"as ``make integration-figures`` read it.")
    core = abstracts[options.core]

    def note(text=""):
        return textwrap.wrap(f"{source} {text}".strip(), width=116) + [""]

    # FIGURES
    figures = {}
    figures["outline"] = note() + table(
        [[level, f"{abstracts[level].size[0]:.2f} x {abstracts[level].size[1]:.2f}",
          f"{abstracts[level].size[0] * abstracts[level].size[1] / 1e6:.3f}", stages[level]]
         for level in options.level],
        ["level", "outline (um)", "area (mm2)", "stage"])
    header = ["group", "pins", "first", "last", "from (um)", "to (um)", "pitch (um)", "layer"]
    figures["south pins"] = note("Positions are pin centres in x from the core's west edge.") + \
        table(pin_rows(core, "south"), header)
    side_rows = [["west"] + row for row in pin_rows(core, "west")] + \
        [["east"] + row for row in pin_rows(core, "east")]
    if any(row for row in pin_rows(core, "north")):
        sys.exit(f"{core.path}: pins on the north edge, which the plan leaves free")
    figures["side pins"] = note("Positions are pin centres in y from the core's south edge.") + \
        table(side_rows, ["edge"] + header)
    figures["supplies"] = note("A strap's position is that of its lower or left edge.") + table(
        [row for level in options.level for row in strap_rows(abstracts[level])],
        ["level", "net", "layer", "direction", "straps", "width (um)", "pitch (um)", "first at (um)"])
    blockages = []
    for level in options.level:
        whole = [layer for layer, boxes in abstracts[level].obstructions.items()
                 if (0.0, 0.0, *abstracts[level].size) in boxes]
        part = [layer for layer in abstracts[level].obstructions if layer not in whole]
        blockages.append([level, ", ".join(whole) or "none", ", ".join(part) or "none"])
    figures["blockages"] = note() + table(blockages, ["level", "blocked over the whole outline", "blocked in part"])
    figures["clock"] = note("Times are in ns from the level's clk pin.") + table(
        latency_rows(options.latency), ["level", "corner", "registers", "mean", "earliest", "latest", "spread"])

    spare_rows = []
    for path in options.spares:
        level = path.parent.parent.name
        clusters = {}
        for line in path.read_text().split("\n"):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or not re.match(r"spare_\d+_\d+_", words[0]):
                sys.exit(f"{path}: cannot read '{line}'")
            cluster = "_".join(words[0].split("_")[:3])
            x, y = float(words[2]), float(words[3])
            box = clusters.get(cluster, [x, y, x, y, 0])
            clusters[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y), box[4] + 1]
        if not clusters:
            sys.exit(f"{path}: no spare cells")
        for cluster in sorted(clusters, key=lambda name: tuple(int(n) for n in name.split("_")[1:][::-1])):
            box = clusters[cluster]
            spare_rows.append([level, cluster, f"{box[0]:.2f}", f"{box[1]:.2f}", str(box[4])])
    figures["spares"] = note("A cluster's place is its south-west cell's origin in the level's own coordinates.") \
        + table(spare_rows, ["level", "cluster", "x (um)", "y (um)", "cells"])

    # DOCUMENT
    # Each figure stands between its two marker comments, and nothing outside them changes.
    text = options.doc.read_text()
    for name, lines in figures.items():
        begin = f".. begin figures: {name}\n"
        end = f".. end figures: {name}\n"
        if text.count(begin) != 1 or text.count(end) != 1:
            sys.exit(f"{options.doc}: needs exactly one '{begin.strip()}' and one '{end.strip()}'")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail
    options.doc.write_text(text)
    print(f"{options.doc}: {len(figures)} figures from the hand-off of {commit}")


if __name__ == "__main__":
    main()
