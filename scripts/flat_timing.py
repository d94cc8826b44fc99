#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated", "partially_unannotated", "open_outputs")
BOUNDARY = ("boundary_input_setup", "boundary_output_setup", "boundary_input_hold", "boundary_output_hold")


def pairs(items, option):
    """Turns KEY=VALUE words into a dictionary of lists."""
    found = {}
    for item in items or []:
        if "=" not in item:
            raise SystemExit(f"{option} takes KEY=VALUE, not {item}")
        key, value = item.split("=", 1)
        found.setdefault(key, []).append(value)
    return found


def partition_instances(netlist, partition):
    pattern = re.compile(rf"^\s*{re.escape(partition)}\s+(\S+)\s*\(", re.M)
    return pattern.findall(Path(netlist).read_text())


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def run_session(arguments, mode, corner, instances, files):
    reports = Path(arguments.build) / mode / corner
    reports.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_REPORTS=str(reports.resolve()),
                       FLAT_TOP=arguments.top,
                       FLAT_INSTANCES=" ".join(instances),
                       FLAT_LIBS=" ".join(files["libs"]),
                       FLAT_NETLISTS=" ".join([arguments.partition_netlist, arguments.top_netlist]),
                       FLAT_TOP_SPEF=files["top_spef"],
                       FLAT_PARTITION_SPEF=files["partition_spef"],
                       FLAT_SDC=files["sdc"])
    command = shlex.split(arguments.timer) + [str(HERE / "flat_timing.tcl")]
    log = reports / "timing.log"
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start

    # READING THE SESSION
    problems = []
    if status != 0:
        problems.append(f"timer exit {status}")
    found = {}
    linked = []
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] != ["FLAT"] or len(words) < 2:
            continue
        key = words[1]
        if key == "instance":
            linked.append(words[2:])
        elif key == "sdc_message":
            problems.append("constraint message: " + " ".join(words[2:]))
        elif key in FIGURES and len(words) == 3:
            found[key] = number(words[2])
        elif key in BOUNDARY:
            found[key] = (number(words[2]), words[3], words[4]) if len(words) == 5 else (None,)
        elif key == "clock_mean":
            values = [number(word) for word in words[4:8]]
            if len(words) != 8 or None in values:
                problems.append("unread clock line: " + " ".join(words[2:]))
            else:
                found.setdefault("clock", []).append((words[2], int(words[3]), *values))
        elif key == "unread_annotation":
            problems.append("the annotation report lists drivers that it does not count")
        elif key == "done":
            found["done"] = True
    for key in FIGURES:
        if found.get(key) is None:
            problems.append(f"no figure {key} in {log}")
    for key in BOUNDARY:
        if key not in found or found[key][0] is None:
            problems.append(f"no boundary path for {key} in {log}")
    if "done" not in found:
        problems.append(f"the session stopped early ({log})")
    if len(found.get("clock", [])) != len(instances) + 1:
        problems.append(f"no clock arrival of every register group in {log}")
    hierarchical = [words[0] for words in linked if words[1:] == [arguments.partition, "1"]]
    if sorted(hierarchical) != sorted(instances):
        problems.append(f"partition instances linked as logic: {hierarchical or 'none'}, expected {instances}")

    # JUDGING
    for key in ("unannotated", "partially_unannotated"):
        if found.get(key):
            problems.append(f"{found[key]:.0f} {key.replace('_', ' ')} drivers")
    for key in ("setup_wns", "hold_wns"):
        if found.get(key) is not None and found[key] < 0:
            problems.append(f"{key.replace('_wns', '')} slack {found[key]:.3f} ns")
    return found, problems, seconds


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a top level with its partitions as logic.")
    parser.add_argument("--timer", required=True, help="timer command that takes a Tcl script last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", action="append", help="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", help="CORNER=FILE")
    parser.add_argument("--lib", action="append", help="CORNER=FILE, cells and macros")
    parser.add_argument("--sdc", action="append", help="MODE=FILE")
    parser.add_argument("--build", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
    arguments = parser.parse_args()

    top_spef = pairs(arguments.top_spef, "--top-spef")
    partition_spef = pairs(arguments.partition_spef, "--partition-spef")
    libs = pairs(arguments.lib, "--lib")
    sdc = pairs(arguments.sdc, "--sdc")
    corners = list(libs)
    modes = list(sdc)

    # INPUTS
    missing = []
    for path in [arguments.top_netlist, arguments.partition_netlist] + [
            path for table in (top_spef, partition_spef, libs, sdc) for paths in table.values() for path in paths]:
        if not Path(path).is_file():
            missing.append(path)
        elif Path(path).stat().st_size == 0:
            missing.append(f"{path} (empty)")
    for corner in corners:
        for name, table in (("top", top_spef), ("partition", partition_spef)):
            if len(table.get(corner, [])) != 1:
                missing.append(f"one {name} SPEF for the {corner} corner")
    if not corners or not modes:
        missing.append("libraries of a corner and the constraints of a mode")
    if missing:
        return finish(arguments.results, [], [f"missing: {item}" for item in missing])
    # The flow and sign-off may rewrite these files during the run, so every session reads the same copies.
    copies = Path(arguments.build) / "inputs"
    copies.mkdir(parents=True, exist_ok=True)

    def copy(path, name):
        target = copies / name
        shutil.copyfile(path, target)
        return str(target.resolve())

    sources = [f"netlists {arguments.top_netlist} {arguments.partition_netlist}"]
    sources += [f"parasitics {corner}: {top_spef[corner][0]} {partition_spef[corner][0]}" for corner in corners]
    arguments.top_netlist = copy(arguments.top_netlist, f"{arguments.top}.v")
    arguments.partition_netlist = copy(arguments.partition_netlist, f"{arguments.partition}.v")
    for corner in corners:
        top_spef[corner] = [copy(top_spef[corner][0], f"{arguments.top}_{corner}.spef")]
        partition_spef[corner] = [copy(partition_spef[corner][0], f"{arguments.partition}_{corner}.spef")]
    instances = partition_instances(arguments.top_netlist, arguments.partition)
    if not instances:
        return finish(arguments.results, [], [f"no instance of {arguments.partition} in {arguments.top_netlist}"])

    # SESSIONS
    rows = []
    failures = []
    for mode in modes:
        for corner in corners:
            files = {"libs": libs[corner], "top_spef": top_spef[corner][0],
                     "partition_spef": partition_spef[corner][0], "sdc": sdc[mode][0]}
            found, problems, seconds = run_session(arguments, mode, corner, instances, files)
            rows.append((mode, corner, found, seconds))
            failures += [f"{mode} {corner}: {problem}" for problem in problems]
            figures = " ".join(f"{key} {found[key]:.3f}" for key in FIGURES[:4] if found.get(key) is not None)
            print(f"{mode:<6} {corner:<5} {figures}  {seconds:.0f} s  {'FAIL' if problems else 'ok'}")

    # RESULTS
    lines = [f"Flat timing of {arguments.top} with {', '.join(instances)} as {arguments.partition}"] + sources
    lines.append("")
    lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>9} {'setup TNS':>9} {'hold WNS':>9} {'hold TNS':>9}"
                 f" {'unannotated':>11} {'open outputs':>12} {'seconds':>7}")
    for mode, corner, found, seconds in rows:
        values = [found.get(key) for key in FIGURES[:4]]
        text = " ".join(f"{value:>9.3f}" if value is not None else f"{'-':>9}" for value in values)
        unannotated = sum(found.get(key) or 0 for key in FIGURES[4:6])
        lines.append(f"{mode:<6} {corner:<6} {text} {unannotated:>11.0f} {found.get('open_outputs') or 0:>12.0f}"
                     f" {seconds:>7.0f}")
    lines.append("")
    lines.append("Worst paths across a partition boundary (slack in ns)")
    for mode, corner, found, seconds in rows:
        for key in BOUNDARY:
            entry = found.get(key)
            if entry and entry[0] is not None:
                label = key.replace("boundary_", "").replace("_", " ")
                lines.append(f"{mode:<6} {corner:<6} {label:<13} {entry[0]:>7.3f}  {entry[1]} -> {entry[2]}")
    lines.append("")
    lines.append("Clock arrival at the registers (ns from the clock's edge at the chip's pin): count, mean, earliest,"
                 " latest, and at the partition's clk pin")
    for mode, corner, found, seconds in rows:
        if mode != modes[0]:
            continue
        for group, count, mean, earliest, latest, pin in found.get("clock", []):
            at_pin = f"{pin:>7.3f}" if group != "top" else f"{'':>7}"
            lines.append(f"{corner:<6} {group:<10} {count:>6} {mean:>7.3f} {earliest:>7.3f} {latest:>7.3f} {at_pin}")
    lines.append("")
    return finish(arguments.results, lines, failures)


def finish(results, lines, failures):
    verdict = f"flat-timing {'FAIL' if failures else 'PASS'}"
    problems = [f"problem: {failure}" for failure in failures]
    Path(results).parent.mkdir(parents=True, exist_ok=True)
    Path(results).write_text("\n".join(lines + problems + [verdict]) + "\n")
    print("\n".join(problems + [f"{verdict} ({results})"]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
