#!/usr/bin/env python3
"""Writes the cell edits that bring a synthesized change into a routed database, as Tcl for the change stage."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_cell_directions, read_netlists  # noqa: E402

# Pins that come from the database's own trees (reset, scan enable, clock into a gate) and not from the synthesized
# buffers in front of them. The change stage joins each to the net that a named cell of the frozen top has there.
TREE_PINS = {"RESET_B", "SET_B", "SCE", "CLK"}


def sequential(cell):
    return "dfrbp" in cell or "dfrbpq" in cell or "slgcp" in cell or "dllrq" in cell or "sdf" in cell


def database_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Netlist:
    def __init__(self, path, outputs):
        modules = read_netlists([path])
        tops = [m for m in modules.values() if not any(m.name == cell for n in modules.values()
                                                         for cell, _, _ in n.instances)]
        if len(tops) != 1:
            raise SystemExit(f"{path}: expected one top module, found {[m.name for m in tops]}")
        self.module = tops[0]
        self.cells = {}                     # instance name to (cell, pins)
        self.driver = {}                    # net bit to (instance, pin)
        self.loads = {}                     # net bit to [(instance, pin)]
        self.ports = {p for p, kind, msb, lsb in self.module.ports for _ in [0] if kind == "input"}
        for cell, name, pins in self.module.instances:
            self.cells[name] = (cell, pins)
            cell_outputs = outputs.get(cell)
            for pin, bits in pins.items():
                for bit in bits:
                    if cell_outputs is not None and pin in cell_outputs:
                        if bit in self.driver:
                            raise SystemExit(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        if self.module.assigns:
            raise SystemExit(f"{path}: assign statements are not read by this script")
        self.outputs = outputs

    def is_cell(self, name):
        return self.cells[name][0] in self.outputs

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [(pin, bits) for pin, bits in pins.items() if pin not in self.outputs.get(cell, ())]


def cone(netlist, net, stop):
    """Combinational cells between a net and the registers, macros and ports that feed it."""
    found = []
    seen = set()
    pending = [net]
    while pending:
        bit = pending.pop()
        if bit.startswith("const:"):
            raise SystemExit(f"constant {bit} in a cone: a tie cell is needed")
        if bit not in netlist.driver:
            continue                        # an input port
        name, _ = netlist.driver[bit]
        if name in seen or name in stop or not netlist.is_cell(name) or sequential(netlist.cells[name][0]):
            continue
        seen.add(name)
        found.append(name)
        for _, bits in netlist.inputs(name):
            pending.extend(bits)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--prefix", required=True, help="start of the names of new combinational cells and nets")
    parser.add_argument("--scan-flops", required=True, help="pairs of plain and scan flop masters, space separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_cell_directions(args.cells)
    start = Netlist(args.start, outputs)
    new = Netlist(args.netlist, outputs)
    pairs = args.scan_flops.split()
    scan_twin = dict(zip(pairs[0::2], pairs[1::2]))

    # NEW AND CHANGED REGISTERS
    # A register is new when the frozen netlist lacks it, and changed when its data cone reaches a new one. Other
    # registers are left to the equivalence proof of the final netlist.
    sequential_new = sorted(n for n, (cell, _) in new.cells.items()
                            if new.is_cell(n) and sequential(cell) and n not in start.cells)
    new_outputs = {bit for n in sequential_new for pin, bits in new.cells[n][1].items()
                   if pin in outputs[new.cells[n][0]] for bit in bits}
    changed = []
    for name, (cell, pins) in sorted(new.cells.items()):
        if name in sequential_new or not new.is_cell(name) or not sequential(cell):
            continue
        for pin, bits in new.inputs(name):
            if pin in TREE_PINS or pin in ("SCD",):
                continue
            cells = cone(new, bits[0], set())
            reads = {bit for c in cells for _, b in new.inputs(c) for bit in b} | set(bits)
            if reads & new_outputs:
                changed.append((name, pin))

    # CONES
    rebuilt = [(name, pin) for name in sequential_new for pin, _ in new.inputs(name)] + changed
    copied = []
    for name, pin in rebuilt:
        if pin in TREE_PINS and not (new.cells[name][0].startswith("sg13g2_df") and pin == "CLK"):
            continue
        bits = new.cells[name][1][pin]
        for cell in cone(new, bits[0], set(copied)):
            copied.append(cell)
    copied_set = set(copied)

    # New cells and nets keep their module's path, with the prefix in front of their own name.
    def renamed(name):
        path, _, own = name.lstrip(chr(92)).rpartition("/")
        return f"{path}/{args.prefix}{own}" if path else f"{args.prefix}{own}"

    def new_cell_name(name):
        return name if name in sequential_new else renamed(name)

    def net_reference(bit, pin=None, load=None):
        if bit in new.driver:
            driver, driver_pin = new.driver[bit]
            if driver in copied_set or driver in sequential_new:
                return f"new {tcl_word(database_name(renamed(bit)))}"
            if driver not in start.cells:
                raise SystemExit(f"{bit} comes from {driver}, which neither the frozen netlist nor the change has")
            return f"pin {tcl_word(database_name(driver))} {driver_pin}"
        if bit in new.ports or bit.split("[")[0] in new.ports:
            return f"port {tcl_word(bit.lstrip(chr(92)))}"
        raise SystemExit(f"net {bit} has no driver")

    lines = []
    for name in sequential_new:
        cell = new.cells[name][0]
        lines.append(f"change_cell {tcl_word(database_name(name))} {scan_twin.get(cell, cell)}")
    for name in copied:
        lines.append(f"change_cell {tcl_word(database_name(new_cell_name(name)))} {new.cells[name][0]}")
    for name in sequential_new + copied:
        cell, pins = new.cells[name]
        target = database_name(new_cell_name(name))
        for pin, bits in pins.items():
            if len(bits) != 1:
                raise SystemExit(f"{name}/{pin} holds {len(bits)} bits")
            if name in sequential_new and pin in TREE_PINS and not (cell.startswith("sg13g2_df") and pin == "CLK"):
                lines.append(f"change_connect {tcl_word(target)} {pin} tree {pin}")
            else:
                lines.append(f"change_connect {tcl_word(target)} {pin} {net_reference(bits[0])}")
    for name, pin in changed:
        bits = new.cells[name][1][pin]
        lines.append(f"change_rewire {tcl_word(database_name(name))} {pin} {net_reference(bits[0])}")

    Path(args.out).write_text(
        "# Generated by scripts/netlist_change.py from the frozen and the changed synthesized netlists.\n"
        + "\n".join(lines) + "\n")
    old_cells = {c for name, pin in changed if name in start.cells
                 for c in cone(start, start.cells[name][1][pin][0], set())}
    print(f"CHANGE: {len(sequential_new)} new registers and gates, {len(changed)} changed register inputs, "
          f"{len(copied)} cone cells copied, {len(old_cells)} cells in the frozen cones of the changed inputs")
    for name in sequential_new:
        print(f"CHANGE: new {name.lstrip(chr(92))}")
    for name, pin in changed:
        print(f"CHANGE: changed {name.lstrip(chr(92))}/{pin}")


if __name__ == "__main__":
    main()
