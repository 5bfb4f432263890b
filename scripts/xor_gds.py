"""XOR two layouts of the block on the layers that a metal-only change must leave alone."""

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 200.0
LISTED_DIFFERENCES = 10
MOST_WINDOWS = 100000


def kit_layers(properties_file):
    """Names of the kit's layer properties (nwell.drawing) and their GDS numbers, in file order."""
    layers = []
    for node in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = (node.findtext("name") or "").split(" - ")[0].strip()
        source = (node.findtext("source") or "").split("@")[0]
        if name and "/" in source:
            number, datatype = source.split("/")
            layers.append((name, (int(number), int(datatype))))
    return layers


class Side:
    """One layout, with its placements and the top's instances grouped by cell."""

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            sys.exit(f"xor_gds: no file {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            sys.exit(f"xor_gds: cannot read {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit(f"xor_gds: {path} has no cell {top_name}")

        # flat placements of each cell, arrays counted by member
        self.placed = collections.Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            if self.placed[index]:
                for instance in self.layout.cell(index).each_inst():
                    self.placed[instance.cell_index] += self.placed[index] * instance.size()

        self.by_name = {self.layout.cell(index).name: index for index in self.placed}
        self.top_instances = collections.defaultdict(collections.Counter)
        self.top_examples = {}
        for instance in self.top.each_inst():
            name = self.layout.cell(instance.cell_index).name
            key = placement_key(instance)
            self.top_instances[name][key] += 1
            self.top_examples[(name, key)] = instance
        self.children = {}
        self.alike = {}

    def layer(self, number):
        return self.layout.find_layer(*number)

    def has(self, index, layer):
        return layer is not None and not self.layout.cell(index).bbox_per_layer(layer).empty()

    def own_shapes(self, index, layer):
        if layer is None:
            return collections.Counter()
        return collections.Counter(str(shape) for shape in self.layout.cell(index).shapes(layer).each())

    def child_instances(self, index):
        if index not in self.children:
            self.children[index] = collections.Counter(
                (self.layout.cell(instance.cell_index).name, placement_key(instance))
                for instance in self.layout.cell(index).each_inst())
        return self.children[index]

    def flat_counts(self, layer):
        """Shapes and texts on a layer, as they would be after flattening."""
        shapes = texts = 0
        if layer is None:
            return shapes, texts
        for index, times in self.placed.items():
            own = self.layout.cell(index).shapes(layer)
            if not own.is_empty():
                own_texts = sum(1 for _ in own.each(db.Shapes.STexts))
                texts += times * own_texts
                shapes += times * (own.size() - own_texts)
        return shapes, texts

    def region(self, layer, window=None):
        if layer is None:
            return db.Region()
        if window is None:
            return db.Region(self.top.begin_shapes_rec(layer))
        iterator = db.RecursiveShapeIterator(self.layout, self.top, layer, window, False)
        return db.Region(iterator) & window

    def texts(self, layer, window=None):
        found = collections.Counter()
        if layer is None:
            return found
        if window is None:
            iterator = self.top.begin_shapes_rec(layer)
        else:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, layer, window, False)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            iterator.next()
        return found


def placement_key(instance):
    if instance.is_regular_array():
        return (str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
    return (str(instance.cplx_trans),)


def changed_cells(base, revised, layers):
    """Cells of both files, other than the top, whose content on the layer differs.

    A cell of one file alone needs no entry: its placements differ from the other file's, at the
    top or in a parent that this finds changed."""
    changed = []
    names = set(base.by_name) & set(revised.by_name)
    names.discard(base.top.name)
    for name in sorted(names):
        sides = [(side, side.by_name[name], layer) for side, layer in zip((base, revised), layers)]
        if not any(side.has(index, layer) for side, index, layer in sides):
            continue
        (_, base_index, base_layer), (_, revised_index, revised_layer) = sides
        if base.own_shapes(base_index, base_layer) != revised.own_shapes(revised_index, revised_layer) or \
                base.child_instances(base_index) != revised.child_instances(revised_index):
            changed.append(name)
    return changed


def differing_windows(base, revised, layers):
    """Boxes, one database unit larger than the content, around every top instance or top shape
    on the layer that the other layout lacks."""
    windows = []
    for side, other, layer, other_layer in ((base, revised, layers[0], layers[1]),
                                             (revised, base, layers[1], layers[0])):
        if layer is None:
            continue
        for name, keys in side.top_instances.items():
            if not side.has(side.by_name[name], layer):
                continue
            other_keys = other.top_instances.get(name, collections.Counter())
            if name not in side.alike:
                side.alike[name] = keys == other_keys
            if side.alike[name]:
                continue
            for key, count in keys.items():
                if count > other_keys.get(key, 0):
                    box = side.top_examples[(name, key)].bbox(layer)
                    windows.append(box.enlarged(1, 1))
        own = side.own_shapes(side.top.cell_index(), layer)
        other_own = other.own_shapes(other.top.cell_index(), other_layer)
        if own != other_own:
            for shape in side.top.shapes(layer).each():
                if own[str(shape)] > other_own.get(str(shape), 0):
                    windows.append(shape.bbox().enlarged(1, 1))
    return windows


def tiled_xor(base, revised, layers, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = base.layout.dbu
    for name, side, layer in (("base", base, layers[0]), ("revised", revised, layers[1])):
        if layer is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, side.top.begin_shapes_rec(layer))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, (base ^ revised) & _tile, false)")
    processor.execute("GDS XOR")
    return difference.merged()


def compare_layer(base, revised, number, threads, whole):
    """Merged-shape XOR and text differences on one layer, and how they were found.

    Where every cell placed below the top is drawn alike on the layer in both files, the top's
    placements are compared one by one and the XOR runs only in the windows around those that
    differ, since everything else is the same geometry. Otherwise, or where most of the layer
    differs (a flattened file, say), the whole layer is XORed."""
    layers = (base.layer(number), revised.layer(number))
    changed = [] if whole else changed_cells(base, revised, layers)
    windows = [] if whole or changed else differing_windows(base, revised, layers)
    if whole or changed or len(windows) > MOST_WINDOWS:
        difference = tiled_xor(base, revised, layers, threads)
        texts = base.texts(layers[0])
        texts.subtract(revised.texts(layers[1]))
        method = "whole layer" + (f" ({len(changed)} cells differ: {' '.join(changed[:3])})" if changed else "")
        return difference, texts, method

    if not windows:
        return db.Region(), collections.Counter(), "cells and placements alike"
    window = db.Region(windows).merged()
    difference = (base.region(layers[0], window) ^ revised.region(layers[1], window)).merged()
    texts = base.texts(layers[0], window)
    texts.subtract(revised.texts(layers[1], window))
    return difference, texts, f"{len(windows)} placements differ, XOR in their windows"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layer", action="append", default=[], help="a kit layer name, such as poly.drawing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--whole", action="store_true", help="XOR every layer whole, without the cell comparison")
    args = parser.parse_args()
    started = time.time()

    # layers by the kit's names
    if not args.layer:
        sys.exit("xor_gds: no layers to compare")
    if not os.path.isfile(args.properties):
        sys.exit(f"xor_gds: no layer properties {args.properties}")
    known = kit_layers(args.properties)
    numbers = {}
    for name, number in known:
        numbers.setdefault(name, number)
    unknown = [name for name in args.layer if name not in numbers]
    if unknown:
        sys.exit(f"xor_gds: the kit's layer properties have no {' '.join(unknown)}")
    compared = {name: numbers[name] for name in args.layer}
    names = {}
    for name, number in known:
        names.setdefault(number, name)

    # both layouts
    base = Side(args.base, args.top)
    revised = Side(args.revised, args.top)
    if base.layout.dbu != revised.layout.dbu:
        sys.exit(f"xor_gds: database units differ ({base.layout.dbu} against {revised.layout.dbu})")
    dbu = base.layout.dbu
    print(f"xor_gds: read both layouts in {time.time() - started:.0f} s")

    # each layer
    rows = []
    details = []
    failed = 0
    total_shapes = 0
    for name, number in compared.items():
        layer_started = time.time()
        counts = (base.flat_counts(base.layer(number)), revised.flat_counts(revised.layer(number)))
        difference, texts, method = compare_layer(base, revised, number, args.threads, args.whole)
        text_changes = sum(abs(value) for value in texts.values())
        if not difference.is_empty() or text_changes:
            failed += 1
            boxes = [polygon.bbox().to_dtype(dbu) for polygon in difference.each()][:LISTED_DIFFERENCES]
            if boxes:
                details.append(f"{name}: " + ", ".join(
                    f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})" for box in boxes))
            moved = [f"'{text}' at ({x * dbu:.3f}, {y * dbu:.3f}) only in {'base' if times > 0 else 'revised'}"
                     for (text, x, y), times in sorted(texts.items()) if times][:LISTED_DIFFERENCES]
            if moved:
                details.append(f"{name} texts: " + ", ".join(moved))
        total_shapes += sum(counts[0]) + sum(counts[1])
        rows.append((name, f"{number[0]}/{number[1]}", *counts[0], *counts[1], difference.count(), text_changes,
                     f"{difference.area() * dbu * dbu:.4f}", method))
        print(f"xor_gds: {name} {number[0]}/{number[1]}: {difference.count()} differences, {text_changes} texts "
              f"({method}) in {time.time() - layer_started:.1f} s")

    # layers drawn but not compared
    left_out = set()
    for side in (base, revised):
        for layer in side.layout.layer_indexes():
            info = side.layout.get_info(layer)
            number = (info.layer, info.datatype)
            if number not in compared.values() and sum(side.flat_counts(layer)) > 0:
                left_out.add(number)

    if total_shapes == 0:
        verdict = "FAIL: no shapes on any compared layer"
        failed += 1
    elif failed:
        verdict = f"FAIL: {failed} of {len(compared)} layers differ"
    else:
        verdict = f"PASS: {len(compared)} layers identical"

    # result file
    header = ("layer", "gds", "shapes base", "texts base", "shapes revised", "texts revised",
              "differences", "texts differing", "area um2", "compared by")
    widths = [max(len(header[0]), *(len(row[0]) for row in rows)), 7, 12, 11, 15, 14, 12, 16, 10, 0]
    lines = [
        f"GDS XOR of {args.top}, diffusion through li1",
        "",
        f"base       {os.path.abspath(args.base)}",
        f"revised    {os.path.abspath(args.revised)}",
        f"layers     {os.path.abspath(args.properties)}",
        "",
        "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(),
    ]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["", "Drawn in either file and not compared:"]
    lines += [f"  {number[0]}/{number[1]}  {names.get(number, 'not named by the kit')}"
              for number in sorted(left_out)] or ["  none"]
    if details:
        lines += ["", f"First differences (um, at most {LISTED_DIFFERENCES} a layer):"]
        lines += [f"  {detail}" for detail in details]
    lines += ["", f"verdict: {verdict}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"xor_gds: wrote {args.out} in {time.time() - started:.0f} s with {args.threads} threads")
    print(f"xor_gds: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
