#!/usr/bin/env python3
"""DEF steps of a metal-only ECO's routing.

hold:   the patched DEF with every net but the changed ones moved to
        SPECIALNETS, its wiring as special wires (each wire at its layer's
        width, extended by half of it as regular wires are; vias; patches as
        rectangles), so that a router holds it fixed and routes the changed
        nets alone.
splice: the patched DEF with the changed nets' wiring taken from the routed
        scratch DEF; then every other net must be, text for text, as in the
        base DEF, and every changed net of two pins or more must have wiring.
        Exits 1 otherwise, naming the nets.
shift:  a broken copy for the splice check: one other net's wire moved.
"""

import argparse
import re
import sys


def fail(message):
    print(f"eco_def: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    """Net entries in order, as {name: text}; each text from '- ' to ';'."""
    result = {}
    order = []
    for chunk in re.split(r"\n(?=\s*- )", body.strip("\n")):
        chunk = chunk.rstrip()
        if not chunk.strip():
            continue
        words = chunk.split()
        if words[0] != "-" or not chunk.endswith(";"):
            fail(f"unparsed net entry: {chunk[:80]}")
        name = words[1]
        if name in result:
            fail(f"net {name} twice")
        result[name] = chunk
        order.append(name)
    return order, result


def layer_widths(lef_path):
    widths = {}
    text = open(lef_path).read()
    units = 1000
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = round(float(width.group(1)) * units)
    if not widths:
        fail(f"no routing layer widths in {lef_path}")
    return widths


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*(-?\d+)?\s*\)")


def special_wiring(name, entry, widths):
    """The entry as a SPECIALNETS entry with the same pins and shapes."""
    head, _, wiring = entry[:-1].partition("+ ROUTED")
    head = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", head).rstrip()
    if not wiring.strip():
        return head + " ;"
    statements = re.split(r"\n\s*NEW\s+", wiring.strip())
    paths = []
    rects = []
    for statement in statements:
        words = statement.split()
        layer = words[0]
        if layer not in widths:
            fail(f"net {name}: layer {layer} has no width")
        width = widths[layer]
        rest = statement[len(layer):]
        rest = re.sub(r"\bTAPER(RULE\s+\S+)?\b", "", rest)
        if re.search(r"\b(VIRTUAL|MASK)\b", rest):
            fail(f"net {name}: VIRTUAL or MASK not handled: {statement}")
        points = []
        via = None
        rect = None
        x = y = None
        for token in re.finditer(r"\(\s*[-\d*]+\s+[-\d*]+\s*(-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\S+", rest):
            text = token.group(0)
            if text.startswith("("):
                px, py, ext = POINT.match(text).groups()
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y, int(ext) if ext is not None else width // 2))
            elif text.startswith("RECT"):
                dx1, dy1, dx2, dy2 = (int(token.group(i)) for i in range(2, 6))
                rect = (x + dx1, y + dy1, x + dx2, y + dy2)
            else:
                via = text
        if len(points) >= 2:
            paths.append(f"{layer} {width} " + " ".join(f"( {px} {py} {pe} )" for px, py, pe in points))
        if via is not None:
            if not points:
                fail(f"net {name}: via without a point: {statement}")
            px, py, _ = points[-1]
            paths.append(f"{layer} 0 ( {px} {py} ) {via}")
        if rect is not None:
            rects.append(f"+ RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
        if len(points) < 2 and via is None and rect is None:
            fail(f"net {name}: statement with no shape: {statement}")
    text = head
    if paths:
        text += "\n      + ROUTED " + "\n      NEW ".join(paths)
    for rect in rects:
        text += "\n      " + rect
    return text + " ;"


def read_changed(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return set(names)


def hold(args):
    text = open(args.def_file).read()
    changed = read_changed(args.changed)
    widths = layer_widths(args.lef)
    nets = section(text, "NETS")
    order, items = entries(nets.group(2))
    missing = changed - set(items)
    if missing:
        fail(f"changed nets not in the DEF: {sorted(missing)[:5]}")
    kept = [items[name] for name in order if name in changed]
    held = [special_wiring(name, items[name], widths) for name in order if name not in changed]
    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + text[nets.end():]
    special = section(text, "SPECIALNETS")
    count = int(special.group(1)) + len(held)
    body = special.group(2).rstrip("\n") + "\n" + "\n".join(held) + "\n"
    text = text[:special.start()] + f"SPECIALNETS {count} ;\n" + body + "END SPECIALNETS\n" + text[special.end():]
    open(args.out, "w").write(text)
    print(f"eco_def hold: {len(held)} nets held as special wires, {len(kept)} changed nets left to route")


def splice(args):
    patched = open(args.def_file).read()
    routed = open(args.routed).read()
    base = open(args.base).read()
    changed = read_changed(args.changed)
    nets = section(patched, "NETS")
    order, items = entries(nets.group(2))
    _, routed_items = entries(section(routed, "NETS").group(2))
    _, base_items = entries(section(base, "NETS").group(2))
    faults = []
    for name in sorted(changed):
        if name not in routed_items:
            faults.append(f"changed net {name} is not in the routed DEF")
            continue
        head_patched = items[name].split("+ ROUTED")[0].rstrip(" ;\n")
        head_routed = routed_items[name].split("+ ROUTED")[0].rstrip(" ;\n")
        if head_patched != head_routed:
            faults.append(f"changed net {name} has other pins in the routed DEF")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head_patched))
        if pins >= 2 and "+ ROUTED" not in routed_items[name]:
            faults.append(f"changed net {name} ({pins} pins) has no wiring")
        items[name] = routed_items[name]
    same = 0
    for name in order:
        if name in changed:
            continue
        if base_items.get(name) != items[name]:
            faults.append(f"net {name} differs from the base")
        else:
            same += 1
    for name in base_items:
        if name not in items:
            faults.append(f"net {name} of the base is gone")
    text = patched[:nets.start()] + f"NETS {len(order)} ;\n" + "\n".join(items[name] for name in order) \
        + "\nEND NETS\n" + patched[nets.end():]
    lines = [f"eco_def splice: {len(changed)} changed nets spliced, {same} other nets equal to the base, "
             f"{len(faults)} faults"]
    lines += [f"FAULT {fault}" for fault in faults]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:21]))
    if faults:
        sys.exit(1)
    open(args.out, "w").write(text)


def shift(args):
    """A broken copy for the splice check: the first net that is not changed
    and has wiring gets its first coordinate moved by 36 units (one M2
    track)."""
    text = open(args.def_file).read()
    changed = read_changed(args.changed)
    nets = section(text, "NETS")
    order, items = entries(nets.group(2))
    for name in order:
        if name in changed or "+ ROUTED" not in items[name]:
            continue
        head, _, wiring = items[name].partition("+ ROUTED")
        match = POINT.search(wiring)
        value = int(match.group(1)) + 36
        wiring = wiring[:match.start(1)] + str(value) + wiring[match.end(1):]
        items[name] = head + "+ ROUTED" + wiring
        break
    else:
        fail("no net to move")
    text = text[:nets.start()] + f"NETS {len(order)} ;\n" + "\n".join(items[n] for n in order) \
        + "\nEND NETS\n" + text[nets.end():]
    import os
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    open(args.out, "w").write(text)
    print(f"eco_def shift: net {name} moved in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("hold")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--changed", required=True)
    step.add_argument("--lef", required=True, help="technology LEF, for the layers' widths")
    step.add_argument("--out", required=True)
    step = sub.add_parser("splice")
    step.add_argument("--def", dest="def_file", required=True, help="patched DEF, changed nets unrouted")
    step.add_argument("--routed", required=True, help="scratch DEF after routing")
    step.add_argument("--base", required=True, help="the base's final DEF")
    step.add_argument("--changed", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--out", required=True)
    step = sub.add_parser("shift")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--changed", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "shift": shift}[args.step](args)


if __name__ == "__main__":
    main()
