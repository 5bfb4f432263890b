#!/usr/bin/env python3
# Spare-cell share and reach on a placed or routed DEF
import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Unreadable, read_def, read_lef, read_settings, setting, setting_list  # noqa: E402

SHARE_TARGET = 0.03
SHARE_TOLERANCE = 0.003
REACH_UM = 150.0

# Cells that carry no logic: taps, fill, decap and antenna diodes
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")


def read_spare_map(path):
    with open(path, newline="") as channel:
        rows = list(csv.DictReader(channel))
    missing = {"cluster", "instance", "master", "used"} - set(rows[0] if rows else {})
    if missing:
        raise Unreadable(f"{path} has no column {' '.join(sorted(missing))}")
    return {row["instance"]: row for row in rows}


def open_bound(pending_path, key):
    """The figure that a pending row allows, from its words 'at most N um'."""
    for line in Path(pending_path).read_text().splitlines():
        fields = line.split(maxsplit=1)
        if len(fields) == 2 and fields[0] == key:
            match = re.search(r"at most ([\d.]+) um", fields[1])
            if not match:
                raise Unreadable(f"{pending_path} row {key} gives no 'at most N um'")
            return float(match.group(1))
    return None


def check(def_path, settings_path, spare_map_path=None, flop_reach=False, pending=None):
    values = read_settings(settings_path)
    prefix = setting(values, "spare_prefix")
    masters = {}
    lefs = [Path(setting(values, "cell_lef"))]
    lefs += [Path(setting(values, "kit_dir")) / f"{master}.lef" for master in setting_list(values, "sram_masters")]
    for lef in lefs:
        if not lef.is_file():
            raise Unreadable(f"LEF {lef} is missing")
        read_lef(lef, masters)

    design = read_def(def_path)
    components = design["components"]
    print(f"read: DEF {def_path}: {len(components)} components")

    # Spares in use count as logic, and a used spare flop as a flop
    used = set()
    if spare_map_path is not None:
        spare_map = read_spare_map(spare_map_path)
        spares = {name for name in components if re.match(rf"{re.escape(prefix)}\d+_", name)}
        if spares != spare_map.keys():
            stray = sorted(spares ^ spare_map.keys())
            raise Unreadable(f"{len(stray)} spare cells are in only one of the DEF and {spare_map_path}, such as {stray[0]}")
        changed = [name for name, row in spare_map.items() if row["master"] != components[name]["master"]]
        if changed:
            name = changed[0]
            raise Unreadable(f"{name} is {components[name]['master']} in the DEF, {spare_map[name]['master']} in the map")
        used = {name for name, row in spare_map.items() if (row["used"] or "").strip()}
        print(f"read: spare map {spare_map_path}: {len(spare_map)} cells, {len(used)} in use")

    opened = False
    cell_area = 0.0
    spare_area = 0.0
    clusters = {}
    spare_flops = []
    flops = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if master["class"].startswith("BLOCK") or PHYSICAL.match(component["master"]):
            continue
        if component["x"] is None:
            raise Unreadable(f"{name} is not placed")
        area = master["width"] * master["height"]
        centre = (component["x"] + master["width"] / 2, component["y"] + master["height"] / 2)
        cell_area += area
        match = re.match(rf"{re.escape(prefix)}(\d+)_", name)
        if match and name not in used:
            spare_area += area
            clusters.setdefault(match.group(1), []).append(centre)
            if FLOP.match(component["master"]):
                spare_flops.append(centre)
        elif FLOP.match(component["master"]):
            flops.append((name, centre))

    if not clusters and not used:
        raise Unreadable(f"no spare cells named {prefix}* in the DEF")
    if not flops:
        raise Unreadable("no flops in the DEF")

    # A partly used cluster stands at the centre of the cells it has left.
    points = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
              for cells in clusters.values()]
    worst_name, worst = farthest(flops, points)

    share = spare_area / cell_area
    failed = False
    share_ok = abs(share - SHARE_TARGET) <= SHARE_TOLERANCE
    left = "" if spare_map_path is None else f", {len(used)} cells in use"
    print(f"{'PASS' if share_ok else 'FAIL'} share: {len(clusters)} clusters{left}, {spare_area:.0f} of "
          f"{cell_area:.0f} um2 of cells, {100 * share:.2f}% (target 3.0 +/- 0.3)")
    failed |= not share_ok
    reach_ok = worst <= REACH_UM
    print(f"{'PASS' if reach_ok else 'FAIL'} reach: {len(flops)} flops, farthest {worst:.1f} um "
          f"from a cluster ({worst_name}), limit {REACH_UM:.0f} um")
    failed |= not reach_ok

    # A cluster has a single spare flop, so the reach of the spare flops left is judged only where
    # the respin's steps were told to keep it.
    if spare_map_path is not None:
        name, distance = farthest(flops, spare_flops)
        if flop_reach:
            flop_ok = distance <= REACH_UM
            verdict = "PASS" if flop_ok else "FAIL"
            bound = None if flop_ok or pending is None else open_bound(*pending)
            if bound is not None and distance <= bound:
                verdict = f"OPEN ({pending[1]} in {pending[0]}, at most {bound:.1f} um)"
            print(f"{verdict} spare flop reach: {len(spare_flops)} spare flops unused, "
                  f"farthest flop {distance:.1f} um from one ({name}), limit {REACH_UM:.0f} um")
            failed |= verdict == "FAIL"
            opened = verdict.startswith("OPEN")
        else:
            print(f"note: {len(spare_flops)} spare flops unused, farthest flop {distance:.1f} um from one ({name})")
    elif flop_reach:
        raise Unreadable("the spare flop reach needs a spare map")
    return failed, opened


def farthest(flops, points):
    worst_name, worst = "", 0.0
    for name, (x, y) in flops:
        distance = min((math.hypot(x - px, y - py) for px, py in points), default=math.inf)
        if distance > worst:
            worst_name, worst = name, distance
    return worst_name, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--spare-map", type=Path, help="spare map with a used column; only the unused spares count")
    parser.add_argument("--flop-reach", action="store_true", help="judge the reach of the unused spare flops")
    parser.add_argument("--pending", nargs=2, metavar=("FILE", "KEY"),
                        help="a pending row that leaves the spare flop reach open up to its figure")
    args = parser.parse_args()
    try:
        failed, opened = check(args.def_path, args.settings, args.spare_map, args.flop_reach, args.pending)
    except (Unreadable, OSError, KeyError) as error:
        print(f"FAIL unreadable: {error}")
        return 1
    print("spares: FAIL" if failed else "spares: OPEN, an item is on the pending list" if opened else "spares: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
