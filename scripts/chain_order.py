#!/usr/bin/env python3
"""Walk the scan chains of a routed netlist and write their order as a hand-off view."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (REPEATER, ROOT, Unreadable, read_lef, read_scan_spares,  # noqa: E402
                             read_settings, setting, setting_list)

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}
CONSTANT = ("const", None)


# Netlist: one flat module of cell instances
class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(path.read_text()):
            kind = match.lastgroup
            if kind == "other":
                raise Unreadable(f"{path}:{line}: cannot read '{match.group()}'")
            if kind != "space":
                text = match.group(kind)
                self.tokens.append(("name" if kind == "escaped" else kind, text, line))
            line += match.group().count("\n")
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends inside the module")
        return self.tokens[self.position]

    def take(self, kind=None, text=None):
        token = self.peek()
        if (kind and token[0] != kind) or (text and token[1] != text):
            raise Unreadable(f"{self.path}:{token[2]}: expected {text or kind}, found '{token[1]}'")
        self.position += 1
        return token

    def parse(self):
        self.take("name", "module")
        self.take("name")
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take("mark", ";")
        while True:
            kind, text, line = self.peek()
            if kind == "name" and text == "endmodule":
                break
            if kind == "name" and text in DECLARATIONS:
                self.declaration()
            elif kind == "name" and text == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                raise Unreadable(f"{self.path}:{line}: expected a cell, found '{text}'")

    def bounds(self):
        self.take("mark", "[")
        high = int(self.take("constant")[1])
        self.take("mark", ":")
        low = int(self.take("constant")[1])
        self.take("mark", "]")
        return high, low

    def declaration(self):
        direction = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        span = self.bounds() if self.peek()[1] == "[" else None
        while True:
            name = self.take("name")[1]
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            if self.take("mark")[1] == ";":
                return
            self.position -= 1
            self.take("mark", ",")

    def assignment(self):
        self.take()
        target = self.expression()
        self.take("mark", "=")
        source = self.expression()
        self.take("mark", ";")
        if len(target) != len(source):
            raise Unreadable(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            self.aliases[left] = right

    def instance(self):
        master, line = self.take("name")[1], self.peek()[2]
        name = self.take("name")[1]
        if name in self.instances:
            raise Unreadable(f"{self.path}:{line}: instance {name} appears twice")
        pins = {}
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")[1]
            self.take("mark", "(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take("mark", ")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.instances[name] = (master, pins)

    def expression(self):
        kind, text, line = self.peek()
        if text == "{":
            self.take()
            bits = self.expression()
            while self.take("mark")[1] == ",":
                bits += self.expression()
            self.position -= 1
            self.take("mark", "}")
            return bits
        if kind == "constant":
            self.take()
            width = re.match(r"(\d*)'", text)
            return [CONSTANT] * (int(width.group(1) or 1) if width else 1)
        if kind != "name":
            raise Unreadable(f"{self.path}:{line}: expected a net, found '{text}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("constant")[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("constant")[1])
            self.take("mark", "]")
            return [(text, index) for index in span(high, low)]
        if text in self.ranges:
            return [(text, index) for index in span(*self.ranges[text])]
        return [(text, None)]


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def bit_name(net):
    name, index = net
    return name if index is None else f"{name}[{index}]"


def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# Chains: scan_in through flops to scan_out
class Chains:
    def __init__(self, netlist, masters, spares, spare_prefix):
        self.netlist = netlist
        self.masters = masters
        self.spares = spares
        self.problems = []
        unknown = sorted({master for master, _ in netlist.instances.values()} - masters.keys())
        if unknown:
            raise Unreadable(f"cells without a LEF: {' '.join(unknown[:5])}")

        self.drivers = {}
        self.loads = {}
        for name, direction in netlist.ports.items():
            bits = span(*netlist.ranges[name]) if name in netlist.ranges else [None]
            for index in bits:
                net = self.net((name, index))
                if direction == "input":
                    self.drivers[net] = ("PORT", bit_name((name, index)))
                else:
                    self.loads.setdefault(net, []).append(("PORT", bit_name((name, index))))
        for name, (master, pins) in netlist.instances.items():
            kinds = masters[master]["pins"]
            for pin, bit in pins.items():
                net = self.net(bit)
                if net == CONSTANT:
                    continue
                if kinds.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # Spare flops left unused are exempt, and without a map every spare is.
        self.flops = set()
        for name, (master, pins) in netlist.instances.items():
            if "SCD" not in masters[master]["pins"]:
                continue
            if spares is None and name.startswith(spare_prefix):
                continue
            if spares is not None and name in spares and not spares[name]:
                continue
            self.flops.add(name)
        self.delays = {name for name, used in (spares or {}).items() if used.startswith("scan delay")}

    def net(self, bit):
        for _ in range(64):
            if bit not in self.netlist.aliases:
                return bit
            bit = self.netlist.aliases[bit]
        raise Unreadable(f"assign loop at {bit_name(bit)}")

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        bit = self.netlist.instances[instance][1].get(pin)
        return None if bit is None else self.net(bit)

    def output(self, instance):
        outputs = [pin for pin, kind in self.masters[self.master(instance)]["pins"].items() if kind == "OUTPUT"]
        return self.pin_net(instance, outputs[0]) if len(outputs) == 1 else None

    def passes(self, instance, pin):
        kind = self.masters[self.master(instance)]["pins"].get(pin)
        if kind != "INPUT":
            return False
        return REPEATER.search(self.master(instance)) is not None or instance in self.delays

    def next_hops(self, net, passed):
        hops = []
        for instance, pin in self.loads.get(net, []):
            if instance == "PORT":
                if pin.startswith("scan_out"):
                    hops.append(("PORT", pin))
            elif pin == "SCD" and instance in self.flops:
                hops.append(("FLOP", instance))
            elif self.passes(instance, pin) and instance not in passed:
                # A delay gate has both inputs on the link, so it is entered once.
                passed.add(instance)
                if instance in self.delays:
                    inputs = [name for name, kind in self.masters[self.master(instance)]["pins"].items()
                              if kind == "INPUT"]
                    if any(self.pin_net(instance, name) != net for name in inputs):
                        self.problems.append(f"scan delay {db_name(instance)} has an input off its link")
                output = self.output(instance)
                if output is not None:
                    hops.extend(self.next_hops(output, passed))
        return hops

    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            source = self.drivers.get(net)
            if source is None:
                return None
            if source[0] == "PORT":
                return source[1]
            pins = self.masters[self.master(source[0])]["pins"]
            inputs = [pin for pin, kind in pins.items() if kind == "INPUT"]
            follow = "CLK" if "CLK" in pins else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return None
            net = self.pin_net(source[0], follow)
        return None

    def walk(self, chain_count):
        chains = []
        chained = {}
        for index in range(chain_count):
            start = self.net(("scan_in", index))
            if self.drivers.get(start) != ("PORT", f"scan_in[{index}]"):
                self.problems.append(f"scan_in[{index}] is missing")
                chains.append([])
                continue
            members = []
            net = start
            passed = set()
            while True:
                hops = self.next_hops(net, passed)
                if len(hops) != 1:
                    where = db_name(members[-1]) if members else f"scan_in[{index}]"
                    self.problems.append(f"chain {index} {'forks' if hops else 'breaks'} after {where}")
                    break
                kind, name = hops[0]
                if kind == "PORT":
                    if name != f"scan_out[{index}]":
                        self.problems.append(f"chain {index} ends on {name}")
                    break
                if name in chained:
                    self.problems.append(f"{db_name(name)} lies on chains {chained[name]} and {index}")
                    break
                chained[name] = index
                members.append(name)
                net = self.pin_net(name, "Q")
            chains.append(members)

        missing = sorted(self.flops - chained.keys())
        if missing:
            self.problems.append(f"{len(missing)} scan flops on no chain, such as {db_name(missing[0])}")
        return chains


# Written files: report, order and view
def write_files(chains, domains, order, arguments):
    lines = [f"{'chain':<5} {'domain':<9} {'length':>6} {'wire_um':>10}  first flop -> last flop"]
    for index, members in enumerate(chains):
        lines.append(f"{index:<5d} {domains[index]:<9} {len(members):>6d} {'-':>10}  "
                     f"{db_name(members[0])} -> {db_name(members[-1])}")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    if arguments.order:
        arguments.order.parent.mkdir(parents=True, exist_ok=True)
        arguments.order.write_text("\n".join(order) + "\n")
    if arguments.view:
        arguments.view.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.view, "w", newline="") as channel:
            writer = csv.writer(channel, lineterminator="\n")
            writer.writerow(["chain", "position", "instance", "clock"])
            for index, members in enumerate(chains):
                for position, flop in enumerate(members):
                    writer.writerow([index, position, db_name(flop), domains[index]])
    return lines


def compare(order, path):
    expected = path.read_text().splitlines()
    differences = [(line, mine, theirs) for line, (mine, theirs) in
                   enumerate(zip(order, expected), start=1) if mine != theirs]
    if len(order) != len(expected):
        differences.append((min(len(order), len(expected)) + 1,
                            f"{len(order)} lines", f"{len(expected)} lines"))
    for line, mine, theirs in differences[:5]:
        print(f"  line {line}: written '{mine}', {path.name} '{theirs}'")
    return not differences


def run(arguments):
    values = read_settings(arguments.settings)
    masters = {}
    lefs = [Path(setting(values, "cell_lef"))]
    lefs += [Path(setting(values, "kit_dir")) / f"{master}.lef" for master in setting_list(values, "sram_masters")]
    for lef in lefs:
        if not lef.is_file():
            raise Unreadable(f"LEF {lef} is missing")
        read_lef(lef, masters)

    netlist = Netlist(arguments.netlist)
    print(f"read: netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(netlist.ports)} ports")
    spares = None
    if arguments.spare_map:
        spares = read_scan_spares(arguments.spare_map)
        print(f"read: spare map {arguments.spare_map}: {len(spares)} cells, "
              f"{sum(1 for used in spares.values() if used.startswith('scan delay'))} scan delays")

    chain_count = int(setting(values, "scan_chains"))
    expected = setting_list(values, "scan_domains")
    expected = dict(zip(expected[0::2], (int(count) for count in expected[1::2])))
    walker = Chains(netlist, masters, spares, setting(values, "spare_prefix"))
    chains = walker.walk(chain_count)
    problems = walker.problems

    # Clocks: one root per chain
    domains = {}
    for index, members in enumerate(chains):
        roots = {walker.clock_root(flop) for flop in members}
        if len(roots) > 1:
            problems.append(f"chain {index} mixes clocks {' '.join(sorted(str(root) for root in roots))}")
        domains[index] = next(iter(roots)) if len(roots) == 1 and None not in roots else "-"
        print(f"read: chain {index}: {len(members)} flops on {domains[index]}")
    counts = {}
    for root in domains.values():
        counts[root] = counts.get(root, 0) + 1
    if counts != expected:
        problems.append(f"chains per clock {counts}, expected {expected}")
    if any(not members for members in chains):
        problems.append("a chain holds no flop")

    if problems:
        for problem in problems[:10]:
            print(f"FAIL chain order: {problem}")
        if len(problems) > 10:
            print(f"FAIL chain order: {len(problems) - 10} more problems")
        return 1

    order = [f"{index} {db_name(flop)}" for index, members in enumerate(chains) for flop in members]
    if arguments.compare and not compare(order, arguments.compare):
        print(f"FAIL chain order: differs from {arguments.compare}")
        return 1
    lines = write_files(chains, domains, order, arguments)
    print("\n".join(lines))
    same = f", same as {arguments.compare}" if arguments.compare else ""
    print(f"PASS chain order: {chain_count} chains, {len(order)} flops{same}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--spare-map", type=Path, help="spare map whose used column names the scan delays")
    parser.add_argument("--report", type=Path, help="chain report to write")
    parser.add_argument("--order", type=Path, help="order file to write")
    parser.add_argument("--view", type=Path, help="hand-off view to write (chain, position, instance, clock)")
    parser.add_argument("--compare", type=Path, help="order file the written order must equal")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (Unreadable, OSError, KeyError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"FAIL chain order: cannot read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
