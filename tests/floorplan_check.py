#!/usr/bin/env python3
"""Holds the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "reports"))

import layout_db  # noqa: E402

RING_MASTER = "fakeram7_128x64"
CHANNEL_MIN_UM = 20.0
SCAN_EN_FANOUT_MAX = 64
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
CORE_CHAINS = 7
HOST_CHAINS = 1

READ_PORTS = ("m_axi_ar", "m_axi_r")
WRITE_PORTS = ("m_axi_aw", "m_axi_w", "m_axi_b")
WEST_PORTS = ("s_axis_pt_", "ahb_", "irq", "rst_n", "hresetn", "clk_core", "hclk",
              "scan_en", "test_mode", "scan_in", "scan_out")
SOUTH_PORTS = ("m_axis_fg_", "m_axis_box_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def make_settings(path):
    """NAME = value lines of a makefile."""
    settings = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise layout_db.LayoutReadError(f"cannot read {path}: {error}") from error
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+|override\s+export\s+)?([A-Z_0-9]+)\s*([:?+]?)=\s*(.*?)\s*$", line)
        if match:
            name, kind, value = match.groups()
            if kind == "+" and name in settings:
                settings[name] += " " + value
            else:
                settings.setdefault(name, value)
    return settings


def lef_files(platform):
    folder = platform / "lef"
    files = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    files += [folder / "fakeram7_128x64.lef", folder / "fakeregfile_128x64.lef"]
    return files


def is_physical(master):
    return master.kind.startswith("CORE WELLTAP") or master.kind.startswith("ENDCAP")


def core_l_area(design, notch):
    xs = [row[0] for row in design.rows] + [row[0] + row[2] for row in design.rows]
    ys = [row[1] for row in design.rows]
    row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
    core = (min(xs), min(ys), max(xs), max(ys) + row_height)
    box = (core[2] - core[0]) * (core[3] - core[1])
    cut = (notch[2] - notch[0]) * (notch[3] - notch[1])
    return box - cut


def utilization(design, masters, notch):
    area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if not is_physical(master):
            area += master.area
    return 100.0 * area / core_l_area(design, notch)


def connectivity(design, masters):
    """Pins of each instance, and the driver of each net."""
    pins = {}
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            pins.setdefault(instance, {})[pin] = net
            master = masters[design.components[instance].master]
            if master.pins.get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    return pins, drivers


def through_buffers(design, pins, drivers, net):
    """Source of a net behind buffers and inverters: ('PIN', port) or (instance, pin)."""
    for _ in range(1000):
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return driver
        master = design.components[driver[0]].master
        if REPEATER.match(master):
            net = pins[driver[0]].get("A")
            continue
        return driver
    return None


def clock_of(design, pins, drivers, instance):
    net = pins.get(instance, {}).get("CLK")
    for _ in range(1000):
        source = through_buffers(design, pins, drivers, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        if design.components[source[0]].master.startswith("ICG"):
            net = pins[source[0]].get("CLK")
            continue
        return None
    return None


def loads(design, net):
    return [(instance, pin) for instance, pin in design.nets.get(net, []) if instance != "PIN"]


def check_utilization(results, floorplan, placed, masters, notch, settings):
    target = float(settings["CORE_UTILIZATION"])
    start = utilization(floorplan, masters, notch)
    results.check("utilization", abs(start - target) <= 1.0,
                  f"netlist cells and macros fill {start:.2f}% of the L's core at the floorplan (target {target:.0f}%)")
    end = utilization(placed, masters, notch)
    results.check("utilization_placed", end >= start,
                  f"{end:.2f}% of the L's core after placement, taps aside")


def check_notch(results, design, masters, notch, layers, settings):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    fraction = float(settings["NOTCH_FRACTION"])
    corner = abs(notch[2] - die[2]) < 0.01 and abs(notch[3] - die[3]) < 0.01
    share_x = (notch[2] - notch[0]) / width
    share_y = (notch[3] - notch[1]) / height
    results.check("notch_shape", corner and abs(share_x - fraction) < 0.01 and abs(share_y - fraction) < 0.01,
                  f"north-east notch {share_x:.3f} W x {share_y:.3f} H of a {width:.2f} x {height:.2f} um die")
    missing = sorted((SIGNAL_LAYERS | {"M8", "M9"}) - layers)
    results.check("notch_routing_blockage", not missing, f"blocked on {len(layers)} layers, missing {missing or 'none'}")
    covered = any(box[0] <= notch[0] and box[1] <= notch[1] and box[2] >= notch[2] and box[3] >= notch[3]
                  for box in design.placement_blockages)
    results.check("notch_placement_blockage", covered, "placement blockage over the notch")

    cells = [name for name, component in design.components.items()
             if component.x is not None
             and layout_db.overlaps(layout_db.placed_box(component, masters[component.master]), notch)]
    results.check("notch_cells", not cells, f"{len(cells)} cells in the notch{', such as ' + cells[0] if cells else ''}")
    pins = [name for name, pin in design.pins.items() if pin["box"] and layout_db.overlaps(pin["box"], notch)]
    results.check("notch_pins", not pins, f"{len(pins)} pins in the notch{', such as ' + pins[0] if pins else ''}")
    straps = [shape for shapes in design.special.values() for shape in shapes
              if layout_db.overlaps(shape[1:], notch)]
    results.check("notch_grid", not straps, f"{len(straps)} power shapes in the notch")
    rows = [row for row in design.rows
            if layout_db.overlaps((row[0], row[1], row[0] + row[2], row[1] + 0.27), notch)]
    results.check("notch_rows", not rows, f"{len(rows)} rows reach into the notch")


def check_pins(results, design, notch):
    die = design.die
    misplaced = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        box = pin["box"]
        if box is None:
            misplaced.append(f"{name} unplaced")
            continue
        if name.startswith(READ_PORTS) and not name.startswith(WRITE_PORTS):
            good = notch[0] - 1.0 <= box[2] <= notch[0] and box[1] >= notch[1]
            side = "the notch's vertical edge"
        elif name.startswith(WRITE_PORTS):
            good = notch[1] - 1.0 <= box[3] <= notch[1] and box[0] >= notch[0]
            side = "the notch's horizontal edge"
        elif name.startswith(WEST_PORTS):
            good = abs(box[0] - die[0]) < 0.01
            side = "the west edge"
        elif name.startswith(SOUTH_PORTS):
            good = abs(box[1] - die[1]) < 0.01
            side = "the south edge"
        else:
            good, side = False, "no edge"
        if not good:
            misplaced.append(f"{name} off {side}")
    results.check("pin_sides", not misplaced,
                  f"{len(misplaced)} of {len(design.pins)} pins off their edge{': ' + ', '.join(misplaced[:3]) if misplaced else ''}")
    power = {name: pin["layers"] for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    good = set(power) >= {"VDD", "VSS"} and all(layers == {"M9"} for layers in power.values())
    results.check("supply_pins", good, f"supply pins {', '.join(f'{net} on {sorted(layers)}' for net, layers in sorted(power.items()))}")


def facing_gap(box, side, obstacles, die):
    """Free width in front of the edge SIDE of BOX, up to another macro, the notch or the die."""
    if side == "E":
        gap = die[2] - box[2]
        for other in obstacles:
            if other is not box and other[1] < box[3] and box[1] < other[3] and other[0] >= box[2] - 0.001:
                gap = min(gap, other[0] - box[2])
    elif side == "W":
        gap = box[0] - die[0]
        for other in obstacles:
            if other is not box and other[1] < box[3] and box[1] < other[3] and other[2] <= box[0] + 0.001:
                gap = min(gap, box[0] - other[2])
    else:
        return 0.0
    return gap


def check_macros(results, design, masters, notch, settings):
    macros = {name: component for name, component in design.components.items()
              if masters[component.master].kind.startswith("BLOCK")}
    unfixed = [name for name, component in macros.items() if component.status not in ("FIXED", "FIRM", "COVER")]
    results.check("macros_fixed", len(macros) == 11 and not unfixed, f"{len(macros)} macros, {len(unfixed)} not fixed")
    boxes = {name: layout_db.placed_box(component, masters[component.master]) for name, component in macros.items()}
    obstacles = list(boxes.values()) + [notch]
    faults = []
    for name, component in macros.items():
        side = layout_db.rotate_side(masters[component.master].signal_pin_side(), component.orient)
        gap = facing_gap(boxes[name], side, obstacles, design.die)
        if gap < CHANNEL_MIN_UM:
            faults.append(f"{name} ({component.orient}) pins {side} face {gap:.1f} um")
    results.check("macro_pins_face_channels", not faults,
                  f"every macro's pin edge faces {CHANNEL_MIN_UM:.0f} um or more{': ' + '; '.join(faults[:3]) if faults else ''}")

    ring = {name: boxes[name] for name, component in macros.items()
            if component.master == RING_MASTER and re.search(r"u_ring\.u_ring_ram\\?\[\d+\\?\]", name)}
    sides = {name: layout_db.rotate_side(masters[macros[name].master].signal_pin_side(), macros[name].orient)
             for name in ring}
    margin = float(settings["CORE_MARGIN"]) + 0.5
    group_a = [name for name, box in ring.items() if box[2] <= notch[0] + 0.001 and box[3] > notch[1]]
    group_b = [name for name, box in ring.items() if box[0] >= notch[0] - margin - 0.001 and box[3] <= notch[1] + 0.001]
    good = len(ring) == 8 and len(group_a) == 4 and len(group_b) == 4
    detail = f"{len(ring)} ring macros, {len(group_a)} along the notch's vertical edge, {len(group_b)} under its horizontal edge"
    # Group A's columns face each other; group B's both face west, to the
    # inner corner and to the channel between them
    wanted = {"A": ("E", "W"), "B": ("W", "W")}
    for label, group in (("A", group_a), ("B", group_b)):
        columns = sorted({round(ring[name][0], 3) for name in group})
        if len(columns) != 2:
            good = False
            detail += f"; group {label} in {len(columns)} columns"
            continue
        west, east = wanted[label]
        facing = all(sides[name] == (west if round(ring[name][0], 3) == columns[0] else east) for name in group)
        if not facing:
            good = False
            detail += f"; group {label}'s pin edges face the wrong way"
    group_a = [ring[name] for name in group_a]
    group_b = [ring[name] for name in group_b]
    if group_a:
        good = good and notch[0] - max(box[2] for box in group_a) <= margin
    if group_b:
        good = good and notch[1] - max(box[3] for box in group_b) <= margin
    results.check("ring_groups", good, detail)


def check_scan(results, design, masters):
    pins, drivers = connectivity(design, masters)
    flops = {name for name, component in design.components.items() if component.master.startswith("SDF")}
    plain = [name for name, component in design.components.items()
             if re.match(r"^(DFF|ASYNC|DHL|DLL)", component.master)]
    results.check("scan_flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")

    clocks = {name: clock_of(design, pins, drivers, name) for name in flops}
    seen = set()
    faults = []
    lengths = []
    for index in range(CORE_CHAINS + HOST_CHAINS):
        clock = "clk_core" if index < CORE_CHAINS else "hclk"
        chain = []
        net = design.pins.get(f"scan_in[{index}]", {}).get("net")
        ended = False
        while net is not None and not ended and len(chain) <= len(flops):
            # The next stage: the scan input or scan_out behind this net's buffers
            stages = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN" and pin == f"scan_out[{index}]":
                        stages.append(("PIN", pin))
                    elif instance in flops and pin == "SI":
                        stages.append((instance, pin))
                    elif instance != "PIN" and pin == "A" and REPEATER.match(design.components[instance].master):
                        frontier.append(pins[instance].get("Y"))
            if len(stages) != 1:
                faults.append(f"chain {index} has {len(stages)} next stages after {chain[-1] if chain else 'its port'}")
                break
            if stages[0][0] == "PIN":
                ended = True
            else:
                chain.append(stages[0][0])
                net = pins[stages[0][0]].get("QN")
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        wrong = [flop for flop in chain if clocks.get(flop) != clock]
        if wrong:
            faults.append(f"chain {index} has {len(wrong)} flops off {clock}, such as {wrong[0]}")
        repeated = seen.intersection(chain)
        if repeated:
            faults.append(f"chain {index} repeats {len(repeated)} flops")
        seen.update(chain)
        if chain:
            last = chain[-1]
            source = through_buffers(design, pins, drivers, pins[last].get("D"))
            synchroniser = source is not None and (
                (source[0] == "PIN" and source[1] not in ("scan_en", "test_mode"))
                or (source[0] in clocks and clocks[source[0]] != clocks.get(last)))
            if synchroniser:
                faults.append(f"chain {index} ends on a synchroniser's first stage, {last}")
        lengths.append(len(chain))
    left = len(flops) - len(seen)
    results.check("scan_chains", not faults and left == 0,
                  f"{CORE_CHAINS + HOST_CHAINS} chains of {lengths} flops, {left} flops on no chain"
                  f"{'; ' + '; '.join(faults[:3]) if faults else ''}")

    gates = [name for name, component in design.components.items() if component.master.startswith("ICG")]
    off = [name for name in gates
           if through_buffers(design, pins, drivers, pins[name].get("SE")) != ("PIN", "scan_en")]
    results.check("clock_gate_scan_enable", not off, f"{len(gates)} clock gates, {len(off)} with SE off scan_en")

    # Through buffers and inverter pairs; an SE pin behind an odd number of
    # inverters would shift in functional mode
    port_net = design.pins["scan_en"]["net"]
    tree = [(port_net, 0)]
    widest = 0
    enables = 0
    inverted = 0
    while tree:
        net, inversions = tree.pop()
        sinks = loads(design, net)
        widest = max(widest, len(sinks))
        for instance, pin in sinks:
            master = design.components[instance].master
            if pin == "A" and REPEATER.match(master):
                tree.append((pins[instance].get("Y"), inversions + bool(INVERTER.match(master))))
            elif pin == "SE":
                enables += 1
                inverted += inversions % 2
    port_loads = len(loads(design, port_net))
    expected = len(flops) + len(gates)
    results.check("scan_enable_tree", port_loads <= SCAN_EN_FANOUT_MAX and enables == expected and inverted == 0,
                  f"scan_en's port drives {port_loads} loads (limit {SCAN_EN_FANOUT_MAX}); its buffer tree reaches "
                  f"{enables} of {expected} SE pins, {inverted} inverted, at most {widest} on one net")


def check_layers(results, design, platform_settings, platform, dont_use):
    top = platform_settings.get("MAX_ROUTING_LAYER", "")
    bottom = platform_settings.get("MIN_ROUTING_LAYER", "")
    results.check("routing_layers_setting", top == "M7" and bottom in SIGNAL_LAYERS,
                  f"platform copy routes signals on {bottom} to {top}")
    signal_pins = {pin["layer"] for pin in design.pins.values() if pin["use"] == "SIGNAL"}
    wires = design.wire_layers
    results.check("signal_layers", signal_pins <= SIGNAL_LAYERS and wires <= SIGNAL_LAYERS,
                  f"signal pins on {sorted(signal_pins)}, signal wires on {sorted(wires) or 'none yet'}")
    mesh = {shape[0] for shapes in design.special.values() for shape in shapes}
    results.check("power_mesh_layers", {"M8", "M9"} <= mesh, f"grid on {sorted(mesh)}")
    rc = (platform / "setRC.tcl").read_text() if (platform / "setRC.tcl").exists() else ""
    results.check("mesh_layer_rc", all(re.search(rf"set_layer_rc -layer {layer} -resistance", rc) for layer in ("M8", "M9")),
                  "M8 and M9 have a resistance in the platform copy")
    # The list in force is the flow's one list (flow/config.mk), as make passes it.
    barred = set(dont_use.split())
    wanted = ["DFFHQx4_ASAP7*", "DFFLQx4_ASAP7*", "DFFASRHQN*_ASAP7*"]
    results.check("dont_use_setting", all(cell in barred for cell in wanted),
                  f"flops without a scan twin barred in the list in force: "
                  f"{', '.join(cell for cell in wanted if cell in barred) or 'none'} of {', '.join(wanted)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default=str(ROOT / "build" / "layout"), help="folder of the layout stages")
    parser.add_argument("--platform", default=str(ROOT / "build" / "platform" / "asap7"), help="platform copy")
    parser.add_argument("--placed", default="3_place.def", help="placed DEF in the layout folder")
    parser.add_argument("--dont-use", required=True, help="the flow's don't-use list in force (DONT_USE_CELLS)")
    arguments = parser.parse_args()

    layout = pathlib.Path(arguments.layout)
    platform = pathlib.Path(arguments.platform)
    results = Results()
    try:
        settings = make_settings(ROOT / "flow" / "layout.mk")
        platform_settings = make_settings(platform / "config.mk")
        masters = layout_db.read_lef(lef_files(platform))
        floorplan = layout_db.read_def(layout / "2_floorplan.def")
        placed = layout_db.read_def(layout / arguments.placed)
        notch, layers = layout_db.notch_from(placed)
        unknown = sorted({component.master for component in placed.components.values()} - set(masters))
        if unknown:
            raise layout_db.LayoutReadError(f"cells without LEF: {', '.join(unknown[:5])}")
    except (layout_db.LayoutReadError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        return 1

    check_utilization(results, floorplan, placed, masters, notch, settings)
    check_notch(results, placed, masters, notch, layers, settings)
    check_pins(results, placed, notch)
    check_macros(results, placed, masters, notch, settings)
    check_scan(results, placed, masters)
    check_layers(results, placed, platform_settings, platform, arguments.dont_use)
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
