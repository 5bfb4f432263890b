#!/usr/bin/env python3
"""Prove a gate netlist of the block equal to its RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def strip_outputs(text, ports):
    """Take output ports off the top module, keeping their nets as wires."""
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck: the netlist has no port {port}")
        names.remove(port)
        text = text[: header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck: no output declaration for {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="the synthesis run's stages folder")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]

    # reference from the RTL
    removed = ["scan_out"] if args.scan else []
    command = ["gatesyn", "ref", "--hierarchical", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for folder in design.get("inc") or []:
        command += ["-I", folder]
    for port in removed:
        command += ["--remove-port", port]
    command += design["files"]
    subprocess.run(command, check=True)

    # netlist and hints
    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_outputs(netlist, removed))
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))

    # job
    clocks = [clock["port"] for clock in design["clocks"]]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "control_rule: off",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Only exit 0 is a proof; 2 (no answer) fails like a difference.
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        sys.exit(f"eqcheck: no verdict after {args.wall + 300} s")
    with open(os.path.join(work, "eqcheck.log")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line]
    print(verdicts[-1] if verdicts else "eqcheck: no verdict in the log")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
