#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

# TARGETS
UTILIZATION = 0.52
UTILIZATION_BAND = 0.05        # at placement, before the tree and repair
ASPECT = 1.3                   # height over width
ASPECT_BAND = 0.05
HALO_UM = 20.0
VOTE_BAND_UM = 400.0
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = 8
CHAIN_LIMIT = 500
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def tcl_words(text):
    """Splits a Tcl list into words, keeping braced words whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end - 1]
        else:
            settings[match.group(1)] = text[start:].split("\n")[0].split(";")[0].strip()
    return settings


def is_first_stage(rule, name):
    """Reads the stitcher's rule as Tcl's string match does, with the DEF's escapes taken out of the name."""
    pattern, index = "", 0
    while index < len(rule):
        char = rule[index]
        if char == "\\" and index + 1 < len(rule):
            index += 1
            pattern += re.escape(rule[index])
        elif char == "*":
            pattern += ".*"
        elif char == "?":
            pattern += "."
        elif char == "[" and "]" in rule[index + 1:]:
            end = rule.index("]", index + 1)
            pattern += "[" + "".join(re.escape(c) if c != "-" else "-" for c in rule[index + 1:end]) + "]"
            index = end
        else:
            pattern += re.escape(char)
        index += 1
    return re.fullmatch(pattern, name.replace("\\", ""), re.S) is not None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": set(), "special_pins": {}}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in re.findall(r"-?\d+(?:\.\d+)?", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    words = text.split()
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        status, x, y, orient = match.groups() if match else ("UNPLACED", 0, 0, "N")
        design["components"][name] = {"master": words[2], "status": status, "x": int(x), "y": int(y),
                                      "orient": orient}
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
        special = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
        layers = re.findall(r"\+ LAYER (\S+)", text)
        entry = {"layers": layers, "x": int(place.group(2)) if place else None,
                 "y": int(place.group(3)) if place else None,
                 "box": tuple(int(v) for v in layer.groups()[1:]) if layer else None}
        design["special_pins" if special else "pins"][name] = entry
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
            design["wire_layers"].add(layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--setup", required=True, help="the block's flow settings")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization-band", type=float, default=UTILIZATION_BAND,
                        help="allowed distance from the planned utilization; the hand-off layout takes 0.015")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []

    def check(ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # SETTINGS
    check(abs(float(settings["utilization"]) - UTILIZATION) < 1e-6,
          f"utilization setting {settings['utilization']} is the plan's {UTILIZATION}")
    check(abs(float(settings["aspect"]) - ASPECT) < 1e-6, f"aspect setting {settings['aspect']} is {ASPECT}")
    check(float(settings["halo"]) >= HALO_UM, f"halo setting {settings['halo']} um is at least {HALO_UM}")
    top_layer = settings["signal_layers"].split("-")[1]
    check(LAYERS.index(top_layer) <= LAYERS.index(TOP_SIGNAL_LAYER),
          f"signal layers {settings['signal_layers']} end at or below {TOP_SIGNAL_LAYER}")
    check(settings["top_supply_layer"] == SUPPLY_PIN_LAYER,
          f"supply layer setting {settings['top_supply_layer']} is {SUPPLY_PIN_LAYER}")
    check(int(settings["scan_chains"]) == CHAINS, f"scan chain setting {settings['scan_chains']} is {CHAINS}")
    check(int(settings["scan_chain_limit"]) <= CHAIN_LIMIT,
          f"chain limit setting {settings['scan_chain_limit']} is at most {CHAIN_LIMIT}")

    # OUTLINE
    die_left, die_bottom, die_right, die_top = (v / dbu for v in design["die"])
    core_left, core_bottom = (float(v) + 0 for v in tcl_words(settings["core_margin"]))
    core = (die_left + core_left, die_bottom + core_bottom, die_right - core_left, die_top - core_bottom)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_height / core_width
    check(abs(aspect - ASPECT) <= ASPECT_BAND * ASPECT,
          f"core {core_width:.1f} x {core_height:.1f} um, height over width {aspect:.3f} (target {ASPECT})")

    # UTILIZATION
    cell_area = macro_area = 0.0
    macros, cells = {}, {}
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        box = (component["x"] / dbu, component["y"] / dbu)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        entry = (box[0], box[1], box[0] + width, box[1] + height)
        if component["master"].startswith("RM_"):
            macros[name] = dict(component, box=entry)
            macro_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cells[name] = entry
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    check(abs(utilization - UTILIZATION) <= args.utilization_band,
          f"utilization {utilization:.3f} of cells and macros over the core"
          f" (target {UTILIZATION} within {args.utilization_band:.3f})")
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} unplaced instances")

    # MACROS
    def banks(master):
        names = sorted(name for name, m in macros.items() if m["master"] == master)
        if names and "odd" in names[0]:
            names.reverse()
        return names

    masks, offsets = banks(settings["mask_bank"]), banks(settings["offset_bank"])
    check(len(masks) == 2 and len(offsets) == 2, f"two mask banks and two offset banks ({len(masks)}, {len(offsets)})")
    if len(masks) == 2 and len(offsets) == 2:
        even, odd = macros[masks[0]], macros[masks[1]]
        check(ORIENT[even["orient"]] == "R0" and abs(even["box"][3] - core[3]) < 1.0,
              f"Row A: even mask bank in R0 at the north edge ({ORIENT[even['orient']]}, top at {even['box'][3]:.2f})")
        check(ORIENT[odd["orient"]] == "MX", f"Row B: odd mask bank mirrored, pins up ({ORIENT[odd['orient']]})")
        check(abs(even["box"][0] - core[0]) < 1.0 and abs(odd["box"][0] - core[0]) < 1.0,
              f"Rows A and B against the west edge at x {even['box'][0]:.2f} and {odd['box'][0]:.2f}")
        band = even["box"][1] - odd["box"][3]
        check(abs(band - VOTE_BAND_UM) <= 0.05 * VOTE_BAND_UM, f"vote band {band:.1f} um high (target {VOTE_BAND_UM})")
        upper, lower = macros[offsets[0]], macros[offsets[1]]
        check(ORIENT[upper["orient"]] == "R0" and ORIENT[lower["orient"]] == "MX",
              f"Row C: offset banks in R0 over MX, pins facing ({ORIENT[upper['orient']]}, {ORIENT[lower['orient']]})")
        check(upper["box"][3] <= odd["box"][1] - HALO_UM + 0.01 and lower["box"][3] < upper["box"][1],
              "Row C lies under Row B, the even offset bank over the odd one")
        check(abs(upper["box"][0] - core[0]) < 1.0 and abs(lower["box"][0] - core[0]) < 1.0,
              f"offset banks against the west edge at x {upper['box'][0]:.2f} and {lower['box'][0]:.2f}")
        channel = upper["box"][1] - lower["box"][3]
        check(abs(channel - float(settings["tagger_channel"])) < 1.0, f"tagger channel {channel:.1f} um high")
    for name, macro in macros.items():
        box = macro["box"]
        inside = box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01 and \
            box[3] <= core[3] + 0.01
        check(inside and macro["status"] == "FIXED", f"{name} fixed inside the core")

    # HALOS
    crowded = []
    for name, macro in macros.items():
        left, bottom, right, top = macro["box"]
        keep_out = (left - HALO_UM + 0.01, bottom - HALO_UM + 0.01, right + HALO_UM - 0.01, top + HALO_UM - 0.01)
        for cell, box in cells.items():
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                crowded.append((name, cell))
    check(not crowded, f"no cell within {HALO_UM} um of a macro ({len(crowded)} found"
          + (f", such as {crowded[0][1]})" if crowded else ")"))

    # PINS
    groups = [tcl_words(group) for group in tcl_words(settings["pin_groups"])]
    order = []
    for group in groups:
        names = []
        for item in group:
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", item)
            if match:
                names += [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
            else:
                names.append(item)
        order.append(names)
    listed = [name for names in order for name in names]
    pins = {name.replace("\\", ""): pin for name, pin in design["pins"].items()}
    check(sorted(listed) == sorted(pins), f"{len(pins)} signal pins, {len(listed)} in the pin groups")
    south = [name for name, pin in pins.items() if pin["y"] is not None and
             pin["y"] + (pin["box"][1] if pin["box"] else 0) <= design["die"][1] + 1]
    check(len(south) == len(pins), f"{len(south)} of {len(pins)} signal pins on the south edge")
    xs = [pins[name]["x"] for name in listed if name in pins]
    check(len(xs) == len(listed) and xs == sorted(xs) and len(set(xs)) == len(xs),
          "pins run west to east in the order of their groups")
    pin_layers = {layer for pin in pins.values() for layer in pin["layers"]}
    check(all(LAYERS.index(layer) <= LAYERS.index(TOP_SIGNAL_LAYER) for layer in pin_layers),
          f"signal pins on {sorted(pin_layers)}")
    supply_layers = {layer for pin in design["special_pins"].values() for layer in pin["layers"]}
    check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {sorted(supply_layers)}")
    check(all(LAYERS.index(layer) <= LAYERS.index(TOP_SIGNAL_LAYER) for layer in design["wire_layers"]),
          f"signal wires on {sorted(design['wire_layers']) or 'no layer yet'}")

    # SCAN CHAINS
    readers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            readers.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            output_net[(inst, pin)] = net
    scan_flops = {name for name, c in design["components"].items() if re.match(r"sg13g2_sdf", c["master"])}
    chained = set()

    # A rule that matches no flop would let a chain end on a first stage unseen.
    first_stages = sorted(name.replace("\\", "") for name in scan_flops
                          if is_first_stage(settings["scan_first_stages"], name))
    check(bool(first_stages), f"first stage rule {settings['scan_first_stages']} matches"
          f" {len(first_stages)} scan flops{': ' + ', '.join(first_stages) if first_stages else ''}")

    def sinks(net):
        """Pins that a net reaches through buffers and inverters, which repair may put on a chain."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in readers.get(current, []):
                master = design["components"].get(inst, {}).get("master", "")
                kind = re.match(r"sg13g2_(buf|dlygate|inv)", master)
                output = ("Y" if kind.group(1) == "inv" else "X") if kind else None
                if output and pin == "A":
                    if (inst, output) in output_net:
                        queue.append(output_net[(inst, output)])
                else:
                    found.append((inst, pin.replace("\\", "")))
        return found

    for chain in range(CHAINS):
        net = next((n for n, c in design["nets"].items()
                    if ("PIN", f"scan_in[{chain}]") in [(i, p.replace("\\", "")) for i, p in c]), None)
        length, last, seen = 0, None, set()
        while net is not None and last not in seen:
            reached = sinks(net)
            if ("PIN", f"scan_out[{chain}]") in reached:
                break
            flops = [inst for inst, pin in reached if pin == "SCD"]
            if len(flops) != 1:
                length = -1
                break
            seen.add(last)
            last = flops[0]
            length += 1
            chained.add(last)
            net = output_net.get((last, "Q"))
        else:
            length = -1
        check(0 < length <= CHAIN_LIMIT, f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
        if last:
            check(not is_first_stage(settings["scan_first_stages"], last),
                  f"chain {chain} ends on {last.replace(chr(92), '')}, no synchronizer's first stage")
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
