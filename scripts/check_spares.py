#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import numpy

from check_floorplan import read_settings, tcl_words

# PLAN
CLUSTER_CELLS = {
    "sg13g2_sdfrbp_1": 2,
    "sg13g2_nand2_2": 4, "sg13g2_nor2_2": 4, "sg13g2_inv_2": 4,
    "sg13g2_xor2_1": 2, "sg13g2_mux2_2": 2, "sg13g2_a21oi_1": 2, "sg13g2_o21ai_1": 2, "sg13g2_buf_4": 2,
    "sg13g2_antennanp": 2,
    "sg13g2_tielo": 6, "sg13g2_tiehi": 1,
}
FLOP = "sg13g2_sdfrbp_1"
DIODE = "sg13g2_antennanp"
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_FANOUT = 8
CHAIN_LIMIT = 500
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)_")
REPEATER = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*|inv|clkinv)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
CLUSTER_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)_(\d+)$")
SUPPLY_USES = ("POWER", "GROUND")
# The rows in front of an SRAM's data and mask pins, spread over its edge, stay open to clusters.
DATA_PIN = re.compile(r"_(DIN|DOUT|BM)\[\d+\]$")


class ReadError(Exception):
    pass


# LEF
def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        macro = pin = site = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words or properties:
                properties = properties and words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[0] == "MACRO":
                macro = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and site and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = pin = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                pin["rects"].append(tuple(numbers[-4:]))
    return macros, sites


# DEF
def section(text, name, required=True):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        if required:
            raise ReadError(f"no {name} section")
        return []
    return [statement.strip() for statement in text[start.end():end].split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


def connections(statement):
    head = statement.split("+", 1)[0]
    return [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReadError("no UNITS line")
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design = {"name": name.group(1) if name else path, "dbu": int(units.group(1)), "rows": [], "components": {},
              "pins": {}, "nets": {}, "supplies": {}, "regions": []}

    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;",
                             text, re.M):
        if int(match.group(7) or 1) != 1:
            raise ReadError(f"row {match.group(1)} is more than one site high")
        design["rows"].append({"site": match.group(2), "x": int(match.group(3)), "y": int(match.group(4)),
                               "count": int(match.group(6) or 1), "step": int(match.group(8) or 0)})
    if len(design["rows"]) != len(re.findall(r"^ROW ", text, re.M)):
        raise ReadError("a ROW line that does not parse")
    if not design["rows"]:
        raise ReadError("no ROW lines")

    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            raise ReadError(f"component statement {statement[:60]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        design["components"][unescape(words[1])] = {"master": words[2], "status": status, "x": int(x), "y": int(y),
                                                    "orient": orient}

    for statement in section(text, "PINS"):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][unescape(words[1])] = direction.group(1) if direction else "INPUT"

    for statement in section(text, "NETS"):
        words = statement.split()
        if words[0] != "-":
            raise ReadError(f"net statement {statement[:60]}")
        design["nets"][unescape(words[1])] = connections(statement)

    for statement in section(text, "SPECIALNETS", required=False):
        design["supplies"][unescape(statement.split()[1])] = connections(statement)

    for statement in section(text, "REGIONS", required=False):
        words = statement.split()
        kind = re.search(r"\+ TYPE (\w+)", statement)
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement.split("+")[0]):
            x0, y0, x1, y1 = (int(value) for value in box)
            design["regions"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1),
                                      f"{(kind.group(1).lower() if kind else 'region')} {words[1]}"))
    return design


# CHANGE FILE
def read_change(path):
    """The pin edits of a metal-only change file as (verb, instance, pin, net) tuples. A released net names no
    instance, so its line is passed over."""
    edits = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words or (words[0] == "release" and len(words) == 2):
            continue
        if not ((words[0] == "connect" and len(words) == 4) or (words[0] == "disconnect" and len(words) == 3)):
            raise ReadError(f"{path}:{number}: not an edit: {line.strip()}")
        edits.append(tuple(words) + (None,) * (4 - len(words)))
    if not edits:
        raise ReadError(f"{path} holds no edit")
    return edits


# GEOMETRY
def transform(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, macro, dbu, rect=None):
    """The component's outline, or a rect of its master in um, in the design's units."""
    width, height = (round(value * dbu) for value in macro["size"])
    if rect is None:
        corners = [(0, 0), (width, height)]
    else:
        origin_x, origin_y = macro["origin"]
        corners = [(round((rect[0] + origin_x) * dbu), round((rect[1] + origin_y) * dbu)),
                   (round((rect[2] + origin_x) * dbu), round((rect[3] + origin_y) * dbu))]
    points = [transform(x, y, width, height, component["orient"]) for x, y in corners]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (component["x"] + min(xs), component["y"] + min(ys), component["x"] + max(xs), component["y"] + max(ys))


def microns(box, um):
    return f"{box[0] * um:.2f} {box[1] * um:.2f} to {box[2] * um:.2f} {box[3] * um:.2f}"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def keep_outs(design, lef, halo, depth, channel):
    dbu = design["dbu"]
    macros = {name: component for name, component in design["components"].items()
              if lef[component["master"]]["class"] == "BLOCK"}
    boxes = {name: placed_box(component, lef[component["master"]], dbu) for name, component in macros.items()}
    areas = []
    for name, component in macros.items():
        areas.append(grow(boxes[name], halo) + (f"{name} and its halo",))
        master = lef[component["master"]]
        if component["master"].startswith("RM_"):
            pins = [placed_box(component, master, dbu, rect) for pin_name, pin in master["pins"].items()
                    if pin["use"] not in SUPPLY_USES and not DATA_PIN.search(pin_name) for rect in pin["rects"]]
            if not pins:
                raise ReadError(f"no signal pin shapes for {component['master']}")
            pin_box = (min(b[0] for b in pins), min(b[1] for b in pins), max(b[2] for b in pins),
                       max(b[3] for b in pins))
            areas.append(grow(pin_box, halo + depth) + (f"the rows in front of {name}'s address, clock and enable pins",))
    for upper, a in boxes.items():
        for lower, b in boxes.items():
            gap = a[1] - b[3]
            if upper != lower and 0 < gap <= channel and a[0] < b[2] and b[0] < a[2]:
                areas.append((max(a[0], b[0]) - halo, b[3], min(a[2], b[2]) + halo, a[1],
                              f"the channel between {lower} and {upper}"))
    return areas + design["regions"], boxes


# NETLIST
class Netlist:
    def __init__(self, design, lef):
        self.design, self.lef = design, lef
        self.net_of = {}
        for net, pins in design["nets"].items():
            for pin in pins:
                self.net_of[pin] = net
        self.supply_of = {}
        for net, pins in design["supplies"].items():
            for pin in pins:
                if pin[0] != "*":
                    self.supply_of[pin] = net

    def master(self, inst):
        return self.design["components"][inst]["master"] if inst in self.design["components"] else None

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.design["pins"].get(pin) == "INPUT"
        if self.master(inst) is None:
            raise ReadError(f"a net reaches {inst}, which is no component")
        entry = self.lef[self.master(inst)]["pins"].get(pin)
        return entry is not None and entry["direction"] in ("OUTPUT", "INOUT") and entry["use"] not in SUPPLY_USES

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, []) if self.is_output(inst, pin)]

    def repeater_pins(self, inst):
        """Input and output pin of a buffer, delay cell or inverter, else None."""
        master = self.master(inst)
        if not master or not REPEATER.match(master):
            return None
        pins = self.lef[master]["pins"]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] not in SUPPLY_USES]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT" and pin["use"] not in SUPPLY_USES]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def trace_back(self, inst, pin, port, stops):
        """Walks from a pin to its source through repeaters; returns a problem or None."""
        net = self.net_of.get((inst, pin))
        inversions, path = 0, []
        while True:
            if net is None:
                return "unconnected" if not path else f"unconnected at {path[-1]}"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"net {net} has {len(drivers)} drivers"
            source, source_pin = drivers[0]
            if source == "PIN":
                if source_pin != port:
                    return f"reaches port {source_pin}, not {port}"
                return f"reaches {port} inverted" if inversions % 2 else None
            master = self.master(source)
            if stops and stops.match(master):
                return f"passes clock gate {source} ({master})"
            pins = self.repeater_pins(source)
            if pins is None:
                return f"driven by {source} ({master})"
            if source in path or len(path) > 1000:
                return f"loops at {source}"
            path.append(source)
            inversions += "inv" in master
            net = self.net_of.get((source, pins[0]))

    def sinks(self, net):
        """Pins that a net reaches through repeaters, which repair may put on a chain."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst != "PIN" and self.is_output(inst, pin):
                    continue
                if inst == "PIN" and self.design["pins"].get(pin) == "INPUT":
                    continue
                pins = self.repeater_pins(inst) if inst != "PIN" else None
                if pins and pin == pins[0]:
                    output = self.net_of.get((inst, pins[1]))
                    if output:
                        queue.append(output)
                else:
                    found.append((inst, pin))
        return found


def loads(netlist, inst):
    """Pins that the cell's outputs drive, diodes aside and, for a flop, its own scan chain aside."""
    master = netlist.master(inst)
    found = []
    for pin in netlist.lef[master]["pins"]:
        net = netlist.net_of.get((inst, pin))
        if net is None or not netlist.is_output(inst, pin):
            continue
        if master == FLOP:
            reached = netlist.sinks(net)
        else:
            reached = [(other, other_pin) for other, other_pin in netlist.design["nets"][net]
                       if not netlist.is_output(other, other_pin)]
        for other, other_pin in reached:
            if other == "PIN":
                if master == FLOP and other_pin.startswith("scan_out["):
                    continue
            elif netlist.master(other) == DIODE or (master == FLOP and other_pin == "SCD"
                                                    and SCAN_FLOP.match(netlist.master(other))):
                continue
            found.append(f"{other}/{other_pin}")
    return found


def check_change(path, edits, used, clusters, tie_nets, netlist, check):
    components = netlist.design["components"]
    lef = netlist.lef
    named = sorted({edit[1] for edit in edits})
    print(f"change {path}: {len(edits)} edits on {len(named)} instances, {len(used)} of them spare cells")
    for name in named:
        if name not in components:
            check(False, f"the change file names {name}, which the layout does not hold")
    if not used:
        check(False, "the change file names no spare cell")
    tie_driver = {net: tie for tie, net in tie_nets if net}

    # USED SPARES
    faults = 0
    for name in used:
        master = components[name]["master"]
        problems = []
        for pin, entry in lef[master]["pins"].items():
            if entry["direction"] != "INPUT" or entry["use"] in SUPPLY_USES:
                continue
            net = netlist.net_of.get((name, pin))
            if net is None:
                supply = netlist.supply_of.get((name, pin))
                problems.append(f"input {pin} on supply net {supply}" if supply else f"input {pin} unconnected")
            elif net in tie_driver:
                # A register without reset keeps its reset on the tie-high.
                if master == FLOP and pin == "RESET_B" and components[tie_driver[net]]["master"] == TIE_HIGH:
                    continue
                problems.append(f"input {pin} still on tie net {net}")
        outputs = [pin for pin in lef[master]["pins"] if netlist.is_output(name, pin)]
        if outputs and not loads(netlist, name):
            problems.append(("output " + outputs[0] + " drives" if len(outputs) == 1 else
                             "outputs " + " and ".join(outputs) + " drive")
                            + (" no load outside the scan chain" if master == FLOP else " no load"))
        for problem in problems:
            faults += 1
            check(False, f"named spare {name} {problem}")
    if used and not faults:
        check(True, f"{len(used)} spare cell{'s' if len(used) > 1 else ''} used by the change ({', '.join(used)}), "
              "every input off the ties and every output driving a load")

    # SPARES OUTSIDE THE CHANGE
    # A tie cell is taken when its net reaches a cell outside its cluster; any other spare when an input is on a
    # signal net or an output drives a load.
    taken = others = 0
    for key in sorted(clusters):
        members = set(clusters[key])
        for name in sorted(members.difference(used)):
            others += 1
            master = components[name]["master"]
            reasons = []
            if master in (TIE_LOW, TIE_HIGH):
                reasons += [f"drives {load}" for load in loads(netlist, name) if load.split("/")[0] not in members]
            else:
                pins = ["D", "RESET_B"] if master == FLOP else \
                    [pin for pin, entry in lef[master]["pins"].items()
                     if entry["direction"] == "INPUT" and entry["use"] not in SUPPLY_USES]
                for pin in pins:
                    net = netlist.net_of.get((name, pin))
                    if net is not None and net not in tie_driver:
                        reasons.append(f"input {pin} on {net}")
                reasons += [f"drives {load}" for load in loads(netlist, name)]
            if reasons:
                taken += 1
                check(False, f"spare {name} taken but not named in the change file ({', '.join(reasons)})")
    if not taken:
        check(others > 0, f"none of the other {others} spare cells taken")


def main():
    parser = argparse.ArgumentParser(description="Holds a level's spare-cell clusters to the plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--reach", type=float, required=True, help="most distance in um from a site to a cluster")
    parser.add_argument("--change", help="metal-only change file of the layout, whose spares are taken as used")
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    try:
        settings = read_settings(args.setup)
        columns, grid_rows = (int(value) for value in tcl_words(settings["spare_grid"]))
        halo_um = float(settings["halo"])
        depth_um = float(settings["spare_pin_depth"])
        channel_um = float(settings["spare_channel"])
        first_chain = int(settings.get("scan_first_chain", 0))
        chains = int(settings["scan_chains"])
        lef, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        edits = read_change(args.change) if args.change else []
    except (OSError, KeyError, ValueError, ReadError) as error:
        check(False, f"inputs read: {type(error).__name__} {error}")
        return 1
    dbu = design["dbu"]
    um = 1.0 / dbu
    components = design["components"]
    unknown = sorted({component["master"] for component in components.values()
                      if component["master"] not in lef or not lef[component["master"]]["size"]})
    check(not unknown, f"every master in the LEF files with its size ({len(unknown)} missing"
          + (f", such as {unknown[0]})" if unknown else ")"))
    if unknown:
        return 1
    netlist = Netlist(design, lef)

    # CLUSTERS
    clusters = {}
    misnamed = []
    for name, component in components.items():
        match = CLUSTER_NAME.match(name)
        if not match:
            continue
        if component["master"] != "sg13g2_" + match.group(3):
            misnamed.append(f"{name} ({component['master']})")
        clusters.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
    expected = {(i, j) for i in range(columns) for j in range(grid_rows)}
    missing = sorted(expected - set(clusters))
    extra = sorted(set(clusters) - expected)
    check(len(clusters) == columns * grid_rows and not missing and not extra,
          f"{len(clusters)} clusters for a {columns} x {grid_rows} grid"
          + (f", missing {' '.join(f'spare_{i}_{j}' for i, j in missing)}" if missing else "")
          + (f", outside the grid {' '.join(f'spare_{i}_{j}' for i, j in extra)}" if extra else ""))
    check(not misnamed, f"spare names match their cells ({len(misnamed)} do not"
          + (f", such as {misnamed[0]})" if misnamed else ")"))

    # COMPOSITION
    planned = sum(CLUSTER_CELLS.values())
    incomplete = 0
    for key in sorted(clusters):
        held = Counter(components[name]["master"] for name in clusters[key])
        wrong = [f"{master} {held.get(master, 0)} of {count}" for master, count in CLUSTER_CELLS.items()
                 if held.get(master, 0) != count]
        wrong += [f"{master} {count} of 0" for master, count in held.items() if master not in CLUSTER_CELLS]
        if wrong:
            incomplete += 1
            check(False, f"cluster spare_{key[0]}_{key[1]} holds {sum(held.values())} cells, not the plan's {planned}: "
                  + ", ".join(wrong))
    if not incomplete:
        check(bool(clusters), f"every cluster holds the plan's {planned} cells")

    # CLUSTER BOXES
    spare_cells = [name for names in clusters.values() for name in names]
    cell_boxes = {name: placed_box(components[name], lef[components[name]["master"]], dbu) for name in spare_cells}
    boxes = {}
    for key, names in clusters.items():
        parts = [cell_boxes[name] for name in names]
        boxes[key] = (min(b[0] for b in parts), min(b[1] for b in parts), max(b[2] for b in parts),
                      max(b[3] for b in parts))
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cell_boxes.values()) * um * um
    loose = [name for name in spare_cells if components[name]["status"] != "FIXED"]
    check(not loose, f"every spare cell FIXED ({len(loose)} not{', such as ' + loose[0] if loose else ''})")

    # GRID
    row_boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            check(False, f"site {row['site']} of the rows in the LEF files")
            return 1
        width, height = (round(value * dbu) for value in sites[row["site"]])
        step = row["step"] or width
        row_boxes.append((row["x"], row["y"], row["x"] + step * (row["count"] - 1) + width, row["y"] + height))
    left, bottom = min(b[0] for b in row_boxes), min(b[1] for b in row_boxes)
    right, top = max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)
    print(f"grid: {columns} x {grid_rows} over the rows {microns((left, bottom, right, top), um)}")

    areas, macro_boxes = keep_outs(design, lef, round(halo_um * dbu), round(depth_um * dbu), round(channel_um * dbu))
    print(f"keep-outs: {len(areas)}")
    for area_box in areas:
        print(f"    {area_box[4]}: {microns(area_box, um)}")

    # PLACES
    for key in sorted(clusters, key=lambda k: (k[1], k[0])):
        if key not in expected:
            continue
        i, j = key
        box = boxes[key]
        name = f"spare_{i}_{j}"
        width, height = box[2] - box[0], box[3] - box[1]
        grid_x = left + (i + 0.5) * (right - left) / columns
        grid_y = bottom + (j + 0.5) * (top - bottom) / grid_rows
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        at = f"{name} at {box[0] * um:.2f} {box[1] * um:.2f}, grid point {grid_x * um:.2f} {grid_y * um:.2f}"
        grid_box = (grid_x - width / 2, grid_y - height / 2, grid_x + width / 2, grid_y + height / 2)
        blocking = [area_box for area_box in areas if overlaps(grid_box, area_box)]
        if blocking:
            names = ", ".join(sorted({area_box[4] for area_box in blocking}))
            check(True, f"{at} in {names}, so placed for reach")
        else:
            offset = abs(centre_x - grid_x) + abs(centre_y - grid_y)
            check(offset <= width, f"{at}, {offset * um:.1f} um from it (cluster {width * um:.2f} um wide)")

    # KEEP-OUTS
    intruders = 0
    for key in sorted(clusters):
        for area_box in areas:
            if overlaps(boxes[key], area_box):
                intruders += 1
                check(False, f"spare_{key[0]}_{key[1]} lies in {area_box[4]}")
    if not intruders:
        check(True, f"no cluster in any of the {len(areas)} keep-outs")
    stacked = 0
    keys = sorted(clusters)
    for index, a in enumerate(keys):
        for b in keys[index + 1:]:
            if overlaps(boxes[a], boxes[b]):
                stacked += 1
                check(False, f"spare_{a[0]}_{a[1]} overlaps spare_{b[0]}_{b[1]}")
    if not stacked:
        check(True, "no two clusters overlap")

    # TIES
    # Spares that the change file names are used, and the tie rules leave them out.
    named = {edit[1] for edit in edits}
    used = sorted(named.intersection(spare_cells))
    inputs = bad = 0
    tie_nets = []
    for key in sorted(clusters):
        cluster = f"spare_{key[0]}_{key[1]}"
        members = set(clusters[key])
        for name in sorted(clusters[key]):
            master = components[name]["master"]
            if master in (TIE_LOW, TIE_HIGH):
                pins = [pin for pin in lef[master]["pins"] if netlist.is_output(name, pin)]
                tie_nets += [(name, netlist.net_of.get((name, pin))) for pin in pins]
                continue
            if name in used:
                continue
            if master == FLOP:
                wanted = {"D": TIE_LOW, "RESET_B": TIE_HIGH}
            else:
                wanted = {pin: TIE_LOW if master == DIODE else None for pin, entry in lef[master]["pins"].items()
                          if entry["direction"] == "INPUT" and entry["use"] not in SUPPLY_USES}
            for pin, tie in wanted.items():
                inputs += 1
                net = netlist.net_of.get((name, pin))
                problem = None
                if net is None:
                    supply = netlist.supply_of.get((name, pin))
                    problem = f"on supply net {supply}" if supply else "unconnected"
                else:
                    drivers = netlist.drivers(net)
                    source = drivers[0][0] if len(drivers) == 1 else None
                    if source not in members or components[source]["master"] not in (TIE_LOW, TIE_HIGH):
                        problem = f"on {net}, not driven by a tie cell of {cluster}"
                    elif tie and components[source]["master"] != tie:
                        problem = f"on {net} of {components[source]['master']}, not {tie}"
                if problem:
                    bad += 1
                    check(False, f"spare input {name}/{pin} {problem}")
    if not bad:
        check(inputs > 0, f"every spare input on a tie of its own cluster ({inputs} inputs"
              + (", the used cells aside)" if used else ")"))
    busiest = 0
    crowded = 0
    for tie, net in tie_nets:
        loads = len(design["nets"].get(net, [])) - 1 if net else 0
        busiest = max(busiest, loads)
        if loads > TIE_FANOUT:
            crowded += 1
            check(False, f"tie net {net} of {tie} drives {loads} loads, over {TIE_FANOUT}")
    if not crowded:
        check(bool(tie_nets), f"{len(tie_nets)} tie nets drive at most {TIE_FANOUT} loads (most {busiest})")

    # METAL-ONLY CHANGE
    if args.change:
        check_change(args.change, edits, used, clusters, tie_nets, netlist, check)

    # CLOCK AND SCAN ENABLE
    flops = sorted(name for name in spare_cells if components[name]["master"] == FLOP)
    for pin, port, stops, what in (("CLK", CLOCK_PORT, CLOCK_GATE, "clocked from clk ahead of every clock gate"),
                                   ("SCE", SCAN_ENABLE_PORT, None, "on the scan enable")):
        problems = [(flop, netlist.trace_back(flop, pin, port, stops)) for flop in flops]
        problems = [(flop, problem) for flop, problem in problems if problem]
        for flop, problem in problems:
            check(False, f"spare flop {flop}/{pin} {problem}")
        if not problems:
            check(bool(flops), f"{len(flops)} spare flops {what}")

    # SCAN CHAINS
    spare_flops = set(flops)
    chained = set()
    for chain in range(first_chain, first_chain + chains):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        order, problem = [], None
        while problem is None:
            if net is None:
                problem = "no net" if not order else f"no net on {order[-1]}/Q"
                break
            reached = netlist.sinks(net)
            nexts = [inst for inst, pin in reached
                     if pin == "SCD" and inst != "PIN" and SCAN_FLOP.match(netlist.master(inst))]
            if ("PIN", f"scan_out[{chain}]") in reached:
                if nexts:
                    problem = f"forks to scan_out[{chain}] and {nexts[0]}"
                break
            if len(nexts) != 1:
                problem = f"{len(nexts)} scan inputs after {order[-1] if order else f'scan_in[{chain}]'}"
                break
            if nexts[0] in chained or nexts[0] in order:
                problem = f"reaches {nexts[0]} twice"
                break
            order.append(nexts[0])
            net = netlist.net_of.get((nexts[0], "Q"))
        chained.update(order)
        spares = len(spare_flops.intersection(order))
        text = f"chain {chain}: {len(order)} flops from scan_in[{chain}] to scan_out[{chain}], {spares} spare"
        check(problem is None and 0 < len(order) <= CHAIN_LIMIT,
              text + (f", broken: {problem}" if problem else f" (limit {CHAIN_LIMIT})"))
    off_chain = sorted(spare_flops - chained)
    for flop in off_chain:
        check(False, f"spare flop {flop} on no scan chain")
    if not off_chain:
        check(bool(flops), f"{len(flops)} spare flops on the chains")

    # REACH
    # Sites under a macro hold no cell, so they are left out. Each site counts for its nearest cluster, and each
    # cluster gets a line of its own, so that a far area names the cluster that should serve it.
    keys = sorted(clusters)
    cluster_array = numpy.array([boxes[key] for key in keys], dtype=float).reshape(-1, 4)
    farthest = numpy.full(len(keys), -1.0)
    where = [None] * len(keys)
    sampled = 0
    for row, row_box in zip(design["rows"], row_boxes):
        width = round(sites[row["site"]][0] * dbu)
        step = row["step"] or width
        xs = row["x"] + step * numpy.arange(row["count"]) + width / 2
        y = (row_box[1] + row_box[3]) / 2
        free = numpy.ones(len(xs), dtype=bool)
        for macro in macro_boxes.values():
            if macro[1] < y < macro[3]:
                free &= ~((xs > macro[0]) & (xs < macro[2]))
        xs = xs[free]
        if not len(xs) or not keys:
            continue
        sampled += len(xs)
        dx = numpy.maximum(numpy.maximum(cluster_array[None, :, 0] - xs[:, None],
                                         xs[:, None] - cluster_array[None, :, 2]), 0)
        dy = numpy.maximum(numpy.maximum(cluster_array[:, 1] - y, y - cluster_array[:, 3]), 0)
        distance = dx + dy[None, :]
        nearest = distance.argmin(axis=1)
        reach = distance[numpy.arange(len(xs)), nearest]
        for index in numpy.unique(nearest):
            mine = numpy.flatnonzero(nearest == index)
            far = mine[reach[mine].argmax()]
            if reach[far] > farthest[index]:
                farthest[index], where[index] = reach[far], (xs[far] * um, y * um)
    for index, key in enumerate(keys):
        if where[index] is not None:
            check(farthest[index] * um <= args.reach,
                  f"sites nearest spare_{key[0]}_{key[1]} lie within {farthest[index] * um:.1f} um of it, the farthest "
                  f"at {where[index][0]:.2f} {where[index][1]:.2f}")
    if not sampled:
        check(False, "reach: no site sampled")
    else:
        index = int(farthest.argmax())
        check(farthest[index] * um <= args.reach, f"farthest of {sampled} sites {farthest[index] * um:.1f} um from a "
              f"cluster, at {where[index][0]:.2f} {where[index][1]:.2f} (limit {args.reach:g} um)")

    # SUMMARY
    print(f"{design['name']}: {len(clusters)} clusters, {len(spare_cells)} spare cells, {area:.1f} um2")
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
