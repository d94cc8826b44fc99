#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description="Proves a netlist of a block equal to its RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the --stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="run folder, emptied first")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells first")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off both designs")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in every job")
    parser.add_argument("--static-input", action="append", default=[],
                        help="input held at 0 and at 1 in the jobs with the control rule")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=90, help="wall seconds for each job")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def run(command, folder, log):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT).returncode


def lines_with(path, patterns):
    with open(path, errors="replace") as text:
        return [line.split("] ", 3)[-1].strip() for line in text if any(pattern in line for pattern in patterns)]


def without_ports(text, ports):
    if not ports:
        return text
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"netlist has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, 1)
        if count != 1:
            sys.exit(f"netlist declares no output {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job_text(arguments, libraries, constants, control_rule, name):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{key}: {value}" for key, value in constants.items()) + "}")
    if not control_rule:
        lines.append("control_rule: off")
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    libraries = [os.path.realpath(path) for path in arguments.lib]
    sources = [os.path.realpath(path) for path in arguments.sources]
    for path in [arguments.netlist, arguments.stages] + libraries + sources:
        if not os.path.exists(path):
            sys.exit(f"missing input: {path}")

    # RUN FOLDER
    # eqcheck refuses paths through a symbolic link and inputs in its own folder, so everything is copied one
    # folder below the resolved run folder.
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))

    # REFERENCE
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(arguments.threads)]
    for library in libraries:
        command += ["--lib", library]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    if run(command + sources, work, os.path.join(work, "reference.txt")) != 0:
        with open(os.path.join(work, "reference.txt")) as log:
            print(log.read())
        sys.exit("reference not written")
    with open(os.path.join(inputs, "findings.txt")) as findings:
        for line in findings:
            if line.split()[:1] not in ([], ["wire"], ["memory"], ["module"], ["file"], ["box"]):
                print(f"reference finding: {line.strip()}")

    # NETLIST COPY
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(without_ports(text, arguments.remove_port))

    # REGISTERS HELD AS COMPLEMENT
    ladder = os.path.join(inputs, "stages", "ladder.txt")
    if os.path.exists(ladder):
        with open(ladder) as records:
            inverted = [line.split("\t")[0] for line in records if line.split("\t")[4:5] == ["inverted"]]
        print(f"registers held as complement: {len(inverted)} ({', '.join(inverted)})")

    # JOBS
    # While test_mode is free, the clears come through the multiplexer of the reset synchronizer, a cell that may
    # pulse as test_mode changes where the reference cannot, and the registers that reset to 1 find no partner,
    # because they are clear flops that hold the complement. The control rule is therefore checked with each
    # static input held at 0 and at 1, and the function with them free.
    constants = dict(item.split("=", 1) for item in arguments.constant)
    jobs = []
    for values in itertools.product("01", repeat=len(arguments.static_input)):
        held = dict(zip(arguments.static_input, values))
        name = "control" + "".join(f"_{key}_{value}" for key, value in held.items())
        jobs.append((name, {**constants, **held}, True))
    if arguments.static_input:
        jobs.append(("function", constants, False))

    # EQCHECK
    failed = 0
    print(f"{'job':<24} {'exit':>4} {'seconds':>8}  verdict")
    for name, held, control_rule in jobs:
        with open(os.path.join(work, f"{name}.yaml"), "w") as job:
            job.write(job_text(arguments, libraries, held, control_rule, name))
        start = time.monotonic()
        output = os.path.join(work, f"{name}.txt")
        code = run(["eqcheck", "--config", f"{name}.yaml"], work, output)
        seconds = time.monotonic() - start
        verdict = (lines_with(output, ("Verdict:",)) or ["no verdict"])[-1].removeprefix("Verdict: ")
        print(f"{name:<24} {code:>4} {seconds:>8.1f}  {verdict}")
        if code != 0 or not verdict.startswith("EQUIVALENT (exit 0)"):
            failed += 1
            for line in lines_with(output, ("Found difference", "suspect:"))[:4]:
                print(f"    {line}")
    if failed:
        sys.exit(f"equivalence of {arguments.netlist}: {failed} of {len(jobs)} jobs did not pass")
    print(f"equivalence of {arguments.netlist}: {len(jobs)} jobs passed")


if __name__ == "__main__":
    main()
