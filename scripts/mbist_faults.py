#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Every SRAM in the order of the controller's ids, with its kit model.
MACROS = []
for sector in range(4):
    MACROS += [
        (f"u_sector{sector}.u_tables.g_bank[0].u_offset", "RM_IHPSG13_2P_256x16_c2_bm_bist"),
        (f"u_sector{sector}.u_tables.g_bank[1].u_offset", "RM_IHPSG13_2P_256x16_c2_bm_bist"),
        (f"u_sector{sector}.u_tables.g_bank[0].u_mask", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
        (f"u_sector{sector}.u_tables.g_bank[1].u_mask", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    ]
MACROS += [("u_ring_table.u_sram", "RM_IHPSG13_1P_256x48_c2_bm_bist"),
           ("u_prim_buffer.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist")]

# Array of each model kind, below the kit model's instance
ARRAYS = {"2P": "i_SRAM_2P_behavioral_bm_bist.mem_arr", "1P": "i_SRAM_1P_behavioral_bm_bist.memory"}
KIT_MACRO = re.compile(r"RM_IHPSG13_(\d)P_(\d+)x(\d+)_")

ENTRIES = 256
RESULT = re.compile(r"MBIST RESULT .*: done (\S+) fail (\S+) id (\d+) address (\d+) cycles (\d+)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stuck-bit injection into every SRAM model under MBIST.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {work} in place of the command file, the top and"
                             " the folder of its build")
    parser.add_argument("--build", required=True, help="folder for the command file and the run logs")
    parser.add_argument("--log", required=True, help="result table")
    parser.add_argument("--target", default="mbist-faults", help="make target named in the log")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of a level, the top's and those of its partitions; the SRAMs are found in"
                             " them, and without one the sources are the RTL")
    parser.add_argument("--seed", type=int, default=1, help="picks the address and bit of every fault")
    parser.add_argument("--fault-limit", type=int, default=10000, help="most cycles from start to mbist_fail")
    parser.add_argument("--clean-limit", type=int, default=5200, help="most cycles from start to mbist_done")
    parser.add_argument("--timeout", type=int, default=600, help="most seconds of one run")
    parser.add_argument("--shift-expected-id", type=int, default=0,
                        help="adds this to every expected id, to see the check fail")
    parser.add_argument("--tie-low", metavar="INSTANCE.PIN",
                        help="drives the nets of this output pin of an instance of the first netlist low in the"
                             " run's copy, to see the check fail")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


# SRAMS OF A NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_macros(paths):
    """Maps the module path of every kit SRAM in the hierarchy to its name in the bench and its model."""
    bodies = {}
    for path in paths:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", Path(path).read_text(), re.M | re.S):
            bodies[match.group(1)] = match.group(2)
    instances = {module: INSTANCE.findall(body) for module, body in bodies.items()}
    children = {cell for found in instances.values() for cell, _ in found if cell in bodies}
    tops = [module for module in bodies if module not in children]
    if len(tops) != 1:
        raise SystemExit(f"the netlists hold {len(tops)} top modules ({', '.join(tops)}), expected one")

    # An escaped name ends at a blank, and its slashes stand for the module borders of the RTL.
    found = {}

    def walk(module, module_path, bench_path):
        for cell, name in instances[module]:
            plain = name.lstrip("\\").replace("/", ".")
            reference = name + " " if name.startswith("\\") else name
            if cell in bodies:
                walk(cell, module_path + [plain], bench_path + [reference])
            elif KIT_MACRO.match(cell):
                found[".".join(module_path + [plain])] = (".".join(bench_path + [reference]), cell)

    walk(tops[0], [], ["dut"])
    return found


def fault_sites(netlists):
    """Name in the bench and kit model of every SRAM, by the controller's id."""
    if not netlists:
        return [(f"dut.{instance}.u_macro", cell) for instance, cell in MACROS]
    found = netlist_macros(netlists)
    sites = []
    problems = []
    for instance, cell in MACROS:
        site = found.pop(f"{instance}.u_macro", None)
        if site is None:
            problems.append(f"{instance}.u_macro is missing")
        elif site[1] != cell:
            problems.append(f"{instance}.u_macro is a {site[1]}, expected {cell}")
        sites.append(site)
    problems += [f"{path} is no SRAM of the controller" for path in found]
    if problems:
        raise SystemExit("SRAMs of the netlists: " + "; ".join(problems))
    return sites


def write_sites(path, sites):
    lines = ["// Written by scripts/mbist_faults.py: one case item for the array of each SRAM model"]
    for macro, (name, cell) in enumerate(sites):
        array = f"{name}.{ARRAYS[KIT_MACRO.match(cell).group(1) + 'P']}"
        lines += [f"{macro}: begin",
                  f"  {array}[address][column] = value;",
                  f"  read_back = {array}[address][column];",
                  "end"]
    path.write_text("\n".join(lines) + "\n")


# NETLIST COPIES
def copy_netlists(netlists, build):
    """The flow may rewrite its netlists at any time, so the run reads a copy of each."""
    copies = []
    for number, netlist in enumerate(netlists):
        copy = build / f"netlist{number}_{Path(netlist).name}"
        shutil.copyfile(netlist, copy)
        copies.append(copy)
    return copies


def tie_low(path, target):
    """Takes an output pin of an instance off its nets and drives them low instead."""
    instance, pin = target.rsplit(".", 1)
    text = path.read_text()
    match = re.search(rf"^\s*[A-Za-z_][\w$]*\s+{re.escape(instance)}\s*\(", text, re.M)
    if match is None:
        raise SystemExit(f"no instance {instance} in {path}")
    end = text.index(";", match.end())
    connection = re.search(rf"\.{re.escape(pin)}\s*\(([^()]*)\)", text[match.start():end])
    if connection is None or not connection.group(1).strip():
        raise SystemExit(f"{instance} has no connection of {pin} in {path}")
    nets = [net.strip() for net in connection.group(1).strip().strip("{}").split(",")]
    statement = text[match.start():end].replace(connection.group(0), f".{pin}()")
    module_end = text.index("endmodule", end)
    ties = "".join(f" assign {net} = 1'b0;\n" for net in nets)
    path.write_text(text[:match.start()] + statement + text[end:module_end] + ties + text[module_end:])
    print(f"{target} tied low on {len(nets)} nets in {path}")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


# RUNS
def simulate(arguments, name, plusargs):
    command = arguments.simulator.format(files=arguments.build / "files.f", top="mbist_fault_tb",
                                         work=arguments.build / "work")
    command = shlex.split(command) + plusargs
    log = arguments.build / f"{name}.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = log.read_text()
    match = RESULT.search(text)
    if match is None:
        return status, None, log
    done, fail, macro, address, cycles = match.groups()
    return status, (done, fail, int(macro), int(address), int(cycles)), log


def main():
    arguments = parse_arguments()
    arguments.build = Path(arguments.build)
    arguments.build.mkdir(parents=True, exist_ok=True)

    # SOURCES
    copies = copy_netlists(arguments.netlist, arguments.build)
    if arguments.tie_low:
        if not copies:
            raise SystemExit("--tie-low needs a netlist")
        tie_low(copies[0], arguments.tie_low)
    sites = fault_sites(copies)
    write_sites(arguments.build / "mbist_fault_sites.svh", sites)
    sources = [Path(source).resolve() for source in arguments.sources] + [copy.resolve() for copy in copies]
    (arguments.build / "files.f").write_text(
        f"+define+FUNCTIONAL\n+incdir+{arguments.build.resolve()}\n" + "".join(f"{source}\n" for source in sources))

    # Every run of this call shares the one build that its first run leaves in the work folder.
    shutil.rmtree(arguments.build / "work", ignore_errors=True)

    # FAULTS
    chooser = random.Random(arguments.seed)
    faults = []
    for macro, (instance, cell) in enumerate(MACROS):
        address = chooser.randrange(ENTRIES)
        column = chooser.randrange(int(KIT_MACRO.match(cell).group(3)))
        for stuck in (0, 1):
            faults.append((macro, instance, address, column, stuck))

    if arguments.netlist:
        design = ("Netlists: " + ", ".join(f"{netlist} (sha256 {digest(netlist)})" for netlist in arguments.netlist)
                  + ", with the kit's cell and SRAM models; the SRAMs are found by their module path.")
    else:
        design = "RTL with the kit's SRAM models."
    lines = [
        f"# Generated by scripts/mbist_faults.py --seed {arguments.seed} through make {arguments.target}: one MBIST"
        f" run per stuck bit and one clean run.",
        f"# {design}",
        f"# A fault passes when mbist_fail rises within {arguments.fault_limit} cycles of mbist_start with the"
        f" injected id and address.",
        f"# The clean run passes when mbist_done rises within {arguments.clean_limit} cycles with mbist_fail low.",
        "",
        f"{'id':>3} {'instance':<36} {'address':>7} {'bit':>3} {'stuck':>5}  "
        f"{'fail':>4} {'id':>3} {'address':>7} {'cycle':>6}  result",
    ]
    passed = 0
    failed = 0
    reported = []

    # FAULT RUNS
    for macro, instance, address, column, stuck in faults:
        name = f"macro{macro:02d}_stuck{stuck}"
        plusargs = [f"+macro={macro}", f"+address={address}", f"+bit={column}", f"+stuck={stuck}",
                    f"+limit={arguments.fault_limit}"]
        status, result, log = simulate(arguments, name, plusargs)
        expected_id = macro + arguments.shift_expected_id
        if result is None:
            verdict = f"FAIL no result line (exit {status}, {log})"
            row = f"{'-':>4} {'-':>3} {'-':>7} {'-':>6}"
        else:
            done, fail, reported_id, reported_address, cycles = result
            problems = []
            if status != 0:
                problems.append(f"exit {status}, {log}")
            if fail != "1":
                problems.append(f"mbist_fail {fail}")
            if reported_id != expected_id:
                problems.append(f"id {reported_id}, expected {expected_id}")
            if reported_address != address:
                problems.append(f"address {reported_address}, expected {address}")
            if cycles > arguments.fault_limit:
                problems.append(f"{cycles} cycles")
            verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
            row = f"{fail:>4} {reported_id:>3} {reported_address:>7} {cycles:>6}"
        passed += verdict == "PASS"
        failed += verdict != "PASS"
        lines.append(f"{macro:>3} {instance:<36} {address:>7} {column:>3} {stuck:>5}  {row}  {verdict}")
        if verdict == "PASS":
            reported.append(result[4])

    # CLEAN RUN
    status, result, log = simulate(arguments, "clean", [f"+limit={arguments.clean_limit + 1000}"])
    if result is None:
        verdict = f"FAIL no result line (exit {status}, {log})"
        figure = "no result"
    else:
        done, fail, _, _, cycles = result
        problems = []
        if status != 0:
            problems.append(f"exit {status}, {log}")
        if done != "1" or fail != "0":
            problems.append(f"mbist_done {done}, mbist_fail {fail}")
        if cycles > arguments.clean_limit:
            problems.append(f"{cycles} cycles, over {arguments.clean_limit}")
        verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
        figure = f"mbist_done {done}, mbist_fail {fail}, {cycles} cycles"
    passed += verdict == "PASS"
    failed += verdict != "PASS"
    slowest = f", at most {max(reported)} cycles" if reported else ""
    lines += ["", f"clean run: {figure}  {verdict}",
              f"faults: {len(reported)} of {len(faults)} reported with their id and address{slowest}",
              "", f"{passed} passed, {failed} failed"]

    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.log).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[5:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
