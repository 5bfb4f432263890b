#!/usr/bin/env python3
"""Prepares and judges the scan shift simulation of the stitched netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

CHAINS = 8
ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"


def read_lengths(report):
    lengths = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def read_order(order, chain):
    flops = []
    for line in order.read_text().splitlines():
        fields = line.split(maxsplit=1)
        if len(fields) == 2 and fields[0] == str(chain):
            flops.append(fields[1].replace("\\", ""))
    return flops


def cut_scan_input(text, instance):
    """Ties the scan input of one flop to 0."""
    start = text.find(f"\\{instance} ")
    if start < 0:
        sys.exit(f"scan_shift: flop {instance} is not in the netlist")
    end = text.find(");", start)
    pin = re.compile(r"\.SCD\([^()]*\)")
    cell, count = pin.subn(".SCD(1'b0)", text[start:end], count=1)
    if count != 1:
        sys.exit(f"scan_shift: flop {instance} has no SCD connection")
    return text[:start] + cell + text[end:]


def prepare(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    lengths = read_lengths(arguments.report)
    netlist = arguments.netlist

    # A copy with one chain cut in its middle must fail on that chain alone.
    if arguments.cut is not None:
        flops = read_order(arguments.order, arguments.cut)
        if len(flops) != lengths[arguments.cut]:
            sys.exit(f"scan_shift: order file has {len(flops)} flops in chain {arguments.cut}, "
                     f"the report {lengths[arguments.cut]}")
        victim = flops[len(flops) // 2]
        netlist = work / f"cut_chain{arguments.cut}.v"
        netlist.write_text(cut_scan_input(arguments.netlist.read_text(), victim))
        print(f"scan_shift: cut the scan input of {victim} (chain {arguments.cut}) in {netlist}")

    files = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
    files += sorted((ROOT / "tb/models").glob("*.v"))
    files += [netlist.resolve(), ROOT / "tests/drs_scan_shift_tb.sv"]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    (work / "plusargs").write_text(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)) + "\n")


def judge(arguments):
    text = arguments.log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines()]
    broken = {int(chain) for chain in re.findall(r"chain (\d+): length \d+, \d+ of \d+ bits wrong", text)}
    right = {int(chain) for chain in re.findall(r"chain (\d+): length \d+, \d+ bits right", text)}
    if len(broken | right) != CHAINS:
        print(f"scan_shift: the simulation reported on {len(broken | right)} of {CHAINS} chains")
        return 1
    if arguments.expect_cut is None:
        if broken or arguments.status != 0 or "SCAN PASS" not in lines:
            print(f"scan_shift: FAIL, chains {sorted(broken)} wrong, simulator exit {arguments.status}")
            return 1
        print(f"scan_shift: PASS, {CHAINS} chains")
        return 0
    if broken != {arguments.expect_cut}:
        print(f"scan_shift: FAIL, chain {arguments.expect_cut} was cut but chains {sorted(broken)} were wrong")
        return 1
    print(f"scan_shift: PASS, the cut chain {arguments.expect_cut} failed and no other")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="file list and chain lengths for the simulator")
    setup.add_argument("--netlist", type=Path, default=ROOT / "build/drs/4_scan_stitch.v")
    setup.add_argument("--report", type=Path, default=ROOT / "build/drs/reports/4_scan_chains.rpt")
    setup.add_argument("--order", type=Path, default=ROOT / "build/drs/reports/4_scan_order.txt")
    setup.add_argument("--work", type=Path, default=ROOT / "build/scan_shift")
    setup.add_argument("--cut", type=int, choices=range(CHAINS), help="cut this chain in a copy of the netlist")

    verdict = commands.add_parser("judge", help="verdict from the simulation log")
    verdict.add_argument("log", type=Path)
    verdict.add_argument("--status", type=int, default=0, help="the simulator's exit code")
    verdict.add_argument("--expect-cut", type=int, choices=range(CHAINS), help="pass only if this chain alone fails")

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        for path in (arguments.netlist, arguments.report):
            if not path.is_file():
                sys.exit(f"scan_shift: {path} is missing (make ci-flow writes it)")
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
