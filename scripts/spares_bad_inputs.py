#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import check_spares
from check_floorplan import read_settings


# DEF TEXT
class DefText:
    """A DEF kept as text, its sections split into statements, so that an edit leaves the rest as written."""

    def __init__(self, path):
        self.text = open(path).read()

    def split(self, name):
        start = re.search(rf"^{name} (\d+) ;", self.text, re.M)
        end = self.text.index(f"\nEND {name}", start.end())
        return start, int(start.group(1)), self.text[start.end():end].split(";"), end

    def edit(self, name, change):
        start, count, statements, end = self.split(name)
        count = change(statements, count)
        self.text = self.text[:start.start()] + f"{name} {count} ;" + ";".join(statements) + self.text[end:]

    def write(self, path):
        Path(path).write_text(self.text)


def statement_name(statement):
    words = statement.split()
    return words[1] if words[:1] == ["-"] else None


def pin_pattern(inst, pin):
    """Matches a connection however the DEF escapes the instance name."""
    name = "".join(re.escape(char) if char.isalnum() or char == "_" else r"\\?" + re.escape(char) for char in inst)
    return re.compile(rf"\(\s*{name}\s+{re.escape(pin)}\s*\)")


def find(statements, inst, pin):
    found = [index for index, statement in enumerate(statements) if pin_pattern(inst, pin).search(statement)]
    if len(found) != 1:
        raise SystemExit(f"{inst}/{pin} is on {len(found)} nets")
    return found[0]


def detach(statements, inst, pin):
    """Takes a connection off its net and returns it as the DEF wrote it."""
    index = find(statements, inst, pin)
    connection = pin_pattern(inst, pin).search(statements[index]).group(0)
    statements[index] = statements[index].replace(connection, "", 1)
    return connection


def attach(statements, index, connection):
    statements[index] = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} {connection}", statements[index],
                               count=1)


def net_index(statements, name):
    found = [index for index, statement in enumerate(statements)
             if check_spares.unescape(statement_name(statement) or "") == name]
    if len(found) != 1:
        raise SystemExit(f"net {name} found {len(found)} times")
    return found[0]


def move_cluster(text, cluster, dx, dy):
    def change(statements, count):
        for index, statement in enumerate(statements):
            name = statement_name(statement)
            if name and name.startswith(cluster + "_"):
                statements[index] = re.sub(
                    r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                    lambda m: f"+ {m.group(1)} ( {int(m.group(2)) + dx} {int(m.group(3)) + dy} )", statement)
        return count
    text.edit("COMPONENTS", change)


def signal_pins(lef, master, direction):
    return sorted(pin for pin, entry in lef[master]["pins"].items()
                  if entry["direction"] == direction and entry["use"] not in check_spares.SUPPLY_USES)


def change_copies(args, design, lef, netlist, out):
    components = design["components"]
    named = {edit[1] for edit in check_spares.read_change(args.change)}
    spares = {name: check_spares.CLUSTER_NAME.match(name) for name in components}
    spares = {name: f"spare_{match.group(1)}_{match.group(2)}" for name, match in spares.items() if match}
    kept = (check_spares.FLOP, check_spares.DIODE, check_spares.TIE_LOW, check_spares.TIE_HIGH)
    gates = sorted(name for name in named.intersection(spares) if components[name]["master"] not in kept)
    if not gates:
        raise SystemExit(f"{args.change} names no spare gate")

    # NAMED SPARE ON ITS TIE
    # The first input of the first named gate goes back onto the emptiest tie-low net of its cluster.
    victim = gates[0]
    cluster = spares[victim]
    pin = signal_pins(lef, components[victim]["master"], "INPUT")[0]
    old_net = netlist.net_of.get((victim, pin))
    ties = [netlist.net_of.get((name, "L_LO")) for name, owner in spares.items()
            if owner == cluster and components[name]["master"] == check_spares.TIE_LOW]
    tie = min((net for net in ties if net), key=lambda net: (len(design["nets"][net]), net))
    text = DefText(args.def_file)

    def retie(statements, count):
        attach(statements, net_index(statements, tie), detach(statements, victim, pin))
        return count
    text.edit("NETS", retie)
    text.write(out / "named_on_tie.def")
    print(f"named_on_tie.def: {victim}/{pin} moved from {old_net} onto {tie}")

    # UNNAMED SPARE TAKEN
    # An unnamed gate of the same cluster, of the named gate's kind where one is left, drives a data input of the
    # cell that feeds the named gate. Its own inputs stay on their ties, so only its output gives it away.
    free = sorted(name for name, owner in spares.items() if owner == cluster and name not in named
                  and components[name]["master"] not in kept)
    spare = next((name for name in free if components[name]["master"] == components[victim]["master"]), free[0])
    output = signal_pins(lef, components[spare]["master"], "OUTPUT")[0]
    driver = next((inst for inst, driver_pin in netlist.drivers(old_net) if inst != "PIN" and inst not in spares),
                  None) if old_net else None
    control = ("CLK", "RESET_B", "SCD", "SCE")
    loads = sorted(((driver, driver_pin) for driver_pin in signal_pins(lef, components[driver]["master"], "INPUT")
                    if netlist.net_of.get((driver, driver_pin))), key=lambda load: load[1] in control) if driver else []
    if not loads:
        raise SystemExit(f"no design cell drives {victim}/{pin}, so no load is found for {spare}")
    load = loads[0]
    new_net = f"{spare}_{output}_net"
    text = DefText(args.def_file)

    def take(statements, count):
        connection = detach(statements, *load)
        statements.insert(len(statements) - 1, f"\n    - {new_net} ( {spare} {output} ) {connection} + USE SIGNAL ")
        return count + 1
    text.edit("NETS", take)
    text.write(out / "unnamed_taken.def")
    print(f"unnamed_taken.def: {load[0]}/{load[1]} moved from {netlist.net_of[load]} onto {new_net}, "
          f"driven by {spare}/{output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a placed DEF for the spare-cell check.")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="placed DEF of the partition, or with --change the DEF of a metal-only change")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--change", help="the change file, for the two bad copies of a changed layout alone")
    parser.add_argument("--out", required=True, help="folder for the bad DEF files")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    settings = read_settings(args.setup)
    lef, sites = check_spares.read_lef(args.lef)
    design = check_spares.read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    netlist = check_spares.Netlist(design, lef)
    if args.change:
        return change_copies(args, design, lef, netlist, out)
    site_width, row_height = (round(value * dbu) for value in sites[design["rows"][0]["site"]])

    clusters = {}
    for name, component in components.items():
        match = check_spares.CLUSTER_NAME.match(name)
        if match:
            box = check_spares.placed_box(component, lef[component["master"]], dbu)
            key = f"spare_{match.group(1)}_{match.group(2)}"
            old = clusters.get(key, box)
            clusters[key] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

    # MISSING CELL
    text = DefText(args.def_file)
    victim = "spare_1_2_nand2_2_3"

    def drop(statements, count):
        statements[:] = [statement for statement in statements if statement_name(statement) != victim]
        return count - 1

    def unhook(statements, count):
        for pin in ("A", "B"):
            detach(statements, victim, pin)
        return count
    text.edit("COMPONENTS", drop)
    text.edit("NETS", unhook)
    text.write(out / "missing_cell.def")
    print(f"missing_cell.def: {victim} removed")

    # INPUT ON A SUPPLY
    text = DefText(args.def_file)
    inst, pin = "spare_2_3_nor2_2_1", "B"
    connections = []

    def lift(statements, count):
        connections.append(detach(statements, inst, pin))
        return count

    def ground(statements, count):
        attach(statements, net_index(statements, "VSS"), connections[0])
        return count
    text.edit("NETS", lift)
    text.edit("SPECIALNETS", ground)
    text.write(out / "supply_input.def")
    print(f"supply_input.def: {inst}/{pin} on VSS")

    # FLOP OUT OF ITS CHAIN
    # The chain is joined from the flop's scan input to whatever its output fed, and the scan input goes to a tie.
    text = DefText(args.def_file)
    flop = "spare_1_3_sdfrbp_1_0"
    before = netlist.net_of[(flop, "SCD")]
    after = netlist.net_of[(flop, "Q")]
    loads = [(inst, pin) for inst, pin in design["nets"][after] if (inst, pin) != (flop, "Q")]
    tie = f"{flop.rsplit('_', 3)[0]}_tielo_0_net"

    def rejoin(statements, count):
        scan_input = detach(statements, flop, "SCD")
        for inst, pin in loads:
            attach(statements, net_index(statements, before), detach(statements, inst, pin))
        attach(statements, net_index(statements, tie), scan_input)
        return count
    text.edit("NETS", rejoin)
    text.write(out / "off_chain.def")
    print(f"off_chain.def: {flop} out of its chain, {' '.join(f'{i}/{p}' for i, p in loads)} on {before}, "
          f"SCD on {tie}")

    # CLUSTER ON THE PIN ROWS
    # The cluster nearest to the first SRAM's pin rows moves into them by whole pairs of rows, so its cells keep
    # their orientation.
    halo = round(float(settings["halo"]) * dbu)
    depth = round(float(settings["spare_pin_depth"]) * dbu)
    areas, macros = check_spares.keep_outs(design, lef, halo, depth, round(float(settings["spare_channel"]) * dbu))
    name, pins = next((macro, area) for macro in sorted(macros) for area in areas
                      if area[4] == f"the rows in front of {macro}'s address, clock and enable pins")
    macro = macros[name]
    band = (pins[1], macro[1] - halo) if pins[1] < macro[1] - halo else (macro[3] + halo, pins[3])
    target_x, target_y = (pins[0] + pins[2]) / 2, sum(band) / 2
    cluster = min(clusters, key=lambda key: abs((clusters[key][0] + clusters[key][2]) / 2 - target_x)
                  + abs((clusters[key][1] + clusters[key][3]) / 2 - target_y))
    box = clusters[cluster]
    dy = 2 * row_height * round((target_y - (box[1] + box[3]) / 2) / (2 * row_height))
    dx = 0 if pins[0] <= box[0] and box[2] <= pins[2] else \
        site_width * round((target_x - (box[0] + box[2]) / 2) / site_width)
    text = DefText(args.def_file)
    move_cluster(text, cluster, dx, dy)
    text.write(out / "pin_rows.def")
    print(f"pin_rows.def: {cluster} moved by {dx / dbu:.2f} {dy / dbu:.2f} um onto the rows in front of {name}'s pins")

    # TIE NET OVER ITS FANOUT
    text = DefText(args.def_file)
    crowded = "spare_2_2_tielo_1_net"
    moved = [(inst, pin) for inst, pin in design["nets"]["spare_2_2_tielo_0_net"] if not inst.endswith("_tielo_0")]
    moved = moved[:check_spares.TIE_FANOUT + 1 - (len(design["nets"][crowded]) - 1)]

    def crowd(statements, count):
        for inst, pin in moved:
            attach(statements, net_index(statements, crowded), detach(statements, inst, pin))
        return count
    text.edit("NETS", crowd)
    text.write(out / "tie_fanout.def")
    print(f"tie_fanout.def: {' '.join(f'{i}/{p}' for i, p in moved)} moved onto {crowded}")

    # CLUSTER FAR AWAY
    # The north-east cluster moves beside the south-west one, which leaves the north-east corner out of reach. It
    # moves by whole pairs of rows, so its cells keep their orientation.
    text = DefText(args.def_file)
    mover = max(clusters, key=lambda key: clusters[key][2] + clusters[key][3])
    neighbour = min(clusters, key=lambda key: clusters[key][0] + clusters[key][1])
    dx = clusters[neighbour][2] + 10 * site_width - clusters[mover][0]
    dy = 2 * row_height * round((clusters[neighbour][1] - clusters[mover][1]) / (2 * row_height))
    move_cluster(text, mover, dx, dy)
    text.write(out / "far_cluster.def")
    print(f"far_cluster.def: {mover} moved by {dx / dbu:.2f} {dy / dbu:.2f} um, beside {neighbour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
