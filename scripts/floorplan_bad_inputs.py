#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from check_floorplan import is_first_stage, read_def, read_settings
from spares_bad_inputs import DefText, attach, detach, find


def port_connection(statements, port):
    """Takes a port's connection off its net, however the DEF escapes the name, and returns both."""
    name = "".join(re.escape(char) if char.isalnum() or char == "_" else r"\\?" + re.escape(char) for char in port)
    pattern = re.compile(rf"\(\s*PIN\s+{name}\s*\)")
    found = [index for index, statement in enumerate(statements) if pattern.search(statement)]
    if len(found) != 1:
        raise SystemExit(f"port {port} is on {len(found)} nets")
    connection = pattern.search(statements[found[0]]).group(0)
    statements[found[0]] = statements[found[0]].replace(connection, "", 1)
    return found[0], connection


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a placed DEF and of the settings for the "
                                                 "floorplan check.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the partition")
    parser.add_argument("--setup", required=True, help="the partition's flow settings")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    settings = read_settings(args.setup)
    design = read_def(args.def_file)
    rule = settings["scan_first_stages"]
    stages = sorted(name.replace("\\", "") for name, component in design["components"].items()
                    if component["master"].startswith("sg13g2_sdf") and is_first_stage(rule, name))
    if not stages:
        raise SystemExit(f"the rule {rule} matches no scan flop")

    # CHAIN ENDS ON A FIRST STAGE
    # The first stage leaves its own chain, whose next flop takes the stage's scan input, and goes to the end of
    # chain 0 in front of scan_out[0]. Its Q net still feeds the second stage.
    stage = stages[0]
    text = DefText(args.def_file)

    def move(statements, count):
        input_net = find(statements, stage, "SCD")
        scan_input = detach(statements, stage, "SCD")
        output_net = find(statements, stage, "Q")
        followers = re.findall(r"\(\s*\S+\s+SCD\s*\)", statements[output_net])
        if len(followers) != 1:
            raise SystemExit(f"{stage}/Q feeds {len(followers)} scan inputs")
        statements[output_net] = statements[output_net].replace(followers[0], "", 1)
        attach(statements, input_net, followers[0])
        end_net, port = port_connection(statements, "scan_out[0]")
        attach(statements, end_net, scan_input)
        attach(statements, output_net, port)
        return count
    text.edit("NETS", move)
    text.write(out / "chain_end.def")
    print(f"chain_end.def: {stage} moved to the end of chain 0")

    # RULE THAT MATCHES NOTHING
    # No synchronizer instance of either level is named reset_sync.
    unmatched = re.sub(r"^set scan_first_stages .*$", r"set scan_first_stages {*reset_sync/stages\\[0\\]*}",
                       Path(args.setup).read_text(), count=1, flags=re.M)
    if unmatched == Path(args.setup).read_text():
        raise SystemExit(f"no scan_first_stages line in {args.setup}")
    (out / "setup_unmatched.tcl").write_text(unmatched)
    print("setup_unmatched.tcl: scan_first_stages {*reset_sync/stages\\[0\\]*}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
