#!/usr/bin/env python3
"""Wire geometry of a DEF's regular nets, for a metal-only ECO.

The ECO keeps every changed net's base wiring and may change only the lower
masks, so its steps need the wiring as shapes: each path segment, via and
patch of a net, with its rectangles by layer, and the pins as rectangles.

branches: for each pin that a net loses, the branch that served only that
          pin (the wiring that the rest of the net does not need) and the
          layers it touches; written before any cut.
cut:      each lost pin's branch cut at the lowest layer that frees the pin:
          its contact to the pin goes, then each piece of the branch that is
          left lying on the pin with nothing above it, and each via left
          without metal on one side; the pieces above stay on the net as
          stubs. Fails if a cut would remove a shape above CUT_TOP_LAYER, if
          metal of the net is left on an old pin, or if a piece of a net is
          left with no pin (floating). Writes the cut DEF, the cut list (the
          removed shapes) and a report with the stubs.
splice:   the cut DEF with the routed nets' wiring taken from the routed
          scratch DEF; then every net that did not change must be, text for
          text, as in the base DEF; every changed net must keep its base
          wiring, less the shapes of the cut list, in place (each kept
          rectangle covered by the net's final metal on its layer); its new
          shapes must lie on TOP_LAYER or below; a changed net of two pins or
          more must have wiring. Exits 1 otherwise, naming the nets.
move:     a broken copy for the splice check: one kept wire of a changed
          net moved by one track in the routed scratch DEF.
"""

import argparse
import glob
import gzip
import re
import sys

# Routing stack of the kit, bottom up; a via layer lies between its metals.
METALS = [f"M{i}" for i in range(1, 10)]
CUTS = [f"V{i}" for i in range(1, 10)]


def fail(message):
    print(f"eco_wires: {message}", file=sys.stderr)
    sys.exit(1)


def layer_rank(layer):
    """M1 1, V1 1.5, M2 2, ...: the height of a layer in the stack."""
    match = re.match(r"^([MV])(\d+)$", layer)
    if not match:
        return None
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0.0)


# --- LEF -----------------------------------------------------------------

def read_lef_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_layers(text):
    """Routing layers' widths in microns."""
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    return widths


def via_shapes(body, scale):
    """A via body's rectangles: [(layer, x1, y1, x2, y2)] in DEF units."""
    shapes = []
    layer = None
    for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                             body):
        if token.group(1):
            layer = token.group(1)
        else:
            x1, y1, x2, y2 = (round(float(token.group(i)) * scale) for i in range(2, 6))
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def lef_pitches(text):
    """Routing layers' pitches in microns (the first value where two are given)."""
    pitches = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            if pitch:
                pitches[name] = float(pitch.group(1))
    return pitches


def lef_vias(text, scale):
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M):
        vias[name] = via_shapes(body, scale)
    return vias


def lef_macros(text, scale, wanted):
    """Size and pin rectangles of the wanted macros, in DEF units."""
    macros = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        if name not in wanted:
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.S | re.M):
            rects = []
            for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
                rects += via_shapes(port, scale)
            pins[pin] = rects
        macros[name] = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale), pins)
    return macros


# --- DEF -----------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    """Entries in order, as {name: text}; each text from '- ' to ';'."""
    result = {}
    order = []
    for chunk in re.split(r"\n(?=\s*- )", body.strip("\n")):
        chunk = chunk.rstrip()
        if not chunk.strip():
            continue
        words = chunk.split()
        if words[0] != "-" or not chunk.endswith(";"):
            fail(f"unparsed entry: {chunk[:80]}")
        name = words[1]
        if name in result:
            fail(f"entry {name} twice")
        result[name] = chunk
        order.append(name)
    return order, result


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("no UNITS in the DEF")
    return int(match.group(1))


def def_vias(text):
    """Vias of the DEF's own VIAS section (fixed-shape form)."""
    vias = {}
    match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    if not match:
        return vias
    for chunk in re.split(r"\n(?=\s*- )", match.group(2).strip("\n")):
        words = chunk.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "+ VIARULE" in chunk:
            # generated arrays of the power grid; a signal wire that uses
            # one fails later as an undefined via
            continue
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                chunk):
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        vias[name] = shapes
    return vias


def components(text):
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+\s+\S+(?:\s+\S+)*?)*?\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS").group(2), re.M):
        placed[name] = (master, int(x), int(y), orient)
    return placed


def transform(rect, origin, orient, size):
    """A macro's rectangle placed at origin with a DEF orientation."""
    layer, x1, y1, x2, y2 = rect
    ox, oy = origin
    width, height = size
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        fail(f"orientation {orient} not handled")
    xs = [ox + p[0] for p in points]
    ys = [oy + p[1] for p in points]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def net_pins(entry):
    """The ( inst pin ) pairs of a net's head; ( PIN name ) as ('PIN', name)."""
    head = entry.split("+ ROUTED")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# --- wiring ----------------------------------------------------------------

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*(-?\d+)?\s*\)")
TOKEN = re.compile(r"\(\s*[-\d*]+\s+[-\d*]+\s*(?:-?\d+)?\s*\)|RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|\S+")


class Statement:
    """One routing statement: a layer, points, an optional via at the last
    point and an optional patch. Shapes are numbered within the net."""

    def __init__(self, text):
        self.text = text.strip()
        words = self.text.split()
        self.layer = words[0]
        self.points = []
        self.via = None
        self.rect = None
        rest = self.text[len(self.layer):]
        rest = re.sub(r"\bTAPER(RULE\s+\S+)?\b", "", rest)
        if re.search(r"\b(VIRTUAL|MASK|STYLE)\b", rest):
            fail(f"routing statement not handled: {self.text}")
        x = y = None
        for token in TOKEN.finditer(rest):
            word = token.group(0)
            if word.startswith("("):
                px, py, ext = POINT.match(word).groups()
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                self.points.append((x, y, None if ext is None else int(ext)))
            elif word.startswith("RECT"):
                values = [int(v) for v in re.findall(r"-?\d+", word)]
                if not self.points:
                    fail(f"patch without a point: {self.text}")
                self.rect = (x + values[0], y + values[1], x + values[2], y + values[3])
            else:
                if self.via is not None or not self.points:
                    fail(f"routing statement not handled: {self.text}")
                self.via = word
        if self.via is not None and self.rect is not None:
            fail(f"via and patch in one statement: {self.text}")
        if len(self.points) < 2 and self.via is None and self.rect is None:
            fail(f"statement with no shape: {self.text}")
        if self.via is not None and len(self.points) >= 2 and self.points[-1][:2] != self.points[-1][:2]:
            pass


WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def wiring_statements(entry, sections=False):
    """A net entry's head and its routing statements, from every wiring
    section (ROUTED, FIXED); with sections, also each statement's section."""
    body = entry[:-1]
    found = list(WIRING.finditer(body))
    if not found:
        return (body, [], []) if sections else (body, [])
    head = body[:found[0].start()]
    statements = []
    kinds = []
    for number, match in enumerate(found):
        end = found[number + 1].start() if number + 1 < len(found) else len(body)
        wiring = body[match.end():end]
        if match.group(1) in ("COVER", "NOSHIELD") or re.search(r"\n\s*\+", wiring):
            fail(f"wiring form not handled: {wiring[:80]}")
        for text in re.split(r"\n\s*NEW\s+", wiring.strip()):
            statements.append(Statement(text))
            kinds.append(match.group(1))
    return (head, statements, kinds) if sections else (head, statements)


def shape_text(shape):
    """One shape as a statement of its own."""
    s = shape.statement

    def point(p):
        return f"( {p[0]} {p[1]} )" if p[2] is None else f"( {p[0]} {p[1]} {p[2]} )"

    if shape.kind == "seg":
        return f"{s.layer} {point(s.points[shape.index])} {point(s.points[shape.index + 1])}"
    p = s.points[-1]
    if shape.kind == "via":
        return f"{s.layer} ( {p[0]} {p[1]} ) {s.via}"
    r = s.rect
    return f"{s.layer} ( {p[0]} {p[1]} ) RECT ( {r[0] - p[0]} {r[1] - p[1]} {r[2] - p[0]} {r[3] - p[1]} )"


def rect_text(rect, anchor):
    layer, x1, y1, x2, y2 = rect
    return f"{layer} ( {anchor[0]} {anchor[1]} ) RECT ( {x1 - anchor[0]} {y1 - anchor[1]} {x2 - anchor[0]} {y2 - anchor[1]} )"


def split_low_high(geometry, entry, top_rank):
    """A net's wiring parted at the top layer of the ECO's wires: the
    statements on it and below (metal to TOP, vias below it, and the lower
    pad of each via that leaves TOP), and those above (the rest, with the
    upper pad of each such via as a patch; its cut is left out, as no wire of
    the router may use that cut layer)."""
    _, statements = wiring_statements(entry)
    low, high = [], []
    for shape in geometry.shapes(statements):
        ranks = [layer_rank(layer) for layer in shape.layers()]
        if max(ranks) <= top_rank:
            low.append(shape_text(shape))
        elif min(ranks) > top_rank:
            high.append(shape_text(shape))
        else:
            anchor = shape.statement.points[-1][:2]
            for rect in shape.rects:
                rank = layer_rank(rect[0])
                if rect[0].startswith("M") and rank <= top_rank:
                    low.append(rect_text(rect, anchor))
                elif rect[0].startswith("M"):
                    high.append(rect_text(rect, anchor))
    return low, high


class Shape:
    """A segment, via or patch of a net: its statement, kind, index and
    rectangles by layer."""

    def __init__(self, statement, kind, index, rects):
        self.statement = statement
        self.kind = kind
        self.index = index
        self.rects = rects

    def layers(self):
        return sorted({rect[0] for rect in self.rects}, key=layer_rank)

    def key(self):
        """A text that names the shape: layer and coordinates."""
        s = self.statement
        if self.kind == "seg":
            a, b = s.points[self.index], s.points[self.index + 1]
            return f"{s.layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )"
        if self.kind == "via":
            p = s.points[-1]
            return f"{s.via} ( {p[0]} {p[1]} )"
        return f"{s.layer} RECT ( {s.rect[0]} {s.rect[1]} {s.rect[2]} {s.rect[3]} )"


class Geometry:
    def __init__(self, widths_um, vias, units):
        self.widths = {layer: round(width * units) for layer, width in widths_um.items()}
        self.vias = vias

    def shapes(self, statements):
        result = []
        for statement in statements:
            layer = statement.layer
            width = self.widths.get(layer)
            if width is None:
                fail(f"layer {layer} has no width")
            half = width // 2
            for i in range(len(statement.points) - 1):
                (x1, y1, e1), (x2, y2, e2) = statement.points[i], statement.points[i + 1]
                e1 = half if e1 is None else e1
                e2 = half if e2 is None else e2
                if y1 == y2:
                    low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                    rect = (layer, low, y1 - half, high, y1 + half)
                elif x1 == x2:
                    low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                    rect = (layer, x1 - half, low, x1 + half, high)
                else:
                    fail(f"diagonal segment: {statement.text}")
                result.append(Shape(statement, "seg", i, [rect]))
            if statement.via is not None:
                if statement.via not in self.vias:
                    fail(f"via {statement.via} not defined")
                x, y, _ = statement.points[-1]
                rects = [(l, x + a, y + b, x + c, y + d) for l, a, b, c, d in self.vias[statement.via]]
                result.append(Shape(statement, "via", 0, rects))
            if statement.rect is not None:
                result.append(Shape(statement, "rect", 0, [(layer, *statement.rect)]))
        return result


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlap(a, b):
    """Shared area, not only a common edge."""
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def centre_line(shape):
    """A segment's layer and end points, or a via's point and metals."""
    s = shape.statement
    if shape.kind == "seg":
        a, b = s.points[shape.index], s.points[shape.index + 1]
        return [s.layer], (a[0], a[1]), (b[0], b[1])
    if shape.kind == "via":
        p = s.points[-1]
        return [r[0] for r in shape.rects if r[0].startswith("M")], (p[0], p[1]), (p[0], p[1])
    return None


def on_line(point, a, b):
    return min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= point[1] <= max(a[1], b[1]) \
        and (a[0] == b[0] == point[0] or a[1] == b[1] == point[1])


def joined_by_points(a, b):
    """Two wires joined as a wire check sees them: an end point of one on the
    other's centre line, on a layer of both; patches join nothing."""
    la, lb = centre_line(a), centre_line(b)
    if la is None or lb is None:
        return False
    common = set(la[0]) & set(lb[0])
    if not common:
        return False
    return any(on_line(p, lb[1], lb[2]) for p in (la[1], la[2])) or \
        any(on_line(p, la[1], la[2]) for p in (lb[1], lb[2]))


def adjacency(shapes, terminals, point_from=None):
    """Shape i touches shape j on a common layer; terminals by name. From
    shape point_from on (new wires), a pair joins only by points, as a wire
    check reads it."""
    links = {i: set() for i in range(len(shapes))}
    pins = {i: set() for i in range(len(shapes))}
    for i, a in enumerate(shapes):
        for j in range(i + 1, len(shapes)):
            b = shapes[j]
            if point_from is not None and j >= point_from:
                joined = joined_by_points(a, b)
            else:
                joined = any(touch(ra, rb) for ra in a.rects for rb in b.rects)
            if joined:
                links[i].add(j)
                links[j].add(i)
        for name, rects in terminals.items():
            if any(touch(ra, rb) for ra in a.rects for rb in rects):
                pins[i].add(name)
    return links, pins


# --- rendering ---------------------------------------------------------------

def render(statement, removed):
    """A statement's text without the removed shapes: the original where
    nothing goes, else its runs of kept segments, each a path of its own
    that keeps the original points' extensions, and its via or patch alone."""
    kept_segments = [i for i in range(len(statement.points) - 1) if ("seg", i) not in removed]
    via_kept = statement.via is not None and ("via", 0) not in removed
    rect_kept = statement.rect is not None and ("rect", 0) not in removed
    whole = (len(kept_segments) == len(statement.points) - 1
             and (statement.via is None or via_kept) and (statement.rect is None or rect_kept))
    if whole:
        return [statement.text]

    def point(p):
        return f"( {p[0]} {p[1]} )" if p[2] is None else f"( {p[0]} {p[1]} {p[2]} )"

    texts = []
    runs = []
    for i in kept_segments:
        if runs and runs[-1][-1] == i - 1:
            runs[-1].append(i)
        else:
            runs.append([i])
    last = len(statement.points) - 1
    for run in runs:
        points = statement.points[run[0]:run[-1] + 2]
        text = f"{statement.layer} " + " ".join(point(p) for p in points)
        if via_kept and run[-1] + 1 == last:
            text += f" {statement.via}"
            via_kept = False
        texts.append(text)
    if via_kept:
        texts.append(f"{statement.layer} {point(statement.points[-1])} {statement.via}")
    if rect_kept:
        p = statement.points[-1]
        r = statement.rect
        texts.append(f"{statement.layer} ( {p[0]} {p[1]} ) RECT ( {r[0] - p[0]} {r[1] - p[1]} {r[2] - p[0]} {r[3] - p[1]} )")
    return texts


def net_text(head, statements, removed_by_statement):
    texts = []
    for number, statement in enumerate(statements):
        texts += render(statement, removed_by_statement.get(number, set()))
    head = head.rstrip()
    if not texts:
        return head + " ;"
    return head + "\n      + ROUTED " + "\n      NEW ".join(texts) + " ;"


# --- the design ----------------------------------------------------------------

class Design:
    def __init__(self, def_path, tech_lef, cell_lefs):
        self.text = open(def_path).read()
        self.units = def_units(self.text)
        tech = read_lef_text(tech_lef)
        vias = lef_vias(tech, self.units)
        vias.update(def_vias(self.text))
        self.geometry = Geometry(lef_layers(tech), vias, self.units)
        self.components = components(self.text)
        self.cell_lefs = cell_lefs
        self.macros = {}
        nets = section(self.text, "NETS")
        self.nets_match = nets
        self.order, self.items = entries(nets.group(2))

    def load_macros(self, masters):
        missing = set(masters) - set(self.macros)
        for path in self.cell_lefs:
            if not missing:
                break
            found = lef_macros(read_lef_text(path), self.units, missing)
            self.macros.update(found)
            missing -= set(found)
        if missing:
            fail(f"macros not in the LEFs: {sorted(missing)[:5]}")

    def pin_rects(self, inst, pin):
        if inst == "PIN":
            return self.io_pin_rects(pin)
        if inst not in self.components:
            fail(f"no component {inst}")
        master, x, y, orient = self.components[inst]
        self.load_macros([master])
        width, height, pins = self.macros[master]
        if pin not in pins:
            fail(f"{master} has no pin {pin}")
        return [transform(rect, (x, y), orient, (width, height)) for rect in pins[pin]]

    def io_pin_rects(self, name):
        body = section(self.text, "PINS").group(2)
        match = re.search(rf"^\s*- {re.escape(name)} .*?;", body, re.S | re.M)
        if not match:
            fail(f"no port {name}")
        chunk = match.group(0)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", chunk)
        if not place or place.group(3) != "N":
            fail(f"port {name}: placement not handled")
        ox, oy = int(place.group(1)), int(place.group(2))
        rects = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk):
            rects.append((layer, ox + int(x1), oy + int(y1), ox + int(x2), oy + int(y2)))
        return rects

    def write(self, path, items):
        nets = self.nets_match
        text = self.text[:nets.start()] + f"NETS {len(self.order)} ;\n" + "\n".join(items[n] for n in self.order) \
            + "\nEND NETS\n" + self.text[nets.end():]
        open(path, "w").write(text)


def read_lost(path):
    """Lines 'net inst pin': the pins that each net lost."""
    lost = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            fail(f"{path}: unparsed line: {line.strip()}")
        lost.setdefault(words[0], []).append((words[1], words[2]))
    return lost


def partition(kept, links, pins, remaining):
    """The remaining terminals grouped by the kept shapes that join them."""
    groups = []
    seen = set()
    for start in kept:
        if start in seen:
            continue
        group = set()
        stack = [start]
        while stack:
            i = stack.pop()
            if i in group:
                continue
            group.add(i)
            stack += [j for j in links[i] if j in kept and j not in group]
        seen |= group
        terminals = set()
        for i in group:
            terminals |= pins[i] & remaining
        if terminals:
            groups.append(frozenset(terminals))
    # terminals touched by no kept shape stand alone
    joined = set().union(*groups) if groups else set()
    groups += [frozenset([t]) for t in remaining - joined]
    return frozenset(groups)


def branch_of(shapes, links, pins, remaining, lost_pin, gone=frozenset()):
    """Shapes that serve only the lost pin: grown from the pin's contacts,
    each shape taken that can go without parting the remaining terminals
    from each other."""
    alive = set(range(len(shapes))) - set(gone)
    whole = partition(alive, links, pins, remaining)
    contacts = {i for i in alive if lost_pin in pins[i]}
    branch = set()
    frontier = sorted(contacts)
    while frontier:
        i = frontier.pop(0)
        if i in branch or pins[i] & remaining:
            continue
        if partition(alive - branch - {i}, links, pins, remaining) != whole:
            continue
        branch.add(i)
        frontier += sorted(j for j in links[i] if j in alive and j not in branch)
    return branch, contacts & branch


def length_um(shape, units):
    _, x1, y1, x2, y2 = shape.rects[0]
    return max(x2 - x1, y2 - y1) / units


def net_shapes(design, entry):
    head, statements = wiring_statements(entry)
    return head, statements, design.geometry.shapes(statements)


def split_at_points(statements, geometry, top_rank, extra):
    """Each path on TOP or below gets a point wherever another shape of the
    net meets it inside (a via, the end of another path) and at the points
    of extra ({layer: [(x, y)]}), so that the part of a path that serves
    only a lost pin is a segment of its own. Returns the statements and, for
    each new segment, the base segment it lies in (by index pairs)."""
    shapes = geometry.shapes(statements)
    marks = {}
    for shape in shapes:
        line = centre_line(shape)
        if line is None:
            continue
        for layer in line[0]:
            marks.setdefault(layer, set()).update({line[1], line[2]})
    for layer, points in extra.items():
        marks.setdefault(layer, set()).update(points)
    origin = {}
    for statement in statements:
        if len(statement.points) < 2 or layer_rank(statement.layer) > top_rank:
            continue
        points = [statement.points[0]]
        for (x1, y1, e1), (x2, y2, e2) in zip(statement.points, statement.points[1:]):
            base = f"{statement.layer} ( {x1} {y1} ) ( {x2} {y2} )"
            inner = sorted({p for p in marks.get(statement.layer, ())
                            if on_line(p, (x1, y1), (x2, y2)) and p not in ((x1, y1), (x2, y2))},
                           key=lambda p: abs(p[0] - x1) + abs(p[1] - y1))
            chain = [(x1, y1)] + inner + [(x2, y2)]
            for a, b in zip(chain, chain[1:]):
                origin[(id(statement), a, b)] = base
            points += [(x, y, None) for x, y in inner]
            points.append((x2, y2, e2))
        statement.points = points
    return statements, origin


def cut_net(design, name, lost_pins, top_rank, pitch, report, cut_lines, stub_lines, rejoin, keep_patches=False):
    """Cuts one net's branches to its lost pins; returns its faults."""
    entry = design.items[name]
    head, statements = wiring_statements(entry)
    remaining_pins = net_pins(entry)
    remaining = {f"{inst}/{pin}" for inst, pin in remaining_pins}
    terminals = {f"{inst}/{pin}": design.pin_rects(inst, pin) for inst, pin in remaining_pins}
    lost_rects = {f"{inst}/{pin}": design.pin_rects(inst, pin) for inst, pin in lost_pins}
    terminals.update(lost_rects)
    faults = []

    # (a pin may have shapes on several layers, as the flops' pins have on
    # M1, V1 and M2: the lowest metal names the pin's layer)
    pin_layers = sorted({rect[0] for rects in lost_rects.values() for rect in rects if rect[0].startswith("M")},
                        key=layer_rank)
    if not pin_layers:
        fail(f"net {name}: lost pins with no metal")
    pin_layer = pin_layers[0]
    above = f"M{int(pin_layer[1:]) + 1}"
    footprints = [rect for rects in lost_rects.values() for rect in rects]

    # Paths on the ECO's layers split where other shapes meet them and, on
    # the layer above the pins, at each lost pin's edges widened by a pitch,
    # so that the parts that serve only lost pins, and the metal over a lost
    # pin, are segments of their own.
    edges = []
    for _, fx1, fy1, fx2, fy2 in footprints:
        for statement in statements:
            if statement.layer != above:
                continue
            for (x1, y1, _), (x2, y2, _) in zip(statement.points, statement.points[1:]):
                if y1 == y2 and fy1 <= y1 <= fy2:
                    edges += [(fx1 - pitch[above], y1), (fx2 + pitch[above], y1)]
                elif x1 == x2 and fx1 <= x1 <= fx2:
                    edges += [(x1, fy1 - pitch[above]), (x1, fy2 + pitch[above])]
    statements, origin = split_at_points(statements, design.geometry, top_rank, {above: edges})
    shapes = design.geometry.shapes(statements)

    def base_key(shape):
        if shape.kind == "seg":
            s = shape.statement
            a, b = s.points[shape.index][:2], s.points[shape.index + 1][:2]
            if (id(s), a, b) in origin:
                return origin[(id(s), a, b)]
        return shape.key()

    # the branch before any cut: what serves only the lost pins
    links, pins = adjacency(shapes, terminals, point_from=0)
    alive = set(range(len(shapes)))
    whole = partition(alive, links, pins, remaining)
    branch = set()
    for lost in sorted(lost_rects):
        part, _ = branch_of(shapes, links, pins, remaining, lost, branch)
        branch |= part
    touched = sorted({layer for i in branch for layer in shapes[i].layers()}, key=layer_rank)
    report.append(f"branch {name}: {len(lost_rects)} lost pins ({' '.join(sorted(lost_rects))}); "
                  f"{len(branch)} shapes on {' '.join(touched) or 'none'}")

    def on_pin(shape):
        """Metal of the pin's layer or the one above, or a cut, over the pin."""
        return any(overlap(r, f) or (r[0] in (above, f"V{pin_layer[1:]}") and
                                     r[1] < f[3] and f[1] < r[3] and r[2] < f[4] and f[2] < r[4])
                   for r in shape.rects for f in footprints)

    # The cut: what lies on a lost pin, and the branch's pieces on the ECO's
    # layers from the pin up to the first piece above TOP, which serve no
    # pin now and would shut the freed pin in; the pieces above TOP stay as
    # stubs, with the piece they land on and the pieces that join them to
    # the rest of the net. A branch wholly on the ECO's layers goes whole.
    # Then each via left without metal on one side, each tail, and each
    # piece left with no pin. Where metal over a pin carried the
    # net on, its parts are joined again by the router below the upper masks.
    upper = {i for i in branch if max(layer_rank(l) for l in shapes[i].layers()) > top_rank}
    # the pin's side of the branch: from the pin's contacts up to the first
    # piece above TOP; the pieces between that and the rest of the net stay
    pin_side = set()
    stack = [i for i in branch if any(lost in pins[i] for lost in lost_rects) and i not in upper]
    while stack:
        i = stack.pop()
        if i in pin_side:
            continue
        pin_side.add(i)
        stack += [j for j in links[i] if j in branch and j not in upper and j not in pin_side]
    landing = {i for i in pin_side if links[i] & upper}
    cut = {i for i in alive if on_pin(shapes[i]) and not pins[i] & remaining}
    cut |= pin_side - landing - {i for i in alive if pins[i] & remaining}

    def side_held(rect, live):
        if any(touch(rect, q) for j in live for q in shapes[j].rects):
            return True
        return any(touch(rect, q) for t in remaining for q in terminals[t])

    def free_end(i, live):
        """An end of segment i that meets no kept shape of the net."""
        layers, a, b = centre_line(shapes[i])
        for point in (a, b):
            met = False
            for j in live:
                line = centre_line(shapes[j])
                if line is None or not set(line[0]) & set(layers):
                    continue
                if on_line(point, line[1], line[2]):
                    met = True
                    break
            if not met:
                return True
        return False

    # ends of the base's own wires (extensions for area) are not tails
    base_ends = {i for i in alive if shapes[i].kind == "seg" and free_end(i, links[i])}
    progress = True
    while progress:
        progress = False
        for i in sorted(alive - cut - upper - landing):
            shape = shapes[i]
            if not links[i] & cut or pins[i] & remaining:
                continue
            live = links[i] - cut
            if shape.kind == "via":
                if any(not side_held(rect, live) for rect in shape.rects if rect[0].startswith("M")):
                    cut.add(i)
                    progress = True
            elif (shape.kind == "seg" and i not in base_ends and free_end(i, live)
                  and max(layer_rank(l) for l in shape.layers()) <= top_rank
                  and partition(alive - cut - {i}, links, pins, remaining) == partition(alive - cut, links, pins, remaining)):
                # a tail that the cut left hanging
                cut.add(i)
                progress = True
    kept = alive - cut
    seen = set()
    for start in sorted(kept):
        if start in seen:
            continue
        group = set()
        stack = [start]
        while stack:
            i = stack.pop()
            if i in group:
                continue
            group.add(i)
            stack += [j for j in links[i] if j in kept and j not in group]
        seen |= group
        # A patch joins nothing, so it is a group of its own; with
        # keep_patches, one that lies on a kept shape of its layer holds
        # that shape's area and stays.
        if keep_patches and all(shapes[i].kind == "rect" for i in group) and any(
                touch(r, q) for i in group for r in shapes[i].rects
                for j in kept - group for q in shapes[j].rects if q[0] == r[0]):
            continue
        if not any(pins[i] & remaining for i in group):
            if max(layer_rank(l) for i in group for l in shapes[i].layers()) > top_rank:
                faults.append(f"{name}: {len(group)} shapes left with no pin, first {shapes[min(group)].key()}")
                continue
            cut |= group
    kept = alive - cut
    high = [shapes[i] for i in cut if max(layer_rank(l) for l in shapes[i].layers()) > top_rank]
    if high:
        faults.append(f"{name}: the cut reaches {high[0].layers()} ({high[0].key()})")
    for i in kept:
        for lost, rects in lost_rects.items():
            if any(touch(r, q) for r in shapes[i].rects for q in rects):
                faults.append(f"{name}: {shapes[i].key()} is left on the old pin {lost}")
    if partition(kept, links, pins, remaining) != whole:
        rejoin.append(name)

    # The cut list names base shapes: a base path of which a piece goes is
    # listed whole, and its pieces that stay are new shapes.
    listed = []
    for i in sorted(cut):
        line = f"{name} {shapes[i].kind} {base_key(shapes[i])}"
        if line not in listed:
            listed.append(line)
    cut_lines += listed
    stubs = kept & branch
    stub_layers = {}
    for i in stubs:
        if shapes[i].kind == "seg":
            layer = shapes[i].statement.layer
            stub_layers[layer] = stub_layers.get(layer, 0.0) + length_um(shapes[i], design.units)
    cut_layers = sorted({l for i in cut for l in shapes[i].layers()}, key=layer_rank)
    report.append(f"  cut: {len(cut)} shapes on {' '.join(cut_layers) or 'none'}"
                  + ("; parted, joined again by the router" if name in rejoin else ""))
    report.append("  stubs: " + (", ".join(f"{layer} {value:.3f} um" for layer, value in
                                          sorted(stub_layers.items(), key=lambda kv: layer_rank(kv[0])))
                                 or "none") + f" ({len(stubs)} shapes)")
    stub_lines += [f"{name} {shapes[i].kind} {shapes[i].key()}" for i in sorted(stubs)]
    by_statement = {}
    for i in cut:
        number = statements.index(shapes[i].statement)
        by_statement.setdefault(number, set()).add((shapes[i].kind, shapes[i].index))
    design.items[name] = net_text(head, statements, by_statement)
    return faults


def piece_of(shape, key):
    """A segment that lies within the base segment named by key."""
    words = key.replace("(", " ").replace(")", " ").split()
    layer, x1, y1, x2, y2 = words[0], int(words[1]), int(words[2]), int(words[3]), int(words[4])
    s = shape.statement
    a, b = s.points[shape.index], s.points[shape.index + 1]
    if s.layer != layer:
        return False
    lx, hx = sorted((x1, x2))
    ly, hy = sorted((y1, y2))
    return all(lx <= p[0] <= hx and ly <= p[1] <= hy for p in (a, b)) and (y1 == y2 == a[1] == b[1] or x1 == x2 == a[0] == b[0])


def cell_lef_list(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no LEF for {pattern}")
        paths += found
    return paths


def command_cut(args, report_only):
    design = Design(args.def_file, args.tech_lef, cell_lef_list(args.cell_lef))
    lost = read_lost(args.lost)
    top_rank = layer_rank(args.cut_top_layer)
    pitch = {layer: round(value * design.units) for layer, value in
             lef_pitches(read_lef_text(args.tech_lef)).items()}
    rejoin = []
    report = []
    cut_lines = []
    stub_lines = []
    faults = []
    for name in sorted(lost):
        if name not in design.items:
            faults.append(f"net {name} is not in the DEF")
            continue
        faults += cut_net(design, name, lost[name], top_rank, pitch, report, cut_lines, stub_lines, rejoin,
                          args.keep_patches)
    lines = [f"eco_wires {'branches' if report_only else 'cut'}: {len(lost)} nets, "
             f"{sum(len(v) for v in lost.values())} lost pins, {len(cut_lines)} shapes cut, {len(faults)} faults"]
    lines += report
    lines += [f"FAULT {fault}" for fault in faults]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print(lines[0])
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    if not report_only:
        open(args.cuts, "w").write("# shapes removed from the changed nets by the cut: net kind shape\n"
                                   + "\n".join(cut_lines) + "\n")
        open(args.rejoin, "w").write("\n".join(sorted(rejoin)) + ("\n" if rejoin else ""))
        open(args.stubs, "w").write("# shapes of cut branches kept on their nets as stubs: net kind shape\n"
                                    + "\n".join(stub_lines) + "\n")
        design.write(args.out, design.items)


def subtract(rect, others):
    """The parts of rect that no rectangle of others covers."""
    pieces = [rect]
    for other in others:
        if other[0] != rect[0]:
            continue
        result = []
        for piece in pieces:
            _, x1, y1, x2, y2 = piece
            _, a1, b1, a2, b2 = other
            if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
                result.append(piece)
                continue
            if x1 < a1:
                result.append((rect[0], x1, y1, a1, y2))
            if a2 < x2:
                result.append((rect[0], a2, y1, x2, y2))
            low, high = max(x1, a1), min(x2, a2)
            if y1 < b1:
                result.append((rect[0], low, y1, high, b1))
            if b2 < y2:
                result.append((rect[0], low, b2, high, y2))
        pieces = result
        if not pieces:
            break
    return pieces


def shapes_of(geometry, entry):
    _, statements = wiring_statements(entry)
    return geometry.shapes(statements)


def read_changed(path):
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} names no net")
    return set(names)


def read_cuts(path):
    cuts = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        name, kind, key = line.rstrip("\n").split(" ", 2)
        cuts.setdefault(name, set()).add((kind, key))
    return cuts


def command_splice(args):
    design = Design(args.cut_def, args.tech_lef, cell_lef_list(args.cell_lef))
    geometry = design.geometry
    routed_text = open(args.routed).read()
    _, routed_items = entries(section(routed_text, "NETS").group(2))
    _, base_items = entries(section(open(args.base).read(), "NETS").group(2))
    changed = read_changed(args.changed)
    cuts = read_cuts(args.cuts)
    top_rank = layer_rank(args.top_layer)
    items = dict(design.items)
    faults = []
    for name in sorted(set(routed_items) - changed):
        faults.append(f"net {name} was routed but is not a changed net")
    pruned_total = 0
    for name in sorted(changed & set(routed_items)):
        head_cut, kept_statements = wiring_statements(items[name])
        head_routed, routed_statements = wiring_statements(routed_items[name])
        if head_cut.rstrip(" ;\n") != head_routed.rstrip(" ;\n"):
            faults.append(f"changed net {name} has other pins in the routed DEF")
        kept_shapes = geometry.shapes(kept_statements)
        routed_shapes = geometry.shapes(routed_statements)
        routed_rects = {}
        for shape in routed_shapes:
            for rect in shape.rects:
                routed_rects.setdefault(rect[0], []).append(rect)
        kept_rects = {}
        for shape in kept_shapes:
            for rect in shape.rects:
                kept_rects.setdefault(rect[0], []).append(rect)
        # the router held the kept wiring: each kept shape on the ECO's
        # layers is in the routed net, in place
        for shape in kept_shapes:
            if max(layer_rank(l) for l in shape.layers()) > top_rank:
                continue
            for rect in shape.rects:
                if subtract(rect, routed_rects.get(rect[0], [])):
                    faults.append(f"changed net {name}: kept {shape.kind} {shape.key()} is not in place "
                                  f"on {rect[0]} in the routed DEF")
                    break
        new = [shape for shape in routed_shapes
               if any(subtract(rect, kept_rects.get(rect[0], [])) for rect in shape.rects)]
        # what the router added beyond the branches: joints between parts of
        # the kept wiring that the upper layers already join; each new wire
        # or via whose removal parts no pin from the net goes
        pins = net_pins(items[name])
        terminals = {f"{inst}/{pin}": design.pin_rects(inst, pin) for inst, pin in pins}
        every = kept_shapes + new
        links, touching = adjacency(every, terminals, point_from=len(kept_shapes))
        names = set(terminals)
        alive = set(range(len(every)))
        whole = partition(alive, links, touching, names)
        if len(whole) > 1:
            faults.append(f"changed net {name}: its pins are not joined after routing")
        first_new = len(kept_shapes)

        def degree(i):
            return len(links[i] & alive - {i})

        # Joints on a loop go (a new wire or via whose removal parts no pin,
        # and that is no end of a wire), then the pieces of them left
        # hanging; the router's own ends (extensions for area) stay, so long
        # as they hang on what is left.
        own_ends = {i for i in range(first_new, len(every)) if degree(i) <= 1}
        removed_here = set()
        progress = True
        while progress:
            progress = False
            for i in range(len(every) - 1, first_new - 1, -1):
                if i not in alive or every[i].kind == "rect" or i in own_ends or touching[i]:
                    continue
                if degree(i) >= 2 and partition(alive - {i}, links, touching, names) == whole:
                    alive.discard(i)
                    removed_here.add(i)
                    progress = True
        progress = True
        while progress:
            progress = False
            for i in range(first_new, len(every)):
                if i not in alive or every[i].kind == "rect" or touching[i]:
                    continue
                if degree(i) == 0 or (degree(i) <= 1 and i not in own_ends and links[i] & removed_here) or \
                        (degree(i) <= 1 and i not in own_ends):
                    if partition(alive - {i}, links, touching, names) == whole:
                        alive.discard(i)
                        removed_here.add(i)
                        progress = True
        kept_new = [every[i] for i in range(first_new, len(every)) if i in alive]
        pruned_total += len(new) - len(kept_new)
        texts = [statement.text for statement in kept_statements] + [shape_text(shape) for shape in kept_new]
        items[name] = head_cut.rstrip() + ("\n      + ROUTED " + "\n      NEW ".join(texts) if texts else "") + " ;"
    same = 0
    for name in design.order:
        if name in changed:
            continue
        if base_items.get(name) != items[name]:
            faults.append(f"net {name} differs from the base")
        else:
            same += 1
    for name in base_items:
        if name not in items:
            faults.append(f"net {name} of the base is gone")
    kept_total = new_total = 0
    new_layers = {}
    for name in sorted(changed):
        if name not in items:
            faults.append(f"changed net {name} is not in the DEF")
            continue
        final = shapes_of(geometry, items[name])
        pins = len(net_pins(items[name]))
        if pins >= 2 and not final:
            faults.append(f"changed net {name} ({pins} pins) has no wiring")
        final_rects = {}
        for shape in final:
            for rect in shape.rects:
                final_rects.setdefault(rect[0], []).append(rect)
        kept_rects = {}
        if name in base_items:
            removed = cuts.get(name, set())
            seen_cut = set()
            for shape in shapes_of(geometry, base_items[name]):
                if (shape.kind, shape.key()) in removed:
                    seen_cut.add((shape.kind, shape.key()))
                    continue
                kept_total += 1
                for rect in shape.rects:
                    kept_rects.setdefault(rect[0], []).append(rect)
                    if subtract(rect, final_rects.get(rect[0], [])):
                        faults.append(f"changed net {name}: kept {shape.kind} {shape.key()} is not in place on {rect[0]}")
                        break
            for kind, key in sorted(removed - seen_cut):
                faults.append(f"changed net {name}: cut {kind} {key} is not a base shape")
        for shape in final:
            if all(not subtract(rect, kept_rects.get(rect[0], [])) for rect in shape.rects):
                continue
            new_total += 1
            for layer in shape.layers():
                new_layers[layer] = new_layers.get(layer, 0) + 1
            if max(layer_rank(l) for l in shape.layers()) > top_rank:
                faults.append(f"changed net {name}: new {shape.kind} {shape.key()} lies above {args.top_layer}")
    design.write(args.out, items) if not faults else None
    lines = [f"eco_wires splice: {len(changed)} changed nets ({len(set(routed_items) & changed)} routed, "
             f"{pruned_total} redundant joints of the router dropped), "
             f"{same} other nets equal to the base, {kept_total} kept shapes in place, {new_total} new shapes "
             f"on {' '.join(f'{k} {v}' for k, v in sorted(new_layers.items(), key=lambda kv: layer_rank(kv[0])))}, "
             f"{len(faults)} faults"]
    lines += [f"FAULT {fault}" for fault in faults]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:21]))
    if faults:
        sys.exit(1)


def command_move(args):
    """The first changed net in the routed scratch DEF with a kept segment:
    that segment's statement moved by 36 units (one M2 track) in x."""
    geometry_design = Design(args.routed, args.tech_lef, [])
    _, base_items = entries(section(open(args.base).read(), "NETS").group(2))
    changed = read_changed(args.changed)
    items = dict(geometry_design.items)
    for name in geometry_design.order:
        if name not in changed or name not in base_items or "+ ROUTED" not in items[name]:
            continue
        base_keys = {shape.key() for shape in shapes_of(geometry_design.geometry, base_items[name])}
        head, statements = wiring_statements(items[name])
        for number, statement in enumerate(statements):
            shapes = geometry_design.geometry.shapes([statement])
            if any(shape.kind == "seg" and shape.key() in base_keys for shape in shapes):
                # the whole statement one track aside, so that it stays a
                # straight wire
                statement.points = [(x + 36, y, ext) for x, y, ext in statement.points]
                statement.text = f"{statement.layer} " + " ".join(
                    f"( {p[0]} {p[1]} )" if p[2] is None else f"( {p[0]} {p[1]} {p[2]} )" for p in statement.points) \
                    + (f" {statement.via}" if statement.via else "")
                items[name] = net_text(head, statements, {})
                import os
                os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
                geometry_design.write(args.out, items)
                print(f"eco_wires move: net {name}, statement {number} moved in {args.out}")
                return
    fail("no kept segment to move")


def command_strip(args):
    """A copy of a DEF without the listed shapes (for the stubs' share of
    their nets' capacitance: extracted with and without them)."""
    design = Design(args.def_file, args.tech_lef, [])
    listed = read_cuts(args.shapes)
    removed_count = 0
    for name, keys in listed.items():
        if name not in design.items:
            fail(f"net {name} is not in {args.def_file}")
        head, statements = wiring_statements(design.items[name])
        by_statement = {}
        found = set()
        for number, statement in enumerate(statements):
            for shape in design.geometry.shapes([statement]):
                if (shape.kind, shape.key()) in keys:
                    by_statement.setdefault(number, set()).add((shape.kind, shape.index))
                    found.add((shape.kind, shape.key()))
        if found != keys:
            fail(f"net {name}: {len(keys - found)} listed shapes not found")
        removed_count += len(found)
        design.items[name] = net_text(head, statements, by_statement)
    design.write(args.out, design.items)
    print(f"eco_wires strip: {removed_count} shapes of {len(listed)} nets removed in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    for step in ("branches", "cut"):
        p = sub.add_parser(step)
        p.add_argument("--def", dest="def_file", required=True, help="the patched DEF, lost pins disconnected")
        p.add_argument("--lost", required=True, help="lines 'net inst pin'")
        p.add_argument("--tech-lef", required=True)
        p.add_argument("--cell-lef", action="append", required=True, help="cell LEFs (glob), for the pins")
        p.add_argument("--cut-top-layer", default="M4", help="highest layer that a cut may touch")
        p.add_argument("--keep-patches", action="store_true",
                       help="keep a patch that lies on a kept shape of its layer (a via's landing held to area)")
        p.add_argument("--report", required=True)
        if step == "cut":
            p.add_argument("--cuts", required=True, help="the cut list")
            p.add_argument("--stubs", required=True, help="written: the stub shapes")
            p.add_argument("--rejoin", required=True, help="written: the nets that the cut parted, for the router")
            p.add_argument("--out", required=True)
    p = sub.add_parser("splice")
    p.add_argument("--cut-def", required=True, help="the cut DEF: patched, lost branches cut")
    p.add_argument("--routed", required=True, help="scratch DEF after routing")
    p.add_argument("--base", required=True, help="the base's final DEF")
    p.add_argument("--changed", required=True)
    p.add_argument("--cuts", required=True, help="the cut list")
    p.add_argument("--tech-lef", required=True)
    p.add_argument("--top-layer", default="M4", help="highest layer of new shapes")
    p.add_argument("--cell-lef", action="append", required=True, help="cell LEFs (glob), for the pins")
    p.add_argument("--report", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("move")
    p.add_argument("--routed", required=True)
    p.add_argument("--base", required=True)
    p.add_argument("--changed", required=True)
    p.add_argument("--tech-lef", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("strip")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--shapes", required=True, help="lines 'net kind shape'")
    p.add_argument("--tech-lef", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "strip":
        command_strip(args)
    elif args.step == "splice":
        command_splice(args)
    elif args.step == "move":
        command_move(args)
    else:
        command_cut(args, args.step == "branches")


if __name__ == "__main__":
    main()
