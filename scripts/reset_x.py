#!/usr/bin/env python3
import argparse
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Four-state power-up and reset of the top.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {work} in place of the command file, the top and"
                             " the folder of its build")
    parser.add_argument("--build", required=True, help="folder for the command file and the run log")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of a level, the top's and those of its partitions, read in place of the RTL")
    parser.add_argument("--undriven", help="input kept at X throughout, to see the check fail")
    parser.add_argument("--timeout", type=int, default=600, help="most seconds of the run")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # The flow may rewrite its netlists at any time, so the run reads a copy of each.
    sources = [Path(source).resolve() for source in arguments.sources]
    for number, netlist in enumerate(arguments.netlist):
        copy = build / f"netlist{number}_{Path(netlist).name}"
        shutil.copyfile(netlist, copy)
        sources.append(copy.resolve())
        print(f"netlist {netlist}")
    files = build / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"{source}\n" for source in sources))

    work = build / "work"
    shutil.rmtree(work, ignore_errors=True)
    command = shlex.split(arguments.simulator.format(files=files, top="reset_x_tb", work=work))
    if arguments.undriven:
        command.append(f"+undriven={arguments.undriven}")
    log = build / "reset_x.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"

    # The bench prints its verdict last, and an unknown value also makes the simulator exit with an error.
    lines = log.read_text().splitlines()
    summary = [line for line in lines if line.startswith("RESET X")]
    errors = [line for line in lines if "error" in line.lower()]
    for line in summary + errors[:10]:
        print(line)
    if status == 0 and summary and summary[-1] == "RESET X PASS":
        print(f"reset-x PASS ({log})")
        return 0
    print(f"reset-x FAIL: exit {status}, {len(errors)} error lines ({log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
