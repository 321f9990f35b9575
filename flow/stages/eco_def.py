#!/usr/bin/env python3
"""DEF steps of a metal-only ECO's routing.

hold:   the cut DEF with every net but those to route moved to SPECIALNETS,
        its wiring as special wires (each wire at its layer's width, extended
        by half of it as regular wires are; vias; patches as rectangles), so
        that a router holds it fixed. Left to route: the changed nets that
        gained a pin, with their kept wiring, the nets that the cut parted, and
        the new nets.
shift:  a broken copy for the splice check: one other net's wire moved.
The splice and its check are eco_wires.py's.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402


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


def pins_of(entry):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0]))


def hold(args):
    text = open(args.def_file).read()
    changed = read_changed(args.changed)
    widths = layer_widths(args.lef)
    nets = section(text, "NETS")
    order, items = entries(nets.group(2))
    missing = changed - set(items)
    if missing:
        fail(f"changed nets not in the DEF: {sorted(missing)[:5]}")
    # Routed: the changed nets that gained a pin, and the new nets. A net
    # that only lost pins is complete after its cut, and is held.
    _, base_items = entries(section(open(args.base).read(), "NETS").group(2))
    routed = {name for name in changed
              if name not in base_items or pins_of(items[name]) - pins_of(base_items[name])}
    # and the nets whose cut parted them, for the router to join again
    routed |= {line.strip() for line in open(args.rejoin) if line.strip()}
    open(args.routed_list, "w").write("\n".join(sorted(routed)) + "\n")
    # A routed net keeps its wiring on ECO_WIRE_TOP_LAYER and below as FIXED
    # wires of its own, which the router joins and does not move; the
    # wiring above goes to a held special net of its own name, which the
    # router can neither join nor move, so that no branch lands above.
    geometry = eco_wires.Geometry(eco_wires.lef_layers(eco_wires.read_lef_text(args.lef)),
                                  {**eco_wires.lef_vias(eco_wires.read_lef_text(args.lef), eco_wires.def_units(text)),
                                   **eco_wires.def_vias(text)}, eco_wires.def_units(text))
    top_rank = eco_wires.layer_rank(args.top_layer)
    kept = []
    uppers = []
    for number, name in enumerate(sorted(routed, key=order.index)):
        head = eco_wires.wiring_statements(items[name])[0].rstrip()
        if args.split_upper:
            low, high = eco_wires.split_low_high(geometry, items[name], top_rank)
        else:
            low, high = [statement.text for statement in eco_wires.wiring_statements(items[name])[1]], []
        text_low = head + (f"\n      + {args.kept_type} " + "\n      NEW ".join(low) if low else "") + " ;"
        kept.append(text_low)
        if high:
            upper = f"- eco_hold_{number} + USE SIGNAL\n      + ROUTED " + "\n      NEW ".join(high) + " ;"
            uppers.append(special_wiring(f"eco_hold_{number}", upper, widths))
    held = [special_wiring(name, items[name], widths) for name in order if name not in routed] + uppers
    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + text[nets.end():]
    special = section(text, "SPECIALNETS")
    count = int(special.group(1)) + len(held)
    body = special.group(2).rstrip("\n") + "\n" + "\n".join(held) + "\n"
    text = text[:special.start()] + f"SPECIALNETS {count} ;\n" + body + "END SPECIALNETS\n" + text[special.end():]
    # Die-wide blockages on the cut layers above the ECO's wires: the router
    # keeps every layer in its view, so that wiring above counts for the
    # nets' connection, but can place no via there, so no branch lands above.
    if args.block_layers:
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            fail("no DIEAREA of two points")
        x1, y1, x2, y2 = die.groups()
        rows = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;" for layer in args.block_layers.split()]
        blockages = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
        if blockages:
            count = int(blockages.group(1)) + len(rows)
            text = text[:blockages.start()] + f"BLOCKAGES {count} ;\n" + "\n".join(rows) + "\n" + text[blockages.end():]
        else:
            end = text.index("\nEND DESIGN")
            text = text[:end] + f"\nBLOCKAGES {len(rows)} ;\n" + "\n".join(rows) + "\nEND BLOCKAGES" + text[end:]
    open(args.out, "w").write(text)
    print(f"eco_def hold: {len(held)} nets held as special wires ({len(changed) - len(routed)} of them changed and cut only, "
          f"{len(uppers)} the upper wiring of routed nets), {len(kept)} changed nets left to route")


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
    step.add_argument("--base", required=True, help="the base's final DEF, for the pins each net had")
    step.add_argument("--rejoin", required=True, help="nets that the cut parted (eco_wires.py cut)")
    step.add_argument("--top-layer", default="M4", help="top layer of the ECO's wires")
    step.add_argument("--split-upper", type=int, default=1, help="1: the wiring above the top layer held apart")
    step.add_argument("--block-layers", default="", help="layers blocked over the whole die, such as V4")
    step.add_argument("--kept-type", default="FIXED", choices=["FIXED", "ROUTED"],
                      help="wiring type of a routed net's kept wiring in the scratch DEF")
    step.add_argument("--routed-list", required=True, help="written: the nets left to route")
    step.add_argument("--out", required=True)
    step = sub.add_parser("shift")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--changed", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "shift": shift}[args.step](args)


if __name__ == "__main__":
    main()
