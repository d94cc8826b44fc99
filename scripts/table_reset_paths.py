#!/usr/bin/env python3
"""Finds paths from rst_n through the asynchronous clear of a register to a functional pin of a table SRAM."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RESET = "rst_n"
HELD = ("test_mode", "scan_en")
SCOPE = ["Not judged:",
         "  the *_BIST_* pins, which are 0 in functional use, and a reset during MBIST loses its patterns anyway",
         "  the clock pins",
         "  pins tied to a constant",
         "  the primitive buffer SRAM, whose entries do not outlive a reset, since its pointers reset"]


def expected_pins(master):
    """Functional input pins of a kit SRAM, from the ports and size in its name."""
    match = re.match(r"RM_IHPSG13_([12])P_(\d+)x(\d+)_", master)
    if not match:
        return None
    ports, words, bits = int(match.group(1)), int(match.group(2)), int(match.group(3))
    address_bits = int(math.log2(words))
    pins = set()
    for port in "AB"[:ports]:
        pins |= {f"{port}_MEN", f"{port}_WEN", f"{port}_REN"}
        pins |= {f"{port}_ADDR[{bit}]" for bit in range(address_bits)}
        pins |= {f"{port}_{name}[{bit}]" for name in ("DIN", "BM") for bit in range(bits)}
    return pins


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def run(arguments, build):
    report = build / "paths.rpt"
    log = build / "timer.log"
    environment = dict(os.environ,
                       RESET_LIBS=" ".join(arguments.lib),
                       RESET_NETLIST=arguments.netlist,
                       RESET_TOP=arguments.top,
                       RESET_PORT=RESET,
                       RESET_HELD=" ".join(HELD),
                       RESET_MACROS=" ".join(arguments.macro),
                       RESET_PATH_LIMIT=str(arguments.path_limit),
                       RESET_REPORT=str(report))
    command = shlex.split(arguments.timer) + [str(HERE / "table_reset_paths.tcl")]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    lines = [line.split()[1:] for line in log.read_text(errors="replace").splitlines() if line.startswith("RESET ")]
    return status, lines, log, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timer command that takes a Tcl script last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell, SRAM and partition Liberty files")
    parser.add_argument("--macro", action="append", default=[], help="INSTANCE=MASTER of a table SRAM")
    parser.add_argument("--build", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--path-limit", type=int, default=200, help="paths looked for at one pin")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the timer")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    lines = [f"Asynchronous reset paths into the table SRAMs of {arguments.top}", f"netlist {arguments.netlist}",
             f"{RESET} traced through the clear and preset arcs of registers, with {' and '.join(HELD)} held at 0"]
    lines += SCOPE + [""]

    def check(ok, text):
        lines.append(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # INPUTS
    for path in [arguments.netlist] + arguments.lib:
        check(Path(path).is_file() and Path(path).stat().st_size > 0, f"input {path}")
    masters = {}
    for item in arguments.macro:
        name, _, master = item.partition("=")
        masters[name] = master
        check(expected_pins(master) is not None, f"macro {name} has a kit SRAM master ({master or 'none'})")
    check(bool(masters), "table macros named")
    if failures:
        return finish(arguments.results, lines, failures)

    status, found, log, report = run(arguments, build)
    check(status == 0, f"timer exit {status} ({log})")
    check(["done"] in found, f"timer session complete ({log})")

    # MODE AND MACROS
    for words in found:
        if words[0] == "missing_port":
            check(False, f"port {words[1]} in the netlist")
    for port in HELD:
        check(["held", port] in found, f"{port} held at 0")
    pins = {name: {} for name in masters}
    linked = {}
    for words in found:
        if words[0] == "missing_macro":
            check(False, f"macro {words[1]} in the netlist")
        elif words[0] == "macro" and len(words) == 4:
            linked[words[1]] = (words[2], words[3] == "1")
        elif words[0] == "pin" and len(words) == 5 and words[1] in pins:
            pins[words[1]][words[2]] = (words[3], words[4] == "1")
    for name, master in masters.items():
        if name not in linked:
            continue
        cell, has_liberty = linked[name]
        check(cell == master and has_liberty, f"macro {name} is {cell}, {'linked' if has_liberty else 'no'} Liberty"
              f" (expected {master})")
        expected = expected_pins(master)
        missing = sorted(expected - set(pins[name]))
        open_pins = sorted(pin for pin, (direction, connected) in pins[name].items() if not connected)
        wrong = sorted(pin for pin, (direction, connected) in pins[name].items() if direction != "input")
        good = len(expected) - len(missing) - len(set(open_pins) | set(wrong))
        check(not missing and not open_pins and not wrong,
              f"macro {name}: {good} of {len(expected)} functional pins connected as inputs"
              + (f", missing {' '.join(missing[:4])}" if missing else "")
              + (f", open {' '.join(open_pins[:4])}" if open_pins else "")
              + (f", not inputs {' '.join(wrong[:4])}" if wrong else ""))

    # TRACING
    traced = [words for words in found if words[0] == "traced"]
    check(bool(traced) and traced[0][1:] != ["none"],
          f"{RESET} crosses the {traced[0][2] if traced and len(traced[0]) == 3 else 'clear'} arc of"
          f" {traced[0][1] if traced else 'no register'}, so the timer follows clear arcs")

    # PATHS
    paths = [words[1:] for words in found if words[0] == "path" and len(words) == 5]
    registers = {}
    per_pin = {}
    for number, register, pin, endpoint in paths:
        registers.setdefault((register, pin), []).append(endpoint)
        per_pin[endpoint] = per_pin.get(endpoint, 0) + 1
    total = sum(len(entries) for entries in pins.values())
    for (register, pin), endpoints in sorted(registers.items(), key=lambda item: natural(" ".join(item[0]))):
        endpoints = sorted(set(endpoints), key=natural)
        reach = ", ".join(endpoints[:3]) + (f" and {len(endpoints) - 3} more" if len(endpoints) > 3 else "")
        if register == "-":
            check(False, f"{RESET} reaches {reach} through no register")
        else:
            check(False, f"register {register} clears through {pin} into {reach}")
    full = sorted(pin for pin, count in per_pin.items() if count >= arguments.path_limit)
    check(not full, f"fewer than {arguments.path_limit} paths at each pin"
          + (f" ({len(full)} pins reach the limit, such as {full[0]})" if full else ""))
    check(not paths, f"{plural(len(paths), 'path')} from {RESET} to {total} functional pins of"
          f" {plural(len(masters), 'table SRAM')}" + (f", {plural(len(registers), 'register')} ({report})" if paths else ""))
    return finish(arguments.results, lines, failures)


def finish(results, lines, failures):
    lines.append(f"{len(failures)} failed")
    text = "\n".join(lines) + "\n"
    Path(results).parent.mkdir(parents=True, exist_ok=True)
    Path(results).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
