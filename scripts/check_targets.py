#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

import check_floorplan
import scan_shift

# TARGETS
TOP_ASPECT = 2.0               # width over height
ASPECT_BAND = 0.05             # the partition check's band, as a share of the target
CHANNEL_UM = 30.0
CHAIN_LIMIT = 500
PARTITION_IR_PCT = 2.0
TOP_IR_PCT = 1.0
CHIP_IR_PCT = 3.0
CLOSE_TO_PRIMITIVE = 13
# The bench sees both bounds at the top's ports. A sector closes a bin within 12 cycles of the word that moves its
# frontier past it (Interface, Latency), so a hit accepted the cycle before the closing words leaves within
# 1 + 12 + 13 cycles.
WORD_TO_CLOSE = 12
TOP_LAYERS = ("Metal1", "TopMetal1")
TOP_SUPPLY_LAYER = "TopMetal2"
PARTITION_GRID_LAYERS = ("Metal5", "TopMetal1")
LAYERS = check_floorplan.LAYERS


class Checks:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, ok, text):
        line = ("ok    " if ok else "FAIL  ") + text
        print(line, flush=True)
        self.lines.append(line)
        if not ok:
            self.failures += 1

    def run(self, name, function, *arguments):
        """Runs one group of checks; a group that cannot run fails with its reason."""
        try:
            function(self, *arguments)
        except (OSError, ValueError, KeyError, IndexError, SystemExit, subprocess.SubprocessError) as error:
            self.check(False, f"{name} could not be checked: {error}")


def layer_range(low, high):
    return LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]


def supply_wire_layers(path):
    """Layers that carry a wire of each supply net, vias left out."""
    layers = {}
    inside = False
    net = None
    for line in open(path):
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                layers.setdefault(net, set())
            for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", line):
                if int(width) > 0:
                    layers[net].add(layer)
    return layers


def io_order(sectors, links):
    """The I/O team's south pin order, west to east."""
    def link(sector, number):
        index = sector * links + number
        return [f"hit_valid[{index}]"] + [f"hit_data[{index * 32 + bit}]" for bit in range(32)] + \
            [f"hit_ready[{index}]"]
    order = []
    for sector in range(sectors // 2):
        for number in range(links):
            order += link(sector, number)
    order += ["clk", "rst_n", "prim_ready", "prim_valid"] + [f"prim_data[{bit}]" for bit in range(64)]
    for sector in range(sectors // 2, sectors):
        for number in range(links):
            order += link(sector, number)
    return order


# PARTITION
def partition_floorplan(checks, arguments):
    result = subprocess.run(shlex.split(arguments.partition_check), capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    aspect = re.search(r"^ok\s+core (\S+) x (\S+) um, height over width (\S+)", text, re.M)
    utilization = re.search(r"^ok\s+utilization (\S+) of cells", text, re.M)
    failed = [line[6:] for line in text.splitlines() if line.startswith("FAIL")]
    checks.check(result.returncode == 0 and not failed,
                 f"partition floorplan check on its final DEF: {len(failed)} failed"
                 + (f" ({failed[0]})" if failed else "") + (f", exit {result.returncode}" if result.returncode else ""))
    for pattern in (r"signal pins on the south edge", r"pins run west to east", r"signal wires on"):
        line = next((line for line in text.splitlines() if re.search(pattern, line)), None)
        checks.check(line is not None and line.startswith("ok"),
                     "partition " + (line[6:] if line else f"floorplan check printed no line on '{pattern}'"))
    checks.check(aspect is not None, "partition aspect " + (
        f"1:{aspect.group(3)} ({aspect.group(1)} x {aspect.group(2)} um core, about 1:1.3)" if aspect
        else "not in the floorplan check's output"))
    checks.check(utilization is not None, "partition utilization " + (
        f"{float(utilization.group(1)) * 100:.1f}% (52% within 1.5 points, kept by the floorplan check on the hand-off layout)" if utilization
        else "not in the floorplan check's output"))


def partition_grid(checks, arguments):
    layers = supply_wire_layers(arguments.partition_def)
    for net in ("VDD", "VSS"):
        found = layers.get(net, set())
        above = [layer for layer in found if LAYERS.index(layer) > LAYERS.index(PARTITION_GRID_LAYERS[-1])]
        checks.check(set(PARTITION_GRID_LAYERS) <= found and not above,
                     f"partition {net} grid on {sorted(found, key=LAYERS.index)}, needs"
                     f" {' and '.join(PARTITION_GRID_LAYERS)} and nothing above")


# TOP
def top_floorplan(checks, arguments):
    design = check_floorplan.read_def(arguments.top_def)
    partition = check_floorplan.read_def(arguments.partition_def)
    dbu = design["dbu"]
    left, bottom, right, top = (value / dbu for value in design["die"])
    width, height = right - left, top - bottom
    checks.check(abs(width / height - TOP_ASPECT) <= ASPECT_BAND * TOP_ASPECT,
                 f"top aspect {width / height:.3f}:1 ({width:.2f} x {height:.2f} um die, about {TOP_ASPECT:.0f}:1)")

    # PARTITIONS IN A ROW
    part_left, part_bottom, part_right, part_top = (value / partition["dbu"] for value in partition["die"])
    part_width, part_height = part_right - part_left, part_top - part_bottom
    placed = sorted((component["x"] / dbu, component["y"] / dbu, name, component["orient"])
                    for name, component in design["components"].items()
                    if component["master"] == arguments.partition)
    names = [name for _, _, name, _ in placed]
    numbered = sorted(names, key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    checks.check(len(placed) == arguments.sectors and names == numbered,
                 f"{len(placed)} partitions west to east: {', '.join(names)}")
    checks.check(len({y for _, y, _, _ in placed}) == 1 and all(orient in ("N", "FN") for *_, orient in placed),
                 "partitions in one row, unrotated, so that their own south edges face the top's: "
                 + ", ".join(f"{name} {orient} at y {y:.2f}" for _, y, name, orient in placed))

    # CHANNELS
    gaps = []
    for (x, y, name, _), (next_x, _, next_name, _) in zip(placed, placed[1:]):
        gaps.append((next_x - (x + part_width), name, next_name, x + part_width, next_x, y))
    checks.check(bool(gaps) and all(0 < gap <= CHANNEL_UM for gap, *_ in gaps),
                 "channels between partitions " + ", ".join(f"{gap:.2f}" for gap, *_ in gaps)
                 + f" um (at most {CHANNEL_UM:.0f})")
    crowded = []
    for gap, name, next_name, west, east, y in gaps:
        for cell, component in design["components"].items():
            if component["master"] == arguments.partition:
                continue
            cell_x, cell_y = component["x"] / dbu, component["y"] / dbu
            if west - 0.01 < cell_x < east - 0.01 and y - 0.01 < cell_y < y + part_height - 0.01:
                crowded.append(cell)
    checks.check(not crowded, f"no cell in the channels ({len(crowded)} found"
                 + (f", such as {crowded[0]})" if crowded else ")"))

    # SOUTH PINS
    pins = {name.replace("\\", ""): pin for name, pin in design["pins"].items()}
    order = io_order(arguments.sectors, arguments.links)
    missing = [name for name in order if name not in pins or pins[name]["x"] is None]
    checks.check(not missing, f"{len(order) - len(missing)} of {len(order)} link and primitive pins placed"
                 + (f", {missing[0]} missing" if missing else ""))
    south = [name for name in order if name in pins and pins[name]["y"] is not None
             and pins[name]["y"] + (pins[name]["box"][1] if pins[name]["box"] else 0) <= design["die"][1] + 1]
    checks.check(len(south) == len(order), f"{len(south)} of {len(order)} link and primitive pins on the south edge")
    xs = [pins[name]["x"] for name in order if name in pins and pins[name]["x"] is not None]
    misplaced = [order[number + 1] for number in range(len(xs) - 1) if xs[number + 1] <= xs[number]]
    checks.check(len(xs) == len(order) and not misplaced,
                 "south pins west to east in the I/O order (sector 0 and 1 links, clk, rst_n, prim_*, sector 2 and 3"
                 " links)" + (f", first out of order: {misplaced[0]}" if misplaced else ""))

    # LAYERS
    allowed = layer_range(*TOP_LAYERS)
    wires = design["wire_layers"]
    checks.check(bool(wires) and wires <= set(allowed),
                 f"top signal wires on {sorted(wires, key=LAYERS.index)} (up to {TOP_LAYERS[1]})")
    pin_layers = {layer for pin in pins.values() for layer in pin["layers"]}
    checks.check(pin_layers <= set(allowed), f"top signal pins on {sorted(pin_layers, key=LAYERS.index)}")
    supplies = supply_wire_layers(arguments.top_def)
    for net in ("VDD", "VSS"):
        found = supplies.get(net, set())
        checks.check(TOP_SUPPLY_LAYER in found,
                     f"top {net} on {sorted(found, key=LAYERS.index)}, carried on {TOP_SUPPLY_LAYER}")


# SCAN CHAINS
def scan_chains(checks, arguments):
    modules = scan_shift.read_netlists([arguments.top_netlist, arguments.partition_netlist])
    outputs = scan_shift.read_cell_directions(arguments.cells)
    chains = scan_shift.trace_module(arguments.top, modules, outputs, {})
    lengths = sorted(len(flops) for _, flops, _ in chains.values())
    on_chains = [flop for _, flops, _ in chains.values() for flop in flops]
    every_flop = scan_shift.scan_flops(arguments.top, modules)
    checks.check(bool(lengths) and lengths[-1] <= CHAIN_LIMIT,
                 f"{len(lengths)} scan chains across both levels, {lengths[0] if lengths else 0} to"
                 f" {lengths[-1] if lengths else 0} flops (at most {CHAIN_LIMIT})")
    checks.check(sorted(on_chains) == sorted(every_flop),
                 f"{len(set(on_chains))} of {len(every_flop)} scan flops on exactly one chain")


# IR DROP
def ir_split(checks, arguments):
    shares = {"partition": PARTITION_IR_PCT, "top": TOP_IR_PCT}
    reports = dict(item.split("=", 1) for item in arguments.ir)
    figures = {}
    for level, limit in shares.items():
        if level not in reports:
            checks.check(False, f"{level} IR drop: no sign-off report given")
            continue
        path = Path(reports[level])
        if not path.is_file():
            checks.check(False, f"{level} IR drop: no sign-off report {path}; run that level's sign-off in full")
            continue
        report = json.loads(path.read_text())
        figure = report.get("figures", {}).get("ir_drop_pct")
        if not isinstance(figure, (int, float)):
            checks.check(False, f"{level} IR drop: {path} has no ir_drop_pct (its ir check did not run)")
            continue
        figures[level] = figure
        checks.check(figure <= limit, f"{level} IR drop {figure:.3f}% (share {limit}%, {path})")
    if len(figures) == len(shares):
        total = sum(figures.values())
        checks.check(total <= CHIP_IR_PCT, f"IR drop of both levels {total:.3f}% (at most {CHIP_IR_PCT}%)")


# LATENCY
def latency(checks, arguments):
    if arguments.latency_run:
        result = subprocess.run(shlex.split(arguments.latency_run), capture_output=True, text=True, timeout=3600)
        text = result.stdout + result.stderr
        Path(arguments.latency_log).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.latency_log).write_text(text)
        if result.returncode != 0:
            checks.check(False, f"latency run exit {result.returncode} ({arguments.latency_log})")
            return
    else:
        text = Path(arguments.latency_log).read_text()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    found = re.search(r"^worst latency (\d+) cycles from a hit, (\d+) from the last closing word$", text, re.M)
    checks.check(bool(lines) and lines[-1] == "BENCH PASS",
                 f"latency run ends with {lines[-1] if lines else 'nothing'} ({arguments.latency_log})")
    if not found:
        checks.check(False, f"no worst latency line in {arguments.latency_log}")
        return
    hit, close = int(found.group(1)), int(found.group(2))
    checks.check(hit <= 1 + WORD_TO_CLOSE + CLOSE_TO_PRIMITIVE,
                 f"worst latency from a hit to its primitive {hit} cycles"
                 f" (at most 1 + {WORD_TO_CLOSE} + {CLOSE_TO_PRIMITIVE})")
    checks.check(close <= WORD_TO_CLOSE + CLOSE_TO_PRIMITIVE,
                 f"worst latency from the last closing word {close} cycles"
                 f" (at most {WORD_TO_CLOSE} + {CLOSE_TO_PRIMITIVE})")


def main():
    parser = argparse.ArgumentParser(description="Targets of both levels that sign-off does not measure.")
    parser.add_argument("--top", default="tpg_top")
    parser.add_argument("--partition", default="tpg_sector")
    parser.add_argument("--sectors", type=int, default=4)
    parser.add_argument("--links", type=int, default=4, help="links of one sector")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell models, for the chain tracing")
    parser.add_argument("--partition-check", required=True, help="floorplan check command of the partition")
    parser.add_argument("--ir", action="append", default=[], help="partition=REPORT or top=REPORT, sign-off's")
    parser.add_argument("--latency-run", help="bench command of the latency run")
    parser.add_argument("--latency-log", required=True, help="its output, written when --latency-run is given")
    parser.add_argument("--results", required=True)
    arguments = parser.parse_args()

    checks = Checks()
    for path in (arguments.top_def, arguments.partition_def, arguments.top_netlist, arguments.partition_netlist):
        checks.check(Path(path).is_file(), f"input {path}")
    checks.run("partition floorplan", partition_floorplan, arguments)
    checks.run("partition grid", partition_grid, arguments)
    checks.run("top floorplan", top_floorplan, arguments)
    checks.run("scan chains", scan_chains, arguments)
    checks.run("IR drop", ir_split, arguments)
    checks.run("latency", latency, arguments)

    verdict = f"check-targets {'FAIL' if checks.failures else 'PASS'}: {checks.failures} failed"
    Path(arguments.results).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.results).write_text("\n".join(checks.lines + [verdict]) + "\n")
    print(f"{verdict} ({arguments.results})")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
