#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)\w*_\d+$")
ORIENT_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


class Unreadable(Exception):
    pass


# Settings: the top-level `set` lines of flow/settings.tcl
def read_settings(path):
    text = path.read_text()
    values = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        value, position = tcl_word(text, match.end())
        values[name] = value
    return values


def tcl_word(text, start):
    if text[start] == "{":
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return ("literal", text[start + 1:index]), index + 1
    if text[start] == "[":
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "[":
                depth += 1
            elif text[index] == "]":
                depth -= 1
                if depth == 0:
                    return ("command", text[start + 1:index]), index + 1
    end = start
    while end < len(text) and not text[end].isspace():
        end += 1
    return ("substitute", text[start:end]), end


def setting(values, name, seen=()):
    if name not in values or name in seen:
        raise Unreadable(f"settings give no value for {name}")
    kind, raw = values[name]
    if kind == "literal":
        return raw
    if kind == "command":
        words = raw.split()
        if words[0] != "list":
            raise Unreadable(f"settings compute {name} by a command this check does not evaluate")
        return " ".join(substitute(values, word, seen + (name,)) for word in words[1:])
    return substitute(values, raw, seen + (name,))


def substitute(values, raw, seen):
    def replace(match):
        if match.group(1):
            if match.group(1) not in os.environ:
                raise Unreadable(f"environment variable {match.group(1)} is not set")
            return os.environ[match.group(1)]
        return setting(values, match.group(2) or match.group(3), seen)
    return re.sub(r"\$::env\((\w+)\)|\$\{(\w+)\}|\$(\w+)", replace, raw)


def setting_list(values, name):
    return setting(values, name).split()


def layer_range(text):
    names = text.split("-")
    return LAYER_ORDER[LAYER_ORDER.index(names[0]):LAYER_ORDER.index(names[-1]) + 1]


# LEF: sizes and pin directions of each master
def read_lef(path, masters):
    text = path.read_text()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
        cell_class = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "pins": pins,
            "class": cell_class.group(1) if cell_class else "",
        }


# Spare map: what each spare now does, empty when unused
def read_scan_spares(path):
    with open(path, newline="") as channel:
        rows = list(csv.DictReader(channel))
    if not rows or not {"instance", "used"} <= rows[0].keys():
        raise Unreadable(f"spare map {path} has no instance and used columns")
    return {row["instance"]: (row["used"] or "").strip() for row in rows}


# DEF: die, rows, components, pins and nets
def read_def(path):
    text = path.read_text()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = [(int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale)
            for x, y, nx, ny, sx, sy in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                text, re.M)]
    design["rows"] = rows

    design["components"] = {}
    for record in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for record in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layers = re.findall(r"LAYER\s+(\S+)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        port_direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        design["pins"][name] = {
            "direction": port_direction.group(1) if port_direction else "INOUT",
            "net": net,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    design["wire_layers"] = set()
    for record in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, rest = match.groups()
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][name] = [(instance, pin) for instance, pin in members if not instance.lstrip("-").isdigit()]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
    return design


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    body = re.sub(r"#[^\n]*", "", match.group(1))
    return [record.strip() for record in body.split(";") if record.strip()]


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


def check(def_path, settings_path, limits_path, spare_map_path=None):
    report = Report()
    values = read_settings(settings_path)
    print(f"read: settings {settings_path}: {len(values)} values")

    limits = tomllib.loads(limits_path.read_text())
    top_layer = limits["routing"]["top_layer"]
    print(f"read: limits {limits_path}: signal layers up to {top_layer}")

    tech_lef = Path(setting(values, "tech_lef"))
    sites = {name: (float(width), float(height)) for name, width, height in re.findall(
        r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", tech_lef.read_text(), re.M | re.S)}
    masters = {}
    lefs = [Path(setting(values, "cell_lef"))]
    kit_dir = setting(values, "kit_dir")
    lefs += [Path(kit_dir) / f"{master}.lef" for master in setting_list(values, "sram_masters")]
    for lef in lefs:
        if not lef.is_file():
            raise Unreadable(f"LEF {lef} is missing")
        read_lef(lef, masters)
    print(f"read: {len(lefs)} LEF files, {len(masters)} masters")

    design = read_def(def_path)
    components = design["components"]
    print(f"read: DEF {def_path}: {len(components)} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets, {len(design['rows'])} rows")
    unknown = sorted({component["master"] for component in components.values()} - masters.keys())
    if unknown:
        raise Unreadable(f"masters without a LEF: {' '.join(unknown[:5])}")
    unplaced = [name for name, component in components.items() if component["x"] is None]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

    sram_masters = set(setting_list(values, "sram_masters"))
    macros = {name: component for name, component in components.items() if component["master"] in sram_masters}
    halo = float(setting(values, "macro_halo"))

    # Utilization: cells, taps and macros over the core
    if not design["rows"]:
        raise Unreadable("the DEF has no rows to give the core")
    row_height = sites[setting(values, "site_name")][1]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] * row[4] for row in design["rows"]),
            max(row[1] + row_height for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
               for component in components.values())
    target = float(setting(values, "core_utilization"))
    tolerance = float(setting(values, "utilization_tolerance"))
    utilization = used / core_area
    print(f"read: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(macros)} macros")
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{100 * utilization:.2f}% against {100 * target:.1f}% +- {100 * tolerance:.1f}")

    # Keep-outs: no cell inside a macro's halo
    keepouts = {name: (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
                for name, (x1, y1, x2, y2) in ((name, box(macro, masters)) for name, macro in macros.items())}
    intruders = []
    for name, component in components.items():
        if name in macros:
            continue
        x1, y1, x2, y2 = box(component, masters)
        for macro, (k1, l1, k2, l2) in keepouts.items():
            if x1 < k2 and k1 < x2 and y1 < l2 and l1 < y2:
                intruders.append(f"{name} in {macro}")
    report.result("keep-outs", not intruders,
                  f"{len(intruders)} cells inside {halo:g} um macro halos" + (f", such as {intruders[0]}" if intruders else ""))

    # Macro orientation, by row
    expected = {}
    for row, orient in (("north_row", "north_orient"), ("south_row", "south_orient")):
        for key in setting_list(values, row):
            expected[key] = ORIENT_DEF[setting(values, orient)]
    patterns = setting_list(values, "macro_patterns")
    patterns = dict(zip(patterns[0::2], patterns[1::2]))
    wrong = []
    for key, orient in expected.items():
        found = [name for name in macros if fnmatch.fnmatchcase(name, patterns[key])]
        if len(found) != 1:
            wrong.append(f"{key} matches {len(found)} macros")
        elif macros[found[0]]["orient"] != orient:
            wrong.append(f"{found[0]} is {macros[found[0]]['orient']}, not {orient}")
    if len(macros) != len(expected):
        wrong.append(f"{len(macros)} macros, {len(expected)} in the rows")
    report.result("macro orientation", not wrong, "; ".join(wrong) if wrong else f"{len(expected)} macros as their rows")

    # Pins on their interface's edge
    edges = setting_list(values, "pin_edges")
    prefixes = dict(zip(edges[0::2], edges[1::2]))
    die = design["die"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        matches = [prefix for prefix in prefixes if name.startswith(prefix)]
        if not matches:
            misplaced.append(f"{name} has no interface")
            continue
        want = prefixes[max(matches, key=len)]
        if pin["x"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        if edge != want:
            misplaced.append(f"{name} on {edge}, not {want}")
    report.result("pin edges", not misplaced,
                  f"{len(misplaced)} of {len(design['pins'])} pins off their edge" + (f", such as {misplaced[0]}" if misplaced else ""))

    # Routing layers: settings and the DEF's pins and wires
    layers = set()
    for name in ("signal_layers", "clock_layers"):
        layers.update(layer_range(setting(values, name)))
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        layers.add(setting(values, name))
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            layers.update(pin["layers"])
    layers.update(layer for layer in design["wire_layers"] if layer in LAYER_ORDER)
    high = sorted(layer for layer in layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer))
    report.result("routing layers", not high,
                  f"signal layers {' '.join(sorted(layers, key=LAYER_ORDER.index))}" + (f"; above {top_layer}: {' '.join(high)}" if high else ""))

    # Scan chains
    spares = None
    if spare_map_path is not None:
        spares = read_scan_spares(spare_map_path)
        print(f"read: spare map {spare_map_path}: {len(spares)} cells, "
              f"{sum(1 for used in spares.values() if used)} in use")
    check_chains(report, values, design, masters, spares)

    return report.failed


def check_chains(report, values, design, masters, spares=None):
    components = design["components"]
    nets = design["nets"]
    spare_prefix = setting(values, "spare_prefix")
    chain_count = int(setting(values, "scan_chains"))
    domain_counts = setting_list(values, "scan_domains")
    domain_counts = dict(zip(domain_counts[0::2], (int(count) for count in domain_counts[1::2])))

    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return masters[components[instance]["master"]]["pins"].get(pin, "INOUT")

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return instance, pin
            elif direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def is_repeater(instance):
        return REPEATER.search(components[instance]["master"]) is not None or instance in delays

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = masters[components[source[0]]["master"]]["pins"]
            inputs = [pin for pin, kind in pins.items() if kind == "INPUT"]
            follow = "CLK" if "CLK" in pins else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return None
            net = net_of.get((source[0], follow))
        return None

    # With a spare map, a used spare flop must be on a chain and only unused spare flops are exempt.
    flops = {name for name, component in components.items() if "SCD" in masters[component["master"]]["pins"]}
    if spares is None:
        flops = {name for name in flops if not name.startswith(spare_prefix)}
        delays = set()
    else:
        flops = {name for name in flops if spares.get(name, "unlisted")}
        delays = {name for name, used in spares.items() if used.startswith("scan delay")}

    def next_hops(net, seen):
        hops = []
        for instance, pin in nets.get(net, []):
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    hops.append(("PORT", pin))
            elif pin == "SCD" and instance in flops:
                hops.append(("FLOP", instance))
            elif direction(instance, pin) == "INPUT" and is_repeater(instance):
                # A delay gate has both inputs on its link, so the second input leads nowhere new.
                if instance in delays:
                    if (instance, None) in seen:
                        continue
                    seen.add((instance, None))
                    inputs = [name for name, kind in masters[components[instance]["master"]]["pins"].items()
                              if kind == "INPUT"]
                    if any(net_of.get((instance, name)) != net for name in inputs):
                        problems.append(f"scan delay {instance} has an input off its link")
                output = [name for name, kind in masters[components[instance]["master"]]["pins"].items() if kind == "OUTPUT"]
                if output and (instance, output[0]) in net_of:
                    hops.extend(next_hops(net_of[(instance, output[0])], seen))
        return hops

    chained = {}
    problems = []
    chain_domains = {}
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        net = design["pins"].get(start, {}).get("net")
        if net is None:
            problems.append(f"{start} is missing")
            continue
        members = []
        seen = set()
        end = None
        while True:
            hops = next_hops(net, seen)
            if len(hops) != 1:
                problems.append(f"chain {index} {'forks' if hops else 'breaks'} after {members[-1] if members else start}")
                break
            kind, name = hops[0]
            if kind == "PORT":
                end = name
                break
            if name in chained:
                problems.append(f"{name} lies on chains {chained[name]} and {index}")
                break
            chained[name] = index
            members.append(name)
            net = net_of.get((name, "Q"))
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends on {end}")
        roots = {clock_root(member) for member in members}
        if len(roots) > 1:
            problems.append(f"chain {index} crosses domains {' '.join(sorted(str(root) for root in roots))}")
        root = next(iter(roots)) if len(roots) == 1 else None
        chain_domains[index] = root
        print(f"read: chain {index}: {len(members)} flops on {root or 'no single clock'}")

    counts = {}
    for root in chain_domains.values():
        counts[root] = counts.get(root, 0) + 1
    if counts != domain_counts:
        problems.append(f"chains per domain {counts}, expected {domain_counts}")
    missing = sorted(flops - chained.keys())
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    report.result("scan chains", not problems,
                  "; ".join(problems[:6]) if problems else
                  f"{chain_count} chains, {len(chained)} flops, {', '.join(f'{count} on {root}' for root, count in counts.items())}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "drs.limits.toml")
    parser.add_argument("--spare-map", type=Path, help="spare map with a used column; used spare flops must be on a chain")
    arguments = parser.parse_args()
    try:
        failed = check(arguments.def_file, arguments.settings, arguments.limits, arguments.spare_map)
    except (Unreadable, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL unreadable: {error}")
        return 1
    if failed:
        print(f"floorplan check: {len(failed)} failed ({', '.join(failed)})")
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
