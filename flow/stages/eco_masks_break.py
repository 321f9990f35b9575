#!/usr/bin/env python3
"""Broken copy for the mask check: the ECO's GDS with the first standard-cell
instance of the top cell moved by one site (54 nm), a front-end change that
the check must refuse. Run with a Python that has the klayout module."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        instance.transform(db.Trans(db.Point(int(round(0.054 / layout.dbu)), 0)))
        print(f"eco_masks_break: moved {cell.name} by one site")
        break
layout.write(args.out)
