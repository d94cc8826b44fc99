#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Four-state power-up and reset of the top.")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the command file and the top")
    parser.add_argument("--build", required=True, help="folder for the command file and the run log")
    parser.add_argument("--undriven", help="input kept at X throughout, to see the check fail")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(str(Path(source).resolve()) + "\n"
                                                    for source in arguments.sources))

    command = shlex.split(arguments.simulator.format(files=files, top="reset_x_tb"))
    if arguments.undriven:
        command.append(f"+undriven={arguments.undriven}")
    log = build / "reset_x.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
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
