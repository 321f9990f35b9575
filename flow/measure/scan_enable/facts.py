"""Facts of each signal net of one DEF, for the scan-enable study
(runs/scan-enable-study.rst): scan-enable tree level, driver, loads by pin,
share of loads on M2 pin bars, pin places; with STUDY_ROUTED=1 also routed
length per layer, vias, other nets' wire on the next tracks, and other nets'
wire density around the net. Runs in OpenROAD's Python:
openroad -python -exit facts.py, with STUDY_TECH_LEF, STUDY_LEFS, STUDY_DEF,
STUDY_OUT (JSON) and STUDY_ROUTED (0 or 1)."""

import collections
import json
import os
import sys

import odb
from openroad import Design, Tech

BIN_UM = 5.0


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"facts: variable {name} is not set")
    return value


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"facts: cannot read {path}")
    return path


tech = Tech()
tech.readLef(readable(setting("STUDY_TECH_LEF")))
for lef in setting("STUDY_LEFS").split():
    tech.readLef(readable(lef))
design = Design(tech)
design.readDef(readable(setting("STUDY_DEF")))
block = design.getBlock()
if block is None:
    sys.exit("facts: the DEF holds no design")
units = block.getDbUnitsPerMicron()
routed = setting("STUDY_ROUTED") == "1"
routing_layers = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]


def m2_pin(mterm):
    """Whether the pin has a shape on M2 (a pin bar that routes can land on)."""
    for pin in mterm.getMPins():
        for box in pin.getGeometry():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2":
                return True
    return False


def repeater(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getName().startswith(("BUFx", "INVx", "HB"))


# Scan-enable tree: from the port through buffers and inverters
tree = {}
port = block.findBTerm("scan_en")
if port is None or port.getNet() is None:
    sys.exit("facts: no scan_en port net")
frontier = [(port.getNet(), 0)]
while frontier:
    net, level = frontier.pop()
    if net is None or net.getName() in tree:
        continue
    tree[net.getName()] = level
    for iterm in net.getITerms():
        if iterm.isInputSignal() and repeater(iterm.getInst()):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    frontier.append((output.getNet(), level + 1))


def place(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / units, y / units


# Wire shapes of every net, by layer and track, and wire per 5 um bin
tracks = collections.defaultdict(list)
density = collections.defaultdict(float)
own_segments = collections.defaultdict(list)
layer_lengths = {}
via_counts = {}
if routed:
    bin_dbu = BIN_UM * units
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        name = net.getName()
        lengths = collections.defaultdict(float)
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    vias += 1
                    continue
                layer = shape.layer.getName()
                dx, dy = box.getDX(), box.getDY()
                # a segment's box runs half a width past each end
                if dx >= dy:
                    track, low, high = (box.yMin() + box.yMax()) // 2, box.xMin() + dy // 2, box.xMax() - dy // 2
                else:
                    track, low, high = (box.xMin() + box.xMax()) // 2, box.yMin() + dx // 2, box.yMax() - dx // 2
                if high <= low:
                    continue
                length = (high - low) / units
                lengths[layer] += length
                tracks[(layer, track)].append((low, high, name))
                cell = (layer, (box.xMin() + box.xMax()) // 2 // bin_dbu, (box.yMin() + box.yMax()) // 2 // bin_dbu)
                density[cell] += length
                own_segments[name].append((layer, track, low, high, cell, length))
        layer_lengths[name] = dict(lengths)
        via_counts[name] = vias
pitches = {layer.getName(): layer.getPitch() for layer in routing_layers}


def neighbours(name):
    """Other nets' wire on the tracks one pitch either side, as a share of
    twice the net's length; other nets' wire per um2 on the same layer in the
    5 um bins that the net's wire crosses, weighted by its length there."""
    segments = own_segments.get(name, [])
    total = sum(segment[5] for segment in segments)
    if total == 0:
        return 0.0, 0.0
    beside = 0
    own_in_cell = collections.defaultdict(float)
    for segment in segments:
        own_in_cell[segment[4]] += segment[5]
    weighted = 0.0
    for layer, track, low, high, cell, length in segments:
        for other_track in (track - pitches[layer], track + pitches[layer]):
            covered = 0
            for a, b, other in tracks.get((layer, other_track), []):
                if other != name:
                    covered += max(0, min(high, b) - max(low, a))
            beside += min(high - low, covered)
        weighted += length * (density[cell] - own_in_cell[cell]) / (BIN_UM * BIN_UM)
    return beside / units / (2 * total), weighted / total


facts = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    driver, driver_master, driver_place = "", "", None
    loads = []
    pins = collections.Counter()
    m2_loads = 0
    for iterm in net.getITerms():
        x, y = place(iterm)
        name = f"{iterm.getInst().getName()}:{iterm.getMTerm().getName()}"
        if iterm.isOutputSignal():
            driver, driver_master, driver_place = name, iterm.getInst().getMaster().getName(), (x, y)
        else:
            loads.append((name, x, y))
            pins[iterm.getMTerm().getName()] += 1
            m2_loads += m2_pin(iterm.getMTerm())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units
        if bterm.getIoType() == "INPUT":
            driver, driver_master, driver_place = "PIN:" + bterm.getName(), "PORT", (x, y)
        else:
            loads.append(("PIN:" + bterm.getName(), x, y))
    if not loads:
        continue
    xs = [load[1] for load in loads] + ([driver_place[0]] if driver_place else [])
    ys = [load[2] for load in loads] + ([driver_place[1]] if driver_place else [])
    entry = {
        "tree_level": tree.get(net.getName(), -1),
        "driver": driver, "driver_master": driver_master, "driver_place": driver_place,
        "loads": len(loads), "se_loads": pins["SE"], "si_loads": pins["SI"],
        "m2_share": m2_loads / len(loads),
        "span_um": max(xs) - min(xs) + max(ys) - min(ys),
        "centroid": (sum(load[1] for load in loads) / len(loads), sum(load[2] for load in loads) / len(loads)),
        "pins": {load[0]: (load[1], load[2]) for load in loads},
    }
    if routed and net.getName() in layer_lengths:
        entry["layers"] = layer_lengths[net.getName()]
        entry["vias"] = via_counts[net.getName()]
        entry["beside_share"], entry["density"] = neighbours(net.getName())
    facts[net.getName()] = entry

output = setting("STUDY_OUT")
with open(output + ".tmp", "w") as out:
    json.dump(facts, out)
os.replace(output + ".tmp", output)
print(f"facts: {len(facts)} nets, {len(tree)} in the scan-enable tree, into {output}")
