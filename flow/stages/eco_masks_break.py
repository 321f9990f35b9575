#!/usr/bin/env python3
"""Broken copies for the mask check. By default: the ECO's GDS with the first
standard-cell instance of the top cell moved by one site (54 nm), a
front-end change that the check must refuse. With --layer NAME: the first
shape of the top cell on that mask (drawing purpose, from the kit's layer
properties) moved by 36 nm, a change on a mask that the ECO may not touch.
Run with a Python that has the klayout module."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--layer", default=None, help="mask name, such as M5")
parser.add_argument("--lyp", default=None, help="the kit's layer properties, with --layer")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if args.layer is None:
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            instance.transform(db.Trans(db.Point(int(round(0.054 / layout.dbu)), 0)))
            print(f"eco_masks_break: moved {cell.name} by one site")
            break
else:
    if args.lyp is None:
        sys.exit("eco_masks_break: --layer needs --lyp")
    keys = [(int(l), int(d)) for l, d, name, purpose in
            re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", open(args.lyp).read())
            if name == args.layer and purpose == "drawing"]
    if not keys:
        sys.exit(f"eco_masks_break: no drawing layer {args.layer} in {args.lyp}")
    index = layout.find_layer(*keys[0])
    shapes = top.shapes(index) if index is not None else None
    if shapes is None or shapes.is_empty():
        sys.exit(f"eco_masks_break: the top cell has no shape on {args.layer}")
    shape = next(iter(shapes.each()))
    shape.transform(db.Trans(db.Point(int(round(0.036 / layout.dbu)), 0)))
    print(f"eco_masks_break: moved one {args.layer} shape of the top cell by 36 nm")
layout.write(args.out)
