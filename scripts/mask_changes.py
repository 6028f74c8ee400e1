#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# Masks that a metal revision may change: the metal layers and the vias between them. V0, which
# joins the cells' local interconnect to M1, belongs to the base with everything below it.
METAL_OR_VIA = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_names(layer_map):
    # Layer number to name, from the kit's layer properties ("19 / 0 M1 drawing").
    names = {}
    text = Path(layer_map).read_text()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", block)
        if name:
            names.setdefault(int(name.group(1)), name.group(2))
    return names


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def fingerprint(region):
    digest = hashlib.sha1()
    for polygon in sorted(str(polygon) for polygon in region.each()):
        digest.update(polygon.encode())
    return digest.hexdigest()


def instances(cell):
    placed = Counter()
    for inst in cell.each_inst():
        placed[(inst.cell.name, str(inst.cplx_trans), inst.size())] += 1
    return placed


def deep_layers(layout, keys):
    # Layers that each cell holds, itself or through its children.
    held = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {keys[index] for index in keys if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            own |= held[child]
        held[cell_index] = own
    return {layout.cell(index).name: found for index, found in held.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--revision", required=True, help="GDS of the revision")
    parser.add_argument("--layer-map", required=True, help="the kit's layer properties")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, revision = layouts
    if base.dbu != revision.dbu:
        sys.exit(f"masks: database units differ, {base.dbu} against {revision.dbu}")
    base_keys = layer_keys(base)
    revision_keys = layer_keys(revision)
    base_deep = deep_layers(base, base_keys)
    revision_deep = deep_layers(revision, revision_keys)

    # Each cell is compared once, by name, as the hierarchy holds it: an XOR of its own shapes on every
    # layer and datatype, and its placements of child cells. A placement that one side lacks changes
    # every layer that the child holds.
    shapes = Counter()
    area = defaultdict(float)
    placements = Counter()
    moved = Counter()                                 # placements that differ, of vias and of cells
    for name in sorted({cell.name for cell in base.each_cell()} | {cell.name for cell in revision.each_cell()}):
        first = base.cell(name)
        second = revision.cell(name)
        if first is None or second is None:
            continue
        first_layers = {key: index for index, key in base_keys.items()}
        second_layers = {key: index for index, key in revision_keys.items()}
        for key in set(first_layers) | set(second_layers):
            one = db.Region(first.shapes(first_layers[key])) if key in first_layers else db.Region()
            other = db.Region(second.shapes(second_layers[key])) if key in second_layers else db.Region()
            if one.count() == other.count() and fingerprint(one) == fingerprint(other):
                continue
            difference = one ^ other
            if not difference.is_empty():
                shapes[key] += difference.count()
                area[key] += difference.area() * base.dbu * base.dbu
        before = instances(first)
        after = instances(second)
        for (child, trans, size), count in ((before - after) + (after - before)).items():
            for key in base_deep.get(child, set()) | revision_deep.get(child, set()):
                placements[key] += count
            moved[child.startswith("VIA")] += count
            if not child.startswith("VIA"):
                print(f"masks: {name} places {child} at {trans} differently", flush=True)

    rows = []
    for key in sorted(set(base_keys.values()) | set(revision_keys.values())):
        name = names.get(key[0], "unnamed")
        kind = "metal" if METAL_OR_VIA.match(name) else "base"
        rows.append((key, name, kind, shapes[key], area[key], placements[key]))
    changed = [row for row in rows if row[3] or row[5]]
    forbidden = [row for row in changed if row[2] == "base"]
    lines = [
        f"Mask change list written by scripts/mask_changes.py from {args.base} (base) and {args.revision} (revision).",
        "",
        f"{'layer':<10} {'name':<10} {'kind':<6} {'xor_shapes':>10} {'xor_area_um2':>13} {'placements':>10}  result",
    ]
    for key, name, kind, count, changed_area, placed in rows:
        result = "changed" if count or placed else "same"
        lines.append(f"{key[0]:>4}/{key[1]:<5} {name:<10} {kind:<6} {count:>10} {changed_area:>13.3f} {placed:>10}  {result}")
    masks = sorted({row[1] for row in changed}, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    lines += [
        "",
        f"layers compared:     {len(rows)}",
        f"placements changed:  {moved[True]} of vias, {moved[False]} of cells",
        f"masks changed:       {' '.join(masks) if masks else 'none'}",
        f"base layers changed: {' '.join(sorted({row[1] for row in forbidden})) if forbidden else 'none'}",
        f"verdict:             {'FAIL' if forbidden else 'PASS'}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))
    if forbidden:
        sys.exit("masks: a base layer changed, so the revision is not metal-only")


if __name__ == "__main__":
    main()
