#!/usr/bin/env python3
# ============================================================================
# mask_list.py : masks that differ between two streams of a top
# ============================================================================

import argparse
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
LISTED = 10

DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
              | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties)


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------

# Every purpose of a layer (drawing, pin, text, filler and so on) lands on
# the mask of its layer number, so the mask is the name before the dot.
def read_kit_layers(path):
    if not os.path.isfile(path):
        raise RunError(f"cannot read the kit's layer properties {path}")
    view = lay.LayoutView()
    view.load_layer_props(path)
    masks = {}
    node = view.begin_layers()
    while not node.at_end():
        entry = node.current()
        if not entry.has_children() and entry.source_layer >= 0:
            mask = entry.name.split(".")[0]
            if masks.setdefault(entry.source_layer, mask) != mask:
                raise RunError(f"{path}: layer {entry.source_layer} belongs to both {masks[entry.source_layer]} "
                               f"and {mask}")
        node.next()
    missing = [mask for mask in METAL_MASKS if mask not in masks.values()]
    if missing:
        raise RunError(f"{path} names no layer for {', '.join(missing)}")
    return masks


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def read_stream(path, top_name):
    if not os.path.isfile(path):
        raise RunError(f"missing stream {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RunError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None:
        if len(tops) != 1:
            raise RunError(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}), name the top")
        top_name = tops[0]
    top = layout.cell(top_name)
    if top is None:
        raise RunError(f"{path} holds no cell {top_name}")
    used = set(top.called_cells()) | {top.cell_index()}
    return layout, top, used


def check_layers(layout, path, masks):
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            unknown.append(info.name or "unnamed")
        elif info.layer not in masks:
            unknown.append(f"{info.layer}/{info.datatype}")
    if unknown:
        raise RunError(f"{path}: layers not in the kit's layer properties: {', '.join(unknown)}")


# ----------------------------------------------------------------------------
# Cell by cell comparison
# ----------------------------------------------------------------------------

# The comparison by name reports, for each cell in both streams, the layers
# whose shapes differ and the instances that only one side holds. Identical
# cells give no event beyond their start.
class Differences:
    def __init__(self, old, new):
        self.cells = {}
        self.only = {"old": [], "new": []}
        self.layers_only = {"old": [], "new": []}
        self.dbu = None
        self.cell = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_dbu_differs = lambda old_dbu, new_dbu: setattr(self, "dbu", (old_dbu, new_dbu))
        diff.on_cell_in_a_only = lambda cell: self.only["old"].append(cell.cell_index())
        diff.on_cell_in_b_only = lambda cell: self.only["new"].append(cell.cell_index())
        diff.on_layer_in_a_only = lambda info: self.layers_only["old"].append(info.to_s())
        diff.on_layer_in_b_only = lambda info: self.layers_only["new"].append(info.to_s())
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_instance_in_a_only = lambda instance, _: self.instance("old", instance)
        diff.on_instance_in_b_only = lambda instance, _: self.instance("new", instance)
        for shape in ("polygon", "path", "box", "edge", "edge_pair", "text"):
            setattr(diff, f"on_{shape}_in_a_only", lambda *_: self.shape("old"))
            setattr(diff, f"on_{shape}_in_b_only", lambda *_: self.shape("new"))
        diff.compare(old, new, DIFF_FLAGS, 0)

    def begin_cell(self, old_cell, new_cell):
        self.cell = (old_cell.cell_index(), new_cell.cell_index(), old_cell.name)
        self.layer = None

    def begin_layer(self, info, old_index, new_index):
        self.layer = (info.layer, info.datatype)

    def entry(self):
        return self.cells.setdefault(self.cell, {"layers": {}, "old": [], "new": []})

    def instance(self, side, instance):
        self.entry()[side].append(instance.dup())

    def shape(self, side):
        counts = self.entry()["layers"].setdefault(self.layer, {"old": 0, "new": 0})
        counts[side] += 1


def region_of(layout, cell, layer, instances, scratch):
    index = layout.find_layer(*layer)
    region = db.Region()
    texts = []
    if index is None or index < 0:
        return region, texts
    region.insert(cell.shapes(index))
    texts += [str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts)]
    if instances:
        region.insert(db.RecursiveShapeIterator(layout, scratch, index))
        iterator = db.RecursiveShapeIterator(layout, scratch, index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            texts.append(str(iterator.shape().text.transformed(iterator.trans())))
            iterator.next()
    return region, texts


def layers_below(layout, cell_index, cache):
    if cell_index not in cache:
        cell = layout.cell(cell_index)
        found = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                 for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            found |= layers_below(layout, child, cache)
        cache[cell_index] = found
    return cache[cell_index]


# For a changed cell, the own shapes of each layer and the instances that
# only one side holds, flattened, are compared by XOR. Instances in both
# cancel, and a child cell that differs is compared where it is defined.
def compare_cell(old, new, key, entry, layer_cache):
    old_index, new_index, name = key
    old_cell, new_cell = old.cell(old_index), new.cell(new_index)
    layers = set(entry["layers"])
    scratch = {}
    for side, layout in (("old", old), ("new", new)):
        scratch[side] = None
        if entry[side]:
            scratch[side] = layout.create_cell(f"mask_list_{side}_{name}")
            for instance in entry[side]:
                scratch[side].insert(instance)
                layers |= layers_below(layout, instance.cell_index, layer_cache[side])
    results = {}
    for layer in sorted(layers):
        old_region, old_texts = region_of(old, old_cell, layer, entry["old"], scratch["old"])
        new_region, new_texts = region_of(new, new_cell, layer, entry["new"], scratch["new"])
        shapes = old_region ^ new_region
        removed = (old_region - new_region).count()
        added = (new_region - old_region).count()
        text_changes = len(set(old_texts) ^ set(new_texts))
        if shapes.is_empty() and not text_changes:
            continue
        results[layer] = {"removed": removed, "added": added, "xor_polygons": shapes.count(),
                          "xor_area_um2": shapes.area() * old.dbu * old.dbu, "texts": text_changes}
    for side, layout in (("old", old), ("new", new)):
        if scratch[side] is not None:
            layout.delete_cell(scratch[side].cell_index())
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(widths[column]) for column, cell in enumerate(row)).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="Lists the masks that differ between two streams of one top.")
    parser.add_argument("--old", required=True, help="stream of the released top")
    parser.add_argument("--new", required=True, help="stream of the changed top")
    parser.add_argument("--top", help="top cell, by default the one top cell of each stream")
    parser.add_argument("--layers", help="kit's layer properties (.lyp), by default the one under $PDK_ROOT")
    parser.add_argument("--out", required=True, help="list to write")
    parser.add_argument("--json", required=True, help="list to write as JSON")
    arguments = parser.parse_args()

    try:
        layers_path = arguments.layers
        if layers_path is None:
            if not os.environ.get("PDK_ROOT"):
                raise RunError("PDK_ROOT is not set and no --layers given")
            layers_path = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS)
        masks = read_kit_layers(layers_path)

        old, old_top, old_used = read_stream(arguments.old, arguments.top)
        new, new_top, new_used = read_stream(arguments.new, arguments.top or old_top.name)
        if old_top.name != new_top.name:
            raise RunError(f"tops differ: {old_top.name} and {new_top.name}")
        check_layers(old, arguments.old, masks)
        check_layers(new, arguments.new, masks)

        differences = Differences(old_top, new_top)
        if differences.dbu:
            raise RunError(f"database units differ: {differences.dbu[0]} and {differences.dbu[1]} um")

        faults = []

        # Cells of one stream alone
        layer_cache = {"old": {}, "new": {}}
        lone_cells = []
        for side, layout, used in (("old", old, old_used), ("new", new, new_used)):
            for index in differences.only[side]:
                name = layout.cell(index).name
                base = [f"{masks[layer]} {layer}/{datatype}"
                        for layer, datatype in sorted(layers_below(layout, index, layer_cache[side]))
                        if masks[layer] not in METAL_MASKS]
                placed = index in used
                lone_cells.append({"cell": name, "stream": side, "placed": placed, "base_layers": base})
                if placed and base:
                    faults.append(f"cell {name}, placed in the {side} stream alone, holds base layers "
                                  f"{', '.join(base)}")

        # Changed cells below the top of either stream
        per_layer = {}
        changed_cells = []
        for key, entry in sorted(differences.cells.items(), key=lambda item: item[0][2]):
            if key[0] not in old_used and key[1] not in new_used:
                continue
            results = compare_cell(old, new, key, entry, layer_cache)
            if not results:
                continue
            changed_cells.append({"cell": key[2], "instances_removed": len(entry["old"]),
                                  "instances_added": len(entry["new"]),
                                  "layers": {f"{layer}/{datatype}": counts for (layer, datatype), counts in results.items()}})
            for layer, counts in results.items():
                total = per_layer.setdefault(layer, {"removed": 0, "added": 0, "xor_polygons": 0, "xor_area_um2": 0.0,
                                                     "texts": 0, "cells": []})
                for field in ("removed", "added", "xor_polygons", "xor_area_um2", "texts"):
                    total[field] += counts[field]
                total["cells"].append(key[2])
    except RunError as error:
        print(f"mask list: {error}", file=sys.stderr)
        return 2

    rows = []
    records = []
    base_changed = []
    for (layer, datatype), total in sorted(per_layer.items(), key=lambda item: (
            METAL_MASKS.index(masks[item[0][0]]) if masks[item[0][0]] in METAL_MASKS else -1, item[0])):
        mask = masks[layer]
        metal = mask in METAL_MASKS
        rows.append([mask, f"{layer}/{datatype}", "metal" if metal else "BASE", str(total["xor_polygons"]),
                     str(total["removed"]), str(total["added"]), f"{total['xor_area_um2']:.2f}", str(total["texts"]),
                     str(len(total["cells"]))])
        records.append(dict(mask=mask, layer=layer, datatype=datatype, metal_stack=metal, **total))
        if not metal:
            base_changed.append(mask)
            faults.append(f"{mask} {layer}/{datatype} differs in {', '.join(total['cells'][:3])}"
                          + (f" and {len(total['cells']) - 3} more cells" if len(total["cells"]) > 3 else ""))
    changed_masks = sorted({record["mask"] for record in records},
                           key=lambda mask: METAL_MASKS.index(mask) if mask in METAL_MASKS else -1)
    result = "FAIL" if faults else "PASS"

    lines = [f"Masks of {old_top.name} that differ", f"  old  {arguments.old}", f"  new  {arguments.new}",
             f"  {len(old_used)} and {len(new_used)} cells placed below the top, "
             f"{len(changed_cells)} of them changed", ""]
    if rows:
        lines += table(["mask", "layer", "stack", "xor polygons", "removed", "added", "xor um2", "texts", "cells"],
                       rows)
    else:
        lines.append("No layer differs.")
    lines.append("")
    lines.append(f"Masks to make again ({len(changed_masks)}): {' '.join(changed_masks) or 'none'}")
    lines.append(f"Metal stack masks kept: {' '.join(mask for mask in METAL_MASKS if mask not in changed_masks)}")
    if changed_cells:
        lines.append("")
        lines += table(["changed cell", "instances removed", "instances added", "layers"],
                       [[cell["cell"], str(cell["instances_removed"]), str(cell["instances_added"]),
                         " ".join(cell["layers"])] for cell in changed_cells])
    for cell in lone_cells:
        lines.append(f"cell {cell['cell']} in the {cell['stream']} stream alone, "
                     f"{'placed' if cell['placed'] else 'not placed'}, base layers {', '.join(cell['base_layers']) or 'none'}")
    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"MASKS {result}")

    report = {"old": arguments.old, "new": arguments.new, "top": old_top.name, "result": result,
              "masks_changed": changed_masks, "base_masks_changed": sorted(set(base_changed)),
              "layers": records, "cells": changed_cells, "lone_cells": lone_cells, "faults": faults}
    try:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(arguments.json, "w") as handle:
            json.dump(report, handle, indent=1)
            handle.write("\n")
    except OSError as error:
        print(f"mask list: cannot write {error.filename}: {error.strerror}", file=sys.stderr)
        return 2

    print(f"mask list of {old_top.name}: {len(changed_cells)} cells changed, masks {' '.join(changed_masks) or 'none'}")
    for fault in faults[:LISTED]:
        print(f"    {fault}")
    if len(faults) > LISTED:
        print(f"    and {len(faults) - LISTED} more in {arguments.out}")
    print(f"MASKS {result} ({arguments.out})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
