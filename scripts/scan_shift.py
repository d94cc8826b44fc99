#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

BENCH_WIDTH = 64                            # scan_in and scan_out width of tests/scan_shift_tb.sv
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                     # (name, direction, msb, lsb)
        self.widths = {}                    # bus name to (msb, lsb)
        self.instances = []                 # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []                   # (target bits, source bits)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|`[^\n]*", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(items):
    statement = []
    for item in items:
        if item == ";":
            yield statement
            statement = []
        elif item == "endmodule":
            if statement:
                yield statement
            yield [item]
            statement = []
        else:
            statement.append(item)


def expression(module, items, position):
    """Reads one connection at items[position]; returns its bit nets, most significant first."""
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = expression(module, items, position)
            bits += part
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", item):
        width, value = re.match(r"(\d+)'[sS]?([bBoOdDhH])(.*)", item).group(1, 3)
        return [f"const:{value}"] * int(width), position + 1
    name = item
    position += 1
    if position < len(items) and items[position] == "[":
        high = int(items[position + 1])
        if items[position + 2] == ":":
            low = int(items[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(tokens(Path(path).read_text())):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule" or module is None:
                module = None if head == "endmodule" else module
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                msb = lsb = None
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in [item for item in rest if item != ","]:
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if head != "wire":
                        module.ports.append((name, head, msb, lsb))
            elif head == "assign":
                equal = statement.index("=")
                target, _ = expression(module, statement, 1)
                source, _ = expression(module, statement, equal + 1)
                module.assigns.append((target, source))
            elif len(statement) > 2 and statement[2] == "(":
                name = statement[1]
                pins = {}
                position = 3
                while position < len(statement) and statement[position] == ".":
                    pin = statement[position + 1]
                    position += 3
                    if statement[position] == ")":
                        bits = []
                    else:
                        bits, position = expression(module, statement, position)
                    pins[pin] = bits
                    position += 1
                    if position < len(statement) and statement[position] == ",":
                        position += 1
                module.instances.append((head, name, pins))
    return modules


def read_cell_directions(paths):
    """Output pins of every library cell, from the kit's models."""
    outputs = {}
    for path in paths:
        module = None
        for statement in statements(tokens(Path(path).read_text(errors="replace"))):
            if not statement:
                continue
            if statement[0] == "module":
                module = statement[1]
                outputs[module] = set()
            elif statement[0] == "endmodule":
                module = None
            elif module is not None and statement[0] == "output":
                rest = statement[1:]
                if rest and rest[0] == "[":
                    rest = rest[5:]
                outputs[module] |= {item for item in rest if item != ","}
    return outputs


# CHAIN TRACING
def port_bits(module, name, direction):
    for port, kind, msb, lsb in module.ports:
        if port == name and kind == direction:
            if msb is None:
                return [port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return []


def drivers(module, modules, outputs):
    driven = {}
    for target, source in module.assigns:
        for target_bit, source_bit in zip(target, source):
            driven.setdefault(target_bit, []).append(("assign", None, source_bit))
    for cell, name, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            for pin, bits in pins.items():
                ports = port_bits(child, pin, "output")
                for port, bit in zip(ports, bits):
                    driven.setdefault(bit, []).append(("instance", (cell, name, pins), port))
        else:
            for pin in outputs.get(cell, ()):
                for bit in pins.get(pin, []):
                    driven.setdefault(bit, []).append(("cell", (cell, name, pins), pin))
    return driven


def trace_module(name, modules, outputs, cache):
    """Maps each scan_out bit of a module to (scan_in bit, flops from scan_in on, inverted)."""
    if name in cache:
        return cache[name]
    module = modules[name]
    driven = drivers(module, modules, outputs)
    inputs = set(port_bits(module, "scan_in", "input"))
    chains = {}
    for out_bit in port_bits(module, "scan_out", "output"):
        flops = []
        inverted = False
        net = out_bit
        seen = set()
        while net not in inputs:
            if net in seen:
                raise SystemExit(f"{name}: the scan path of {out_bit} loops at {net}")
            seen.add(net)
            sources = driven.get(net, [])
            if len(sources) != 1:
                raise SystemExit(f"{name}: net {net} on the scan path of {out_bit} has {len(sources)} drivers")
            kind, instance, pin = sources[0]
            if kind == "assign":
                net = pin
                continue
            cell, instance_name, pins = instance
            if kind == "instance":
                source_bit, inner, inner_inverted = trace_module(cell, modules, outputs, cache)[pin]
                child_inputs = port_bits(modules[cell], "scan_in", "input")
                connected = pins["scan_in"]
                flops = [f"{instance_name}/{flop}" for flop in inner] + flops
                inverted ^= inner_inverted
                net = connected[child_inputs.index(source_bit)]
            elif "SCD" in pins and "SCE" in pins:
                flops.insert(0, instance_name)
                inverted ^= pin == "Q_N"
                net = pins["SCD"][0]
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins["A"][0]
            elif re.match(r"sg13g2_inv", cell):
                inverted = not inverted
                net = pins["A"][0]
            else:
                raise SystemExit(f"{name}: the scan path of {out_bit} meets {cell} {instance_name} at {net}")
        chains[out_bit] = (net, flops, inverted)
    cache[name] = chains
    return chains


def scan_flops(name, modules):
    flops = []
    for cell, instance_name, pins in modules[name].instances:
        if cell in modules:
            flops += [f"{instance_name}/{flop}" for flop in scan_flops(cell, modules)]
        elif "SCD" in pins and "SCE" in pins:
            flops.append(instance_name)
    return flops


def index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0


# BENCH WRAPPER
def write_wrapper(module, path):
    connections = []
    for name, direction, msb, lsb in module.ports:
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name == "scan_in":
            connections.append(f".scan_in(scan_in[{width - 1}:0])")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out[{width - 1}:0])")
        elif name in ("clk", "rst_n", "test_mode", "scan_en"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    chains = abs(module.widths["scan_out"][0] - module.widths["scan_out"][1]) + 1
    joined = ",\n    ".join(connections)
    path.write_text(f"""module scan_shift_dut (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [{BENCH_WIDTH - 1}:0] scan_in,
  output logic [{BENCH_WIDTH - 1}:0] scan_out
);

  {module.name} u_block (
    {joined}
  );

  assign scan_out[{BENCH_WIDTH - 1}:{chains}] = '0;

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {work} in place of the command file, the top and"
                             " the folder of its build")
    parser.add_argument("--build", required=True, help="folder for the wrapper, the command file and the log")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist; a level made of partitions takes theirs too")
    parser.add_argument("--cells", action="append", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--limit", type=int, default=500, help="most flops on one chain")
    parser.add_argument("--extra", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--claim-length-offset", type=int, default=0,
                        help="adds this to every expected length, to see the check fail")
    parser.add_argument("--break-enable", action="store_true",
                        help="ties low the scan enable of the middle flop of chain 0, to see the check fail")
    arguments = parser.parse_args()

    # The flow may rewrite its netlists at any time, so the reading and the run both take a copy.
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    copies = []
    for number, netlist in enumerate(arguments.netlist):
        copy = build / f"netlist{number}_{Path(netlist).name}"
        shutil.copyfile(netlist, copy)
        copies.append(str(copy))
    arguments.sources = arguments.netlist
    arguments.netlist = copies
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]
    if port_bits(top, "scan_in", "input") == []:
        raise SystemExit(f"{arguments.top} has no scan_in port")
    outputs = read_cell_directions(arguments.cells)

    # CHAINS FROM THE NETLIST
    chains = trace_module(arguments.top, modules, outputs, {})
    problems = []
    lengths = {}
    inversions = {}
    on_chains = []
    for out_bit, (in_bit, flops, inverted) in sorted(chains.items(), key=lambda item: index(item[0])):
        chain = index(out_bit)
        if index(in_bit) != chain:
            problems.append(f"scan_out[{chain}] is fed from {in_bit}")
        lengths[chain] = len(flops)
        inversions[chain] = inverted
        on_chains += flops
        if len(flops) > arguments.limit:
            problems.append(f"chain {chain} holds {len(flops)} flops, over {arguments.limit}")
        if not flops:
            problems.append(f"chain {chain} holds no flop")
    every_flop = scan_flops(arguments.top, modules)
    missing = sorted(set(every_flop) - set(on_chains))
    repeated = len(on_chains) - len(set(on_chains))
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if repeated:
        problems.append(f"{repeated} flops on more than one chain")

    # BROKEN ENABLE
    # The victim is a flop of the level itself, in the middle of those on the first chain that holds any.
    if arguments.break_enable:
        own = {}
        for chain in sorted(lengths):
            flops = chains[f"scan_out[{chain}]"][1]
            own[chain] = [flop for flop in flops if "/" not in flop or flop.startswith("\\")]
        broken = next((chain for chain in sorted(own) if own[chain]), None)
        if broken is None:
            raise SystemExit(f"{arguments.top} holds no scan flop of its own on any chain")
        victim = own[broken][len(own[broken]) // 2]
        path = Path(arguments.netlist[0])
        text = path.read_text()
        start = text.index(f" {victim} ")
        end = text.index(";", start)
        statement = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", text[start:end], count=1)
        path.write_text(text[:start] + statement + text[end:])
        print(f"scan enable of {victim} on chain {broken} tied low")

    # SHIFT
    chain_count = len(lengths)
    if chain_count > BENCH_WIDTH:
        raise SystemExit(f"{chain_count} chains, the bench takes {BENCH_WIDTH}")
    cycles = max(lengths.values()) + arguments.extra
    wrapper = build / "scan_shift_dut.sv"
    write_wrapper(top, wrapper)
    files = build / "files.f"
    sources = arguments.cells + arguments.netlist + [str(wrapper), arguments.bench]
    files.write_text("+define+FUNCTIONAL\n" + "".join(str(Path(source).resolve()) + "\n" for source in sources))
    work = build / "work"
    shutil.rmtree(work, ignore_errors=True)
    command = shlex.split(arguments.simulator.format(files=files, top="scan_shift_tb", work=work))
    command += [f"+cycles={cycles}", f"+seed={arguments.seed}"]
    log = build / "scan_shift.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1500).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        problems.append(f"simulation exit {status} ({log})")

    # Each SHIFT line gives scan_out as seen before the falling edge and scan_in as driven at it.
    seen = {}
    driven = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            cycle = int(fields[1])
            seen[cycle] = fields[2][::-1]
            driven[cycle] = fields[3][::-1]
    if len(seen) != cycles:
        problems.append(f"{len(seen)} of {cycles} shift cycles in the log ({log})")

    # COMPARE
    print(f"{arguments.top}: {chain_count} chains, {len(every_flop)} scan flops, {cycles} shift cycles,"
          f" {', '.join(arguments.sources)}")
    for chain in range(chain_count):
        length = lengths[chain] + arguments.claim_length_offset
        flip = "1" if inversions[chain] else "0"
        mismatches = 0
        for cycle in range(length, cycles):
            expected = driven.get(cycle - length, "x" * BENCH_WIDTH)[chain]
            if expected in "01":
                expected = str(int(expected) ^ int(flip))
            if seen.get(cycle, "x" * BENCH_WIDTH)[chain] != expected:
                mismatches += 1
        measured = "none"
        for delay in range(0, cycles - arguments.extra // 2):
            if all(seen.get(cycle, "x" * BENCH_WIDTH)[chain] ==
                   str(int(driven[cycle - delay][chain]) ^ int(flip))
                   for cycle in range(delay, cycles) if cycle - delay in driven):
                measured = str(delay)
                break
        verdict = "PASS" if mismatches == 0 and length - arguments.claim_length_offset <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            problems.append(f"chain {chain}: {mismatches} mismatches after {length} cycles, pattern back after"
                            f" {measured}")
        print(f"chain {chain:>2}: {lengths[chain]:>4} flops{' inverted' if inversions[chain] else ''},"
              f" expected after {length}, pattern back after {measured}, {mismatches} mismatches  {verdict}")

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"scan-shift FAIL: {len(problems)} problems ({log})")
        return 1
    print(f"scan-shift PASS ({log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
