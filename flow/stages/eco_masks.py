#!/usr/bin/env python3
"""Mask layers that differ between a base GDS and its metal-only ECO's.
The cells must match: the same child cells with the same content, and the
same instances in the top cell, so that no front-end shape moved; then each
layer of the top cell's own shapes is compared by XOR. Writes one line a
differing layer and fails if a cell or an instance differs, or if a layer
outside the allowed masks (--allowed: mask names such as M1 V1; by default
every metal and via) differs. Run with a Python that has the klayout
module."""

import argparse
import re
import sys

import klayout.db as db

# Routing layers (metal and via, every purpose), from the kit's layer
# properties: "N / D NAME purpose".
def layer_names(lyp):
    names = {}
    for layer, datatype, name, purpose in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>",
                                                      open(lyp).read()):
        names[(int(layer), int(datatype))] = f"{name} {purpose}"
    if not names:
        fail(f"no layer names in {lyp}")
    return names


def is_routing(name):
    return re.match(r"^(M[1-9]|V[0-9]) ", name) is not None


def fail(message):
    print(f"eco_masks: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--allowed", default=None,
                        help="mask layers that may differ, as names (M1 M2 V1 ...); default every metal and via")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    allowed = None if args.allowed is None else set(args.allowed.split())
    if allowed is not None and (not allowed or not all(is_routing(f"{name} x") for name in allowed)):
        fail(f"--allowed names no routing layer: {args.allowed!r}")
    names = layer_names(args.lyp)

    base = db.Layout()
    base.read(args.base)
    eco = db.Layout()
    eco.read(args.eco)
    top_base = base.top_cell()
    top_eco = eco.top_cell()
    faults = []

    # child cells: same names, same shapes on every layer
    names_base = {cell.name for cell in base.each_cell() if cell.cell_index() != top_base.cell_index()}
    names_eco = {cell.name for cell in eco.each_cell() if cell.cell_index() != top_eco.cell_index()}
    if names_base != names_eco:
        faults.append(f"child cells differ: {sorted(names_base ^ names_eco)[:5]}")
    layers = {}
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    for name in sorted(names_base & names_eco):
        cell_base = base.cell(name)
        cell_eco = eco.cell(name)
        for key in layers:
            index_base = base.find_layer(key[0], key[1])
            index_eco = eco.find_layer(key[0], key[1])
            region_base = db.Region(cell_base.shapes(index_base)) if index_base is not None else db.Region()
            region_eco = db.Region(cell_eco.shapes(index_eco)) if index_eco is not None else db.Region()
            if not (region_base ^ region_eco).is_empty():
                faults.append(f"cell {name} differs on layer {key[0]}/{key[1]}")
                break

    # Via cells hold routing layers alone and no instance; every other
    # child cell (standard cells, fill, macros) must keep its instances.
    def via_cells(layout):
        found = set()
        for cell in layout.each_cell():
            if cell.child_instances() > 0:
                continue
            used = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
            if used and all(is_routing(names.get((info.layer, info.datatype), "")) for info in used):
                found.add(cell.cell_index())
        return found

    vias_base = via_cells(base)
    vias_eco = via_cells(eco)

    def instances(layout, top, vias):
        found = []
        for instance in top.each_inst():
            if instance.cell_index in vias:
                continue
            found.append((layout.cell(instance.cell_index).name, str(instance.trans)))
        return sorted(found)

    inst_base = instances(base, top_base, vias_base)
    inst_eco = instances(eco, top_eco, vias_eco)
    if inst_base != inst_eco:
        faults.append(f"cell instances differ: {len(inst_base)} in the base, {len(inst_eco)} in the ECO")

    # each layer: the top cell's own shapes and its vias, flattened
    def layer_region(layout, top, vias, key):
        index = layout.find_layer(key[0], key[1])
        if index is None:
            return db.Region()
        iterator = top.begin_shapes_rec(index)
        others = [cell.cell_index() for cell in layout.each_cell()
                  if cell.cell_index() not in vias and cell.cell_index() != top.cell_index()]
        iterator.unselect_cells(others)
        return db.Region(iterator)

    lines = []
    for key in sorted(layers):
        difference = layer_region(base, top_base, vias_base, key) ^ layer_region(eco, top_eco, vias_eco, key)
        if difference.is_empty():
            continue
        name = names.get(key, "unnamed")
        area = difference.area() * base.dbu * base.dbu
        lines.append(f"{key[0]}/{key[1]} {name}: {difference.count()} shapes differ, {area:.3f} um2")
        if not is_routing(name):
            faults.append(f"layer {key[0]}/{key[1]} differs and is not a routing layer")
        elif allowed is not None and name.split()[0] not in allowed:
            faults.append(f"layer {key[0]}/{key[1]} {name} differs and is not an allowed mask "
                          f"({' '.join(sorted(allowed))})")
    masks = sorted({line.split()[1] for line in lines}, key=lambda m: (m[0], int(m[1:])) if m[1:].isdigit() else (m, 0))
    report = [f"eco_masks: {len(lines)} layers differ between {args.base} and {args.eco}; masks: {' '.join(masks) or 'none'}"
              + ("" if allowed is None else f"; allowed: {' '.join(sorted(allowed))}")] + lines
    report += [f"FAULT {fault}" for fault in faults]
    open(args.out, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
