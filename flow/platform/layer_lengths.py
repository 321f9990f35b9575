"""Routed length of each signal and clock net on each layer, and its via count,
from a routed DEF, into a table for fit_rc.py. Runs in OpenROAD's Python:
openroad -python -exit layer_lengths.py (paths in LENGTHS_TECH_LEF, LENGTHS_LEFS,
LENGTHS_DEF, LENGTHS_OUTPUT)."""

import os
import sys

import odb
from openroad import Design, Tech


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"layer_lengths: variable {name} is not set")
    return value


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"layer_lengths: cannot read {path}")
    return path


tech = Tech()
tech.readLef(readable(setting("LENGTHS_TECH_LEF")))
for lef in setting("LENGTHS_LEFS").split():
    tech.readLef(readable(lef))
design = Design(tech)
design.readDef(readable(setting("LENGTHS_DEF")))
block = design.getBlock()
if block is None:
    sys.exit("layer_lengths: the DEF holds no design")
units = block.getDbUnitsPerMicron()
layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]

# Segments by layer
# A segment's box runs half a width past each of its points, so its length
# is the long side less the short one.
output = setting("LENGTHS_OUTPUT")
written = 0
with open(output + ".tmp", "w") as out:
    out.write("\t".join(["net", "type", "vias"] + layers) + "\n")
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(layers, 0.0)
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    vias += 1
                    continue
                width = box.getDX()
                height = box.getDY()
                lengths[shape.layer.getName()] += (max(width, height) - min(width, height)) / units
        written += 1
        out.write("\t".join([net.getName(), kind, str(vias)] + [f"{lengths[name]:.3f}" for name in layers]) + "\n")
if written == 0:
    sys.exit(f"layer_lengths: no routed net in {setting('LENGTHS_DEF')}")
os.replace(output + ".tmp", output)
print(f"layer_lengths: {written} nets into {output}")
