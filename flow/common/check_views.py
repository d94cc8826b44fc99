#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """Reads the body of a group up to its closing brace: attributes as a dict of lists, groups as a list."""
    attributes = {}
    groups = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if items[position] == ":":
            end = items.index(";", position)
            attributes.setdefault(name, []).append(" ".join(items[position + 1:end]).strip('"'))
            position = end + 1
            continue
        end = items.index(")", position)
        arguments = [item.strip('"') for item in items[position + 1:end] if item != ","]
        position = end + 1
        if position < len(items) and items[position] == "{":
            body, position = parse_group(items, position + 1)
            groups.append((name, arguments, body))
            position += 1
        else:
            attributes.setdefault(name, []).append(arguments)
            if position < len(items) and items[position] == ";":
                position += 1
    return (attributes, groups), position


def read_library(path):
    items = tokens(open(path).read())
    start = items.index("{") + 1
    (attributes, groups), _ = parse_group(items, start)
    name = items[items.index("(") + 1].strip('"')
    return name, attributes, groups


def first_value(table):
    values = table[0]["values"][0]
    return float(values[0].split(",")[0])


def cell_pins(groups):
    for name, _, (_, cells) in groups:
        if name != "cell":
            continue
        for kind, arguments, body in cells:
            if kind == "pin":
                yield arguments[0], body
            elif kind == "bus":
                for inner, inner_arguments, inner_body in body[1]:
                    if inner == "pin":
                        yield inner_arguments[0], inner_body


def timing_figures(groups, clock):
    """The fastest table entry of each output's clock arcs by pin name, and the clock's minimum period."""
    delays = {}
    period = None
    for pin, (attributes, timings) in cell_pins(groups):
        found = []
        for kind, _, (timing, tables) in timings:
            if kind != "timing" or timing.get("related_pin") != [clock]:
                continue
            entries = [first_value(body) for table, _, body in tables if table in ("cell_rise", "cell_fall")]
            if timing.get("timing_type") == ["rising_edge"] and attributes.get("direction") == ["output"]:
                found.extend(entries)
            if timing.get("timing_type") == ["minimum_period"] and pin == clock:
                period = max(first_value(body) for _, _, body in tables)
        if found:
            delays[pin] = max(found)
    return delays, period


def main():
    parser = argparse.ArgumentParser(description="Checks a block's timing views against their corners.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="one view a corner, the slowest first")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    corners = []
    faults = []
    for entry in arguments.lib:
        corner, path = entry.split("=", 1)
        try:
            name, attributes, groups = read_library(path)
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{path}: cannot be read ({error})")
            continue
        if name != f"{arguments.block}_{corner}":
            faults.append(f"{path}: library {name}, not {arguments.block}_{corner}")
        voltage = float(attributes["nom_voltage"][0])
        delays, period = timing_figures(groups, arguments.clock)
        if not delays:
            faults.append(f"{path}: no output is timed from {arguments.clock}")
        if period is None:
            faults.append(f"{path}: {arguments.clock} has no minimum period")
        corners.append((corner, voltage, delays, period))

    # Each corner after the first must run at a higher voltage, with a shorter period and every output sooner.
    for slower_view, faster_view in zip(corners, corners[1:]):
        slower, slower_voltage, slower_delays, slower_period = slower_view
        faster, voltage, delays, period = faster_view
        if voltage <= slower_voltage:
            faults.append(f"{faster} view at {voltage} V, not above the {slower} view's {slower_voltage} V")
        if period is not None and slower_period is not None and period >= slower_period:
            faults.append(f"{faster} view's minimum period of {period:.3f} ns is no shorter than at {slower} "
                          f"({slower_period:.3f} ns)")
        if set(delays) != set(slower_delays):
            faults.append(f"{faster} and {slower} views time different outputs")
            continue
        late = [pin for pin in delays if delays[pin] >= slower_delays[pin]]
        if late:
            faults.append(f"{len(late)} outputs of the {faster} view are no sooner than at {slower}, "
                          f"such as {late[0]} ({delays[late[0]]:.3f} against {slower_delays[late[0]]:.3f} ns)")

    for corner, voltage, delays, period in corners:
        if delays and period is not None:
            print(f"VIEWS: {corner} at {voltage:.2f} V, clock to output {statistics.median(delays.values()):.3f} ns "
                  f"(median of {len(delays)} outputs), minimum period {period:.3f} ns")
    for fault in faults:
        print(f"VIEWS: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
