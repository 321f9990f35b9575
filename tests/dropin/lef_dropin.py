#!/usr/bin/env python3
"""Drop-in check: a speed grade's LEF abstract against the base's. Fails on
any difference that would stop the grade from taking the base's slot in the
SoC.

Compared, one output line per item class (PASS/FAIL and a count, then at
most 20 differences):

- MACRO: name, CLASS, SIZE, ORIGIN, SYMMETRY, SITE, FOREIGN, and the file's
  UNITS DATABASE MICRONS. An absent ORIGIN is LEF's default 0 0; an absent
  SYMMETRY or SITE is none.
- PIN names: the set of pin names.
- PIN DIRECTION/USE: per pin in both, DIRECTION, USE and SHAPE.
- PIN PORT shapes: per pin in both, each PORT's LAYER line and RECT/POLYGON
  shapes, coordinates exact (shape and place). Ports compare as a multiset
  and shapes within a port as a set: the writer's order is not the SoC's
  concern.
- OBS: per layer, the set of shapes, exact. Exact comparison holds because
  the abstract writer blocks every occupied layer over the whole die
  (write_abstract_lef -bloat_occupied_layers, cut to the L by the abstract
  stage): wiring under the blockage does not reach the LEF, so two layouts
  of the same outline and layer use give the same rectangles. A layer
  blocked in one and not the other is a difference.
- M9 straps: per supply pin (USE POWER or GROUND), its shapes on M9: count,
  widths (the shorter side) and positions, exact.

Coordinates are compared as decimals (102.84 equals 102.840), never floats.

Exit 1 on any difference, on a missing or unreadable file, on a line the
parser does not know (inside or outside a MACRO), on a LEF without MACRO,
on a base without supply straps on M9, and on an item class with nothing to
compare. Exit 0 only when every class passes."""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MAX_LISTED = 20
STRAP_LAYER = "M9"
SUPPLY_USES = ("POWER", "GROUND")
# Statements that open or close a block stand alone on their line; every
# other statement runs to its ';', possibly over several lines.
BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END")


class LefError(Exception):
    """A LEF the check cannot read: the check fails, it never passes."""


# --- reading -----------------------------------------------------------------

def statements(path):
    """Logical statements as (line number, tokens), comments removed."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise LefError(f"{path}: cannot read ({error.strerror})")
    except UnicodeDecodeError as error:
        raise LefError(f"{path}: not UTF-8 text ({error})")
    pending, start = [], 0
    for number, line in enumerate(lines, 1):
        tokens = []
        for token in line.split():
            if token.startswith("#"):      # comment to the end of the line
                break
            tokens.append(token)
        if not tokens:
            continue
        if not pending:
            start = number
            if tokens[0] in BLOCK_WORDS:
                yield number, tokens
                continue
        pending += tokens
        if pending[-1] == ";" or pending[-1].endswith(";"):
            if pending[-1] != ";":          # "0.084;" written without a space
                pending[-1:] = [pending[-1][:-1], ";"]
            yield start, pending
            pending = []
    if pending:
        raise LefError(f"{path}:{start}: statement without ';' at the end of the file")


def number(path, line, text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"{path}:{line}: '{text}' is not a number")
    if not value.is_finite():
        raise LefError(f"{path}:{line}: '{text}' is not a number")
    # one spelling per value: 102.840 and 102.84 compare equal
    return format(value.normalize(), "f")


def shape(path, line, tokens):
    """RECT or POLYGON [MASK n] coordinates ; as a hashable tuple."""
    kind, rest = tokens[0], tokens[1:-1]
    mask = ""
    if rest[:1] == ["MASK"] and len(rest) > 1:
        mask, rest = rest[1], rest[2:]
    values = [number(path, line, v) for v in rest]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"{path}:{line}: RECT needs 4 coordinates: {' '.join(tokens)}")
        x = sorted(values[0::2], key=Decimal)
        y = sorted(values[1::2], key=Decimal)
        return ("RECT", mask, (x[0], y[0], x[1], y[1]))
    if len(values) < 6 or len(values) % 2:
        raise LefError(f"{path}:{line}: POLYGON needs 3 or more points: {' '.join(tokens)}")
    return ("POLYGON", mask, tuple(values))


def new_macro(name):
    return {"name": name, "CLASS": None, "SIZE": None, "ORIGIN": ("0", "0"), "SYMMETRY": (),
            "SITE": None, "FOREIGN": None, "pins": {}, "obs": {}}


def parse(path):
    """The LEF as {"units": ..., "macros": {name: macro}}; LefError on any
    statement it does not know, so that nothing unread can pass."""
    lef = {"units": None, "macros": {}}
    context = ["top"]
    macro = pin = port = None
    layer = None

    def unknown(line, tokens):
        raise LefError(f"{path}:{line}: unparsed in {context[-1]}: {' '.join(tokens)}")

    for line, tokens in statements(path):
        word, where = tokens[0], context[-1]
        if where == "top":
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and tokens[-1] == ";":
                continue
            if tokens == ["UNITS"]:
                context.append("units")
            elif word == "MACRO" and len(tokens) == 2:
                if tokens[1] in lef["macros"]:
                    raise LefError(f"{path}:{line}: MACRO {tokens[1]} twice")
                macro = lef["macros"][tokens[1]] = new_macro(tokens[1])
                context.append("macro")
            elif tokens == ["END", "LIBRARY"]:
                context.append("ended")
            else:
                unknown(line, tokens)
        elif where == "units":
            if tokens == ["END", "UNITS"]:
                context.pop()
            elif tokens[:2] == ["DATABASE", "MICRONS"] and len(tokens) == 4:
                lef["units"] = number(path, line, tokens[2])
            elif len(tokens) == 4 and tokens[-1] == ";":
                number(path, line, tokens[2])      # other units: read, not compared
            else:
                unknown(line, tokens)
        elif where == "macro":
            if word == "END" and len(tokens) == 2:
                if tokens[1] != macro["name"]:
                    raise LefError(f"{path}:{line}: END {tokens[1]} closes MACRO {macro['name']}")
                context.pop()
            elif word == "CLASS" and tokens[-1] == ";" and len(tokens) in (3, 4):
                macro["CLASS"] = tuple(tokens[1:-1])
            elif word == "SIZE" and len(tokens) == 5 and tokens[2] == "BY":
                macro["SIZE"] = (number(path, line, tokens[1]), number(path, line, tokens[3]))
            elif word == "ORIGIN" and len(tokens) == 4:
                macro["ORIGIN"] = (number(path, line, tokens[1]), number(path, line, tokens[2]))
            elif word == "SYMMETRY" and tokens[-1] == ";":
                macro["SYMMETRY"] = tuple(sorted(tokens[1:-1]))
            elif word == "SITE" and tokens[-1] == ";" and len(tokens) >= 3:
                macro["SITE"] = tuple(tokens[1:-1])
            elif word == "FOREIGN" and tokens[-1] == ";" and len(tokens) in (3, 5, 6):
                point = tuple(number(path, line, v) for v in tokens[2:4])
                macro["FOREIGN"] = (tokens[1],) + point + tuple(tokens[4:-1])
            elif word == "PIN" and len(tokens) == 2:
                if tokens[1] in macro["pins"]:
                    raise LefError(f"{path}:{line}: PIN {tokens[1]} twice")
                pin = macro["pins"][tokens[1]] = {"name": tokens[1], "DIRECTION": None, "USE": None,
                                                  "SHAPE": None, "ports": []}
                context.append("pin")
            elif tokens == ["OBS"]:
                layer = None
                context.append("obs")
            else:
                unknown(line, tokens)
        elif where == "pin":
            if word == "END" and len(tokens) == 2:
                if tokens[1] != pin["name"]:
                    raise LefError(f"{path}:{line}: END {tokens[1]} closes PIN {pin['name']}")
                context.pop()
            elif word in ("DIRECTION", "USE", "SHAPE") and tokens[-1] == ";" and len(tokens) >= 3:
                pin[word] = " ".join(tokens[1:-1])
            elif tokens == ["PORT"]:
                port = {"CLASS": None, "shapes": set()}
                pin["ports"].append(port)
                layer = None
                context.append("port")
            else:
                unknown(line, tokens)
        elif where in ("port", "obs"):
            if tokens == ["END"]:
                context.pop()
            elif word == "LAYER" and tokens[-1] == ";" and len(tokens) >= 3:
                layer = " ".join(tokens[1:-1])     # name and any SPACING/DESIGNRULEWIDTH
                if where == "obs":
                    macro["obs"].setdefault(layer, set())
            elif word in ("RECT", "POLYGON") and tokens[-1] == ";":
                if layer is None:
                    raise LefError(f"{path}:{line}: {word} before any LAYER")
                item = shape(path, line, tokens)
                if where == "obs":
                    macro["obs"][layer].add(item)
                else:
                    port["shapes"].add((layer, item))
            elif where == "port" and word == "CLASS" and len(tokens) == 3:
                port["CLASS"] = tokens[1]
            else:
                unknown(line, tokens)
        else:                                      # after END LIBRARY
            unknown(line, tokens)
    if context[-1] not in ("top", "ended"):
        raise LefError(f"{path}: ends inside {context[-1]}")
    if not lef["macros"]:
        raise LefError(f"{path}: no MACRO")
    return lef


# --- comparing ---------------------------------------------------------------

def text(item):
    """A shape or (layer, shape) as LEF writes it."""
    if len(item) == 2:
        return f"{item[0]} {text(item[1])}"
    kind, mask, values = item
    return " ".join([kind] + (["MASK", mask] if mask else []) + list(values))


def order(item):
    """Sort key: layer, then coordinates as numbers (13.16 before 104.96)."""
    if len(item) == 2:
        return (item[0],) + order(item[1])
    kind, mask, values = item
    return (kind, mask, tuple(Decimal(v) for v in values))


def listed(items, limit=3):
    items = sorted(items, key=order)
    shown = ", ".join(text(i) for i in items[:limit])
    return shown + (f" (+{len(items) - limit})" if len(items) > limit else "")


def pairs(base, grade):
    """Macros to compare: by name; a single macro each is paired even when
    renamed, so that the rest is still compared (the name shows under MACRO)."""
    b, g = base["macros"], grade["macros"]
    if len(b) == 1 and len(g) == 1:
        return [(next(iter(b.values())), next(iter(g.values())))], [], []
    common = sorted(set(b) & set(g))
    return [(b[n], g[n]) for n in common], sorted(set(b) - set(g)), sorted(set(g) - set(b))


def compare_macro(base, grade, matched, base_only, grade_only, prefix):
    compared, differences = 0, []
    compared += 1
    if base["units"] != grade["units"]:
        differences.append(f"UNITS DATABASE MICRONS: base {base['units']}, grade {grade['units']}")
    for name in base_only:
        differences.append(f"MACRO {name} only in base")
    for name in grade_only:
        differences.append(f"MACRO {name} only in grade")
    for b, g in matched:
        for key in ("name", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "FOREIGN"):
            compared += 1
            if b[key] != g[key]:
                show = lambda v: "none" if v is None or v == () else " ".join(v) if isinstance(v, tuple) else v
                differences.append(f"{prefix(b)}{key}: base {show(b[key])}, grade {show(g[key])}")
    return compared, "attributes", differences


def compare_pin_names(matched, prefix):
    compared, differences = 0, []
    for b, g in matched:
        names_b, names_g = set(b["pins"]), set(g["pins"])
        compared += len(names_b | names_g)
        differences += [f"{prefix(b)}{n} only in base" for n in sorted(names_b - names_g)]
        differences += [f"{prefix(b)}{n} only in grade" for n in sorted(names_g - names_b)]
    return compared, "pins", differences


def common_pins(matched):
    for b, g in matched:
        for name in sorted(set(b["pins"]) & set(g["pins"])):
            yield b, b["pins"][name], g["pins"][name]


def compare_pin_kinds(matched, prefix):
    compared, differences = 0, []
    for macro, b, g in common_pins(matched):
        compared += 1
        for key in ("DIRECTION", "USE", "SHAPE"):
            if b[key] != g[key]:
                differences.append(f"{prefix(macro)}{b['name']}: {key} base {b[key] or 'none'}, "
                                   f"grade {g[key] or 'none'}")
    return compared, "pins", differences


def port_key(port):
    return (port["CLASS"], frozenset(port["shapes"]))


def compare_pin_ports(matched, prefix):
    compared, shapes, differences = 0, 0, []
    for macro, b, g in common_pins(matched):
        compared += 1
        shapes += sum(len(p["shapes"]) for p in b["ports"])
        if Counter(map(port_key, b["ports"])) == Counter(map(port_key, g["ports"])):
            continue
        shapes_b = Counter(s for p in b["ports"] for s in p["shapes"])
        shapes_g = Counter(s for p in g["ports"] for s in p["shapes"])
        only_b, only_g = list((shapes_b - shapes_g).elements()), list((shapes_g - shapes_b).elements())
        if only_b or only_g:
            differences.append(f"{prefix(macro)}{b['name']}: base {listed(only_b) or '-'}; "
                               f"grade {listed(only_g) or '-'}")
        else:
            differences.append(f"{prefix(macro)}{b['name']}: same shapes, ports grouped differently "
                               f"(base {len(b['ports'])} ports, grade {len(g['ports'])})")
    return compared, f"pins, {shapes} base shapes", differences


def compare_obs(matched, prefix):
    compared, shapes, differences = 0, 0, []
    for b, g in matched:
        for layer in sorted(set(b["obs"]) | set(g["obs"])):
            compared += 1
            shapes += len(b["obs"].get(layer, ()))
            if layer not in g["obs"]:
                differences.append(f"{prefix(b)}{layer}: blocked in base only ({len(b['obs'][layer])} shapes)")
            elif layer not in b["obs"]:
                differences.append(f"{prefix(b)}{layer}: blocked in grade only ({len(g['obs'][layer])} shapes)")
            elif b["obs"][layer] != g["obs"][layer]:
                only_b, only_g = b["obs"][layer] - g["obs"][layer], g["obs"][layer] - b["obs"][layer]
                differences.append(f"{prefix(b)}{layer}: base {listed(only_b) or '-'}; grade {listed(only_g) or '-'}")
    return compared, f"layers, {shapes} base shapes", differences


def straps(pin):
    """The supply pin's M9 shapes as (width, shape); width is the shorter
    side of a RECT, 'polygon' for a POLYGON."""
    found = Counter()
    for port in pin["ports"]:
        for layer, item in port["shapes"]:
            if layer.split()[0] != STRAP_LAYER:
                continue
            if item[0] == "RECT":
                x0, y0, x1, y1 = map(Decimal, item[2])
                width = format(min(x1 - x0, y1 - y0).normalize(), "f")
            else:
                width = "polygon"
            found[(width, item)] += 1
    return found


def supply_pins(macro):
    return {n: p for n, p in macro["pins"].items() if p["USE"] in SUPPLY_USES}


def compare_straps(matched, prefix):
    compared, per_pin, differences = 0, [], []
    for b, g in matched:
        supply_b, supply_g = supply_pins(b), supply_pins(g)
        if not any(straps(p) for p in supply_b.values()):
            raise LefError(f"base MACRO {b['name']}: no supply pin with shapes on {STRAP_LAYER}")
        for name in sorted(set(supply_b) | set(supply_g)):
            sb = straps(supply_b[name]) if name in supply_b else Counter()
            sg = straps(supply_g[name]) if name in supply_g else Counter()
            compared += sum(sb.values())
            per_pin.append(f"{prefix(b)}{name} {sum(sb.values())}")
            if sb == sg:
                continue
            nb, ng = sum(sb.values()), sum(sg.values())
            if nb != ng:
                differences.append(f"{prefix(b)}{name}: {nb} straps in base, {ng} in grade")
            widths_b = Counter(w for w, _ in sb.elements())
            widths_g = Counter(w for w, _ in sg.elements())
            if widths_b != widths_g:
                show = lambda c: ", ".join(f"{n} x {w}" for w, n in sorted(c.items())) or "none"
                differences.append(f"{prefix(b)}{name}: widths base {show(widths_b)}; grade {show(widths_g)}")
            for side, extra in (("base", sb - sg), ("grade", sg - sb)):
                for width, item in sorted(extra.elements(), key=lambda e: order(e[1])):
                    differences.append(f"{prefix(b)}{name}: strap {text(item)} (width {width}) only in {side}")
    return compared, f"base straps ({', '.join(per_pin)})", differences


def check(base_path, grade_path):
    """Report lines and the exit status."""
    try:
        base, grade = parse(base_path), parse(grade_path)
        matched, base_only, grade_only = pairs(base, grade)
        several = len(matched) > 1
        prefix = (lambda m: f"{m['name']}: ") if several else (lambda m: "")
        classes = [
            ("MACRO", compare_macro(base, grade, matched, base_only, grade_only, prefix)),
            ("PIN names", compare_pin_names(matched, prefix)),
            ("PIN DIRECTION/USE", compare_pin_kinds(matched, prefix)),
            ("PIN PORT shapes", compare_pin_ports(matched, prefix)),
            ("OBS", compare_obs(matched, prefix)),
            ("M9 straps", compare_straps(matched, prefix)),
        ]
    except LefError as error:
        return [f"lef_dropin: ERROR {error}", "DROPIN: FAIL (not checked)"], 1
    lines = [f"lef_dropin: base {base_path}, grade {grade_path}"]
    failed = 0
    for title, (compared, unit, differences) in classes:
        if compared == 0:
            differences = differences or ["nothing compared"]
        if differences:
            failed += 1
            plural = "" if len(differences) == 1 else "s"
            lines.append(f"{title}: FAIL {len(differences)} difference{plural}, {compared} {unit} compared")
            lines += [f"  {d}" for d in differences[:MAX_LISTED]]
            if len(differences) > MAX_LISTED:
                lines.append(f"  ... {len(differences) - MAX_LISTED} more")
        else:
            lines.append(f"{title}: PASS {compared} {unit}")
    lines.append(f"DROPIN: FAIL ({failed} of {len(classes)} item classes)" if failed else "DROPIN: PASS")
    return lines, 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", help="the base's LEF abstract")
    parser.add_argument("grade", help="the grade's LEF abstract")
    args = parser.parse_args()
    lines, status = check(args.base, args.grade)
    print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
