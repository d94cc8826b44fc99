#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# CLASSES
# The first pattern that matches "START END" names the class. Names are those of the final netlist, so a flat
# netlist's partition paths match once the instance prefix is taken off.
CLASSES = {
    "tpg_sector": [
        ("reset", r" \S+/RESET_B$"),
        ("SRAM read to capture", r"^u_tables/\S*u_macro/"),
        ("into the SRAMs", r" u_tables/\S*u_macro/"),
        ("link FIFOs to the merge", r"^g_link\[\d\]\.u_link/\S+ (g_link\[\d\]\.u_link|u_merge)/"),
        ("links to the tables", r"^g_link\[\d\]\.u_link/\S+ u_tables/"),
        ("merge", r"^u_merge/"),
        ("vote ring", r"u_vote_ring/"),
        ("input ports", r"^[^/ ]+ "),
        ("output ports", r" [^/ ]+$"),
        ("other", r""),
    ],
    "tpg_top": [
        ("reset", r" \S+/RESET_B$"),
        ("hit links into the partitions", r"^hit_\S+ "),
        ("partitions to hit_ready", r" hit_ready"),
        ("primitive outputs", r" prim_"),
        ("other outputs", r" [^/ ]+$"),
        ("other inputs", r"^[^/ ]+ "),
        ("SRAMs", r"u_(ring_table|prim_buffer)/u_sram/u_macro"),
        ("partition results to the top", r"^u_sector\d/"),
        ("into the partitions", r" u_sector\d/"),
        ("alignment, sum and select", r"u_(align|sum|select|result_fifo\d)"),
        ("other", r""),
    ],
}


def pairs(items, option):
    found = {}
    for item in items or []:
        if "=" not in item:
            raise SystemExit(f"{option} takes KEY=VALUE, not {item}")
        key, value = item.split("=", 1)
        found.setdefault(key, []).append(value)
    return found


def classify(level, start, end):
    text = f"{start} {end}"
    for name, pattern in CLASSES[level]:
        if re.search(pattern, text):
            return name
    return "other"


def run(arguments, mode, corner, sdc, libs, spef):
    folder = Path(arguments.build) / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / "endpoints.txt"
    if out.exists():
        out.unlink()
    environment = dict(os.environ, CLASS_LIBS=" ".join(libs), CLASS_NETLIST=arguments.netlist,
                       CLASS_TOP=arguments.level, CLASS_SPEF=spef, CLASS_SDC=" ".join(sdc), CLASS_OUT=str(out),
                       CLASS_SETUP_MARGIN=str(arguments.setup_margin), CLASS_HOLD_MARGIN=str(arguments.hold_margin))
    command = shlex.split(arguments.timer) + [str(HERE / "path_classes.tcl")]
    with open(folder / "timing.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout).returncode
    text = (folder / "timing.log").read_text()
    errors = [line for line in text.splitlines() if re.search(r"\b(ERROR|Error)\b", line)]
    worst = dict(re.findall(r"^WORST (max|min) (-?[0-9.]+)$", text, re.M))
    if status != 0 or errors or not out.exists() or text.count("CLASSES ") != 2 or len(worst) != 2:
        raise SystemExit(f"{mode} {corner}: the timing session failed, see {folder / 'timing.log'}")
    rows = []
    for line in out.read_text().splitlines():
        side, slack, start, end = line.split()
        rows.append((side, float(slack), start, end))
    return rows, float(worst["max"]), float(worst["min"])


def main():
    parser = argparse.ArgumentParser(description="Endpoints near or past failing, by path class.")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", help="CORNER=FILE")
    parser.add_argument("--lib", action="append", help="CORNER=FILE")
    parser.add_argument("--sdc", action="append", help="MODE=FILE, repeated for files read in turn")
    parser.add_argument("--setup-margin", type=float, default=0.3)
    parser.add_argument("--hold-margin", type=float, default=0.05)
    parser.add_argument("--label", default="")
    parser.add_argument("--build", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    spef = pairs(arguments.spef, "--spef")
    libs = pairs(arguments.lib, "--lib")
    sdc = pairs(arguments.sdc, "--sdc")
    for path in [arguments.netlist] + [p for table in (spef, libs, sdc) for paths in table.values() for p in paths]:
        if not Path(path).is_file():
            raise SystemExit(f"missing: {path}")

    lines = [f"Path classes of {arguments.level} {arguments.label}".rstrip(),
             f"netlist {arguments.netlist}",
             f"endpoints within {arguments.setup_margin} ns of failing setup or recovery, "
             f"{arguments.hold_margin} ns of failing hold or removal",
             "",
             f"{'mode':<6} {'corner':<5} {'check':<5} {'class':<32} {'failing':>7} {'near':>5} {'worst':>8}"]
    for mode in sdc:
        for corner in libs:
            rows, setup, hold = run(arguments, mode, corner, sdc[mode], libs[corner], spef[corner][0])
            lines.append(f"{mode:<6} {corner:<5} {'all':<5} {'worst of every path':<32} {'':>7} {'':>5} "
                         f"{setup:>8.3f} setup, {hold:.3f} hold")
            table = {}
            for side, slack, start, end in rows:
                key = ("setup" if side == "max" else "hold", classify(arguments.level, start, end))
                entry = table.setdefault(key, [0, 0, slack])
                entry[0 if slack < 0 else 1] += 1
                entry[2] = min(entry[2], slack)
            for (check, name), (failing, near, worst) in sorted(table.items(), key=lambda item: item[1][2]):
                lines.append(f"{mode:<6} {corner:<5} {check:<5} {name:<32} {failing:>7} {near:>5} {worst:>8.3f}")
            print("\n".join(lines[-1 - len(table):]))
    Path(arguments.results).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.results).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
