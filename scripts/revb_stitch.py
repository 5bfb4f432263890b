#!/usr/bin/env python3
"""Holds revision B's scan stitch to its edit list, and writes its bad inputs."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Failure, Netlist  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
DELAY_GATE = re.compile(r"sky130_fd_sc_hd__(and2|or2)_1$")


def plain(name):
    return name.replace("\\", "")


def read_edits(path):
    links, pins, delays = [], {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "link" and len(fields) >= 9 and fields[3] == "chain" and fields[5] == "after" and fields[7] == "before":
            links.append({"register": plain(fields[1]), "flop": plain(fields[2]), "chain": int(fields[4]),
                          "after": plain(fields[6]), "before": plain(fields[8])})
        elif kind == "pin" and len(fields) == 5:
            key = (plain(fields[1]), fields[2])
            if key in pins:
                raise Failure(f"{path}:{number}: {fields[1]}/{fields[2]} is edited twice")
            pins[key] = (plain(fields[3]), plain(fields[4]))
        elif kind == "delay" and len(fields) >= 2:
            delays.append(plain(fields[1]))
        elif kind in ("hold_buffer", "timing"):
            continue
        else:
            raise Failure(f"{path}:{number}: unreadable edit: {line}")
    if not links:
        raise Failure(f"{path} lists no link")
    return links, pins, delays


class Nets:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for cell in netlist.cells.values():
            for pin, net in cell.pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)

    def tree(self, port):
        """Nets reached from a port through buffers and inverters, each with its inversion parity."""
        found = {}
        front = [(port, 0)]
        while front:
            net, parity = front.pop()
            if net in found:
                continue
            found[net] = parity
            for name, pin in self.loads.get(net, []):
                master = self.netlist.cells[name].master
                flip = 1 if INVERTER.match(master) else 0 if BUFFER.match(master) else None
                if flip is None:
                    continue
                for out_pin, out_net in self.netlist.cells[name].pins.items():
                    if out_pin in OUTPUT_PINS:
                        front.append((out_net, parity ^ flip))
        return found


def read_map(path):
    with open(path, newline="") as channel:
        return {row["instance"]: row for row in csv.DictReader(channel)}


def check(args):
    links, pins, delays = read_edits(args.edits)
    before = Netlist(args.before)
    after = Netlist(args.after)
    print(f"read: {len(links)} links, {len(pins)} pin edits, {len(delays)} delay gates in {args.edits}")
    problems = []

    # cells and masters
    if before.cells.keys() != after.cells.keys():
        added = sorted(after.cells.keys() - before.cells.keys())
        removed = sorted(before.cells.keys() - after.cells.keys())
        problems.append(f"cells added {added[:3]} or removed {removed[:3]}")
    for name in before.cells.keys() & after.cells.keys():
        if before.cells[name].master != after.cells[name].master:
            problems.append(f"{name} is {after.cells[name].master}, was {before.cells[name].master}")

    # every pin as before, but for the listed edits
    changed = {}
    for name in before.cells.keys() & after.cells.keys():
        old_pins, new_pins = before.cells[name].pins, after.cells[name].pins
        for pin in old_pins.keys() | new_pins.keys():
            old, new = old_pins.get(pin, "-"), new_pins.get(pin, "-")
            if old != new:
                changed[(name, pin)] = (old, new)
    for key in sorted(changed.keys() - pins.keys()):
        problems.append(f"{key[0]}/{key[1]} moved from {changed[key][0]} to {changed[key][1]}, which the edit list lacks")
    for key in sorted(pins.keys() - changed.keys()):
        problems.append(f"the edit list moves {key[0]}/{key[1]}, which the netlist keeps on {after.cells[key[0]].pins.get(key[1]) if key[0] in after.cells else '-'}")
    for key in sorted(pins.keys() & changed.keys()):
        if pins[key] != changed[key]:
            problems.append(f"{key[0]}/{key[1]} went from {changed[key][0]} to {changed[key][1]}, the list says {pins[key][0]} to {pins[key][1]}")
    print(f"check: {len(changed)} pins differ from the backlog step's netlist, {len(pins)} listed")

    # each link: A's Q into F's SCD, F's Q on to B's SCD through buffers or delay gates alone,
    # F's SCE on scan_en's tree at the port's polarity and off test_mode's
    nets = Nets(after)
    scan_tree = nets.tree("scan_en")
    test_tree = nets.tree("test_mode")
    for link in links:
        flop, a, b = link["flop"], link["after"], link["before"]
        cell = after.cells.get(flop)
        if cell is None or a not in after.cells or b not in after.cells:
            problems.append(f"link {link['register']} names a cell that the netlist lacks")
            continue
        if after.cells[a].pins.get("Q") != cell.pins.get("SCD"):
            problems.append(f"{flop}/SCD is on {cell.pins.get('SCD')}, not on {a}'s Q")
        net, hops = cell.pins.get("Q"), 0
        while hops < 8:
            targets = [(name, pin) for name, pin in nets.loads.get(net, [])
                       if (name, pin) == (b, "SCD") or BUFFER.match(after.cells[name].master)
                       or (name in delays and DELAY_GATE.match(after.cells[name].master))]
            if (b, "SCD") in targets:
                break
            onward = {name for name, _ in targets}
            if len(onward) != 1:
                net = None
                break
            name = onward.pop()
            net = next(out for pin, out in after.cells[name].pins.items() if pin in OUTPUT_PINS)
            hops += 1
        if net is None or hops >= 8:
            problems.append(f"{flop}/Q does not reach {b}/SCD through buffers and the step's delay gates alone")
        enable = cell.pins.get("SCE")
        if scan_tree.get(enable) != 0:
            problems.append(f"{flop}/SCE is on {enable}, which is not scan_en's tree at its polarity")
        if enable in test_tree:
            problems.append(f"{flop}/SCE is on {enable}, a net of test_mode's tree")
        print(f"check: {link['register']} on {flop}, chain {link['chain']} between {a} and {b}, SCE on {enable}")

    # spare map: the delay gates are the only new use
    before_map, after_map = read_map(args.before_map), read_map(args.spare_map)
    if before_map.keys() != after_map.keys():
        problems.append("the spare maps list different cells")
    for name in sorted(before_map.keys() & after_map.keys()):
        old, new = before_map[name]["used"], after_map[name]["used"]
        if name in delays:
            if old or not new.startswith("scan delay"):
                problems.append(f"delay gate {name} was '{old}', is '{new}' in the map")
        elif old != new:
            problems.append(f"spare {name} was '{old}', is '{new}' in the map")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"stitch check: FAIL, {len(problems)} problems")
        return 1
    print("stitch check: PASS, the netlist differs from the backlog step's by the edit list alone")
    return 0


def bad_input(args):
    """A copy of the stitched netlist with one more cut, or with a flop's SCE on test_mode's tree."""
    links, _, _ = read_edits(args.edits)
    text = Path(args.after).read_text()
    netlist = Netlist(args.after)
    if args.kind == "extra-cut":
        stitched = {link["flop"] for link in links} | {link["before"] for link in links}
        victim = next(cell for name, cell in sorted(netlist.cells.items())
                      if "SCD" in cell.pins and name not in stitched and not name.startswith("spare_"))
        pin, net = "SCD", "1'b0"
    else:
        nets = Nets(netlist)
        test_nets = {net for net, parity in nets.tree("test_mode").items() if parity == 0 and net != "test_mode"}
        net = next(net for net in sorted(test_nets) if any(pin == "SCE" for _, pin in nets.loads.get(net, [])))
        victim, pin = netlist.cells[links[0]["flop"]], "SCE"
    name = victim.name
    token = f"\\{name} " if name in netlist.escaped else f" {name} "
    start = text.find(token)
    end = text.find(");", start)
    if start < 0 or end < 0:
        raise Failure(f"{name} is not in {args.after}")
    written = net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|1'b[01]", net) else f"\\{net} "
    cell, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({written})", text[start:end], count=1)
    if count != 1:
        raise Failure(f"{name} has no {pin} connection")
    Path(args.out).write_text(text[:start] + cell + text[end:])
    print(f"bad input: {name}/{pin} moved to {net} in {args.out}")
    return 0


def expected_order(args):
    """The base's chain order with each stitched flop after its link's A."""
    inserts = {}
    for line in Path(args.edits).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "link":
            inserts[(fields[4], fields[6])] = fields[2]
    lines, placed = [], 0
    for line in Path(args.base_order).read_text().splitlines():
        lines.append(line)
        fields = line.split(maxsplit=1)
        if len(fields) == 2 and tuple(fields) in inserts:
            lines.append(f"{fields[0]} {inserts[tuple(fields)]}")
            placed += 1
    if placed != len(inserts) or not inserts:
        raise Failure(f"{placed} of {len(inserts)} links of {args.edits} found in {args.base_order}")
    Path(args.out).write_text("".join(f"{line}\n" for line in lines))
    print(f"expected order: {len(inserts)} flops inserted into {args.base_order}, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("--before", required=True, help="the backlog step's netlist")
    verdict.add_argument("--after", required=True, help="the stitched netlist")
    verdict.add_argument("--edits", required=True)
    verdict.add_argument("--before-map", required=True)
    verdict.add_argument("--spare-map", required=True)
    bad = commands.add_parser("bad-input")
    bad.add_argument("kind", choices=["extra-cut", "sce-on-test-mode"])
    bad.add_argument("--after", required=True)
    bad.add_argument("--edits", required=True)
    bad.add_argument("--out", required=True)
    order = commands.add_parser("expected-order")
    order.add_argument("--base-order", required=True)
    order.add_argument("--edits", required=True)
    order.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        commands_run = {"check": check, "bad-input": bad_input, "expected-order": expected_order}
        return commands_run[args.command](args)
    except (Failure, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"stitch check: FAIL, unreadable: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
