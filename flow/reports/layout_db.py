"""Reader for the parts of LEF and DEF that the layout reports and checks use."""

import gzip
import re


class LayoutReadError(Exception):
    pass


def _open(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise LayoutReadError(f"cannot read {path}: {error}") from error


def _statements(text):
    """DEF or LEF text split into statements at ';', with comments dropped."""
    text = re.sub(r"#[^\n]*", "", text)
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}          # name -> direction
        self.pin_boxes = {}     # name -> [(x0, y0, x1, y1)]
        self.pin_use = {}

    @property
    def area(self):
        return self.width * self.height

    def signal_pin_side(self):
        """Edge of the unrotated master that holds its signal pins."""
        xs, ys = [], []
        for name, boxes in self.pin_boxes.items():
            if self.pin_use.get(name, "SIGNAL") != "SIGNAL":
                continue
            for x0, y0, x1, y1 in boxes:
                xs.append((x0 + x1) / 2)
                ys.append((y0 + y1) / 2)
        if not xs:
            return None
        mean_x = sum(xs) / len(xs)
        mean_y = sum(ys) / len(ys)
        distances = {
            "W": mean_x,
            "E": self.width - mean_x,
            "S": mean_y,
            "N": self.height - mean_y,
        }
        return min(distances, key=distances.get)


def read_lef(paths):
    """Masters of the LEF files, by name."""
    masters = {}
    for path in paths:
        with _open(path) as handle:
            lines = handle.read().splitlines()
        master = None
        pin = None
        in_port = False
        for raw in lines:
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                master = None
                pin = None
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = "INOUT"
                master.pin_boxes[pin] = []
            elif pin is not None and key == "DIRECTION":
                master.pins[pin] = words[1]
            elif pin is not None and key == "USE":
                master.pin_use[pin] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and key == "RECT" and in_port:
                values = [float(value) for value in words[1:5]]
                master.pin_boxes[pin].append(tuple(values))
            elif pin is not None and key == "END" and len(words) == 1:
                in_port = False
            elif pin is not None and key == "END" and words[1] == pin:
                pin = None
                in_port = False
            elif key == "OBS":
                pin = None
    if not masters:
        raise LayoutReadError(f"no MACRO in {', '.join(map(str, paths))}")
    return masters


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []          # (x, y, width, height) in um, height filled from the site
        self.components = {}
        self.pins = {}          # name -> dict(net, direction, use, layer, box)
        self.nets = {}          # name -> [(instance or "PIN", pin)]
        self.special = {}       # net -> [(layer, x0, y0, x1, y1)]
        self.routing_blockages = []   # (layer, x0, y0, x1, y1)
        self.placement_blockages = []
        self.wire_layers = set()


def _points(tokens, start):
    """Points ( x y [ext] ) from tokens[start:], with '*' repeating the last value."""
    points = []
    index = start
    last = [None, None]
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        point = []
        for axis in range(2):
            value = values[axis]
            number = last[axis] if value == "*" else float(value)
            point.append(number)
            last[axis] = number
        points.append(tuple(point))
        index = end + 1
    return points, index


def read_def(path):
    with _open(path) as handle:
        text = handle.read()
    design = Design()
    section = None
    for tokens in _statements(text):
        # "END SECTION" has no ';' and opens the next statement
        while section is not None and "END" in tokens:
            index = tokens.index("END")
            if index + 1 < len(tokens) and tokens[index + 1] == section:
                if index > 0 and tokens[0] == "-":
                    _read_entry(design, section, tokens[:index])
                section = None
                tokens = tokens[index + 2:]
            else:
                break
        # "END" of a section not read here, such as VIAS
        while section is None and len(tokens) >= 2 and tokens[0] == "END":
            tokens = tokens[2:]
        if not tokens:
            continue
        if section is not None:
            if tokens[0] == "-":
                _read_entry(design, section, tokens)
            continue
        head = tokens[0]
        if head == "UNITS":
            design.units = float(tokens[3])
        elif head == "DIEAREA":
            points, _ = _points(tokens, 1)
            scale = design.units
            xs = [point[0] / scale for point in points]
            ys = [point[1] / scale for point in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            scale = design.units
            x, y = float(tokens[3]) / scale, float(tokens[4]) / scale
            count = int(tokens[7])
            step = float(tokens[11]) / scale
            design.rows.append((x, y, count * step, tokens[2]))
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = head
    if design.die is None:
        raise LayoutReadError(f"{path}: no DIEAREA")
    if not design.components:
        raise LayoutReadError(f"{path}: no COMPONENTS")
    return design


def _read_entry(design, section, tokens):
    scale = design.units
    if section == "COMPONENTS":
        name, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", None, None, "N"
        for status_word in ("PLACED", "FIXED", "COVER", "FIRM"):
            if status_word in tokens:
                index = tokens.index(status_word)
                status = status_word
                x = float(tokens[index + 2]) / scale
                y = float(tokens[index + 3]) / scale
                orient = tokens[index + 5]
        design.components[name] = Component(name, master, status, x, y, orient)
    elif section == "PINS":
        name = tokens[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "box": None, "layers": set()}
        index = 2
        shape = None
        while index < len(tokens):
            word = tokens[index]
            if word == "NET":
                pin["net"] = tokens[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "LAYER":
                pin["layer"] = tokens[index + 1]
                pin["layers"].add(tokens[index + 1])
                points, index = _points(tokens, index + 2)
                shape = points
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                points, after = _points(tokens, index + 1)
                x, y = points[0][0] / scale, points[0][1] / scale
                orient = tokens[after]
                if shape:
                    (ax, ay), (bx, by) = shape
                    if orient in ("E", "W", "FE", "FW"):
                        ax, ay, bx, by = ay, ax, by, bx
                    pin["box"] = (x + min(ax, bx) / scale, y + min(ay, by) / scale,
                                  x + max(ax, bx) / scale, y + max(ay, by) / scale)
                index = after
            index += 1
        design.pins[name] = pin
    elif section == "NETS":
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        design.nets[name] = connections
        for position, word in enumerate(tokens):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(tokens):
                design.wire_layers.add(tokens[position + 1])
    elif section == "SPECIALNETS":
        name = tokens[1]
        shapes = design.special.setdefault(name, [])
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = tokens[index + 1]
                width = float(tokens[index + 2]) / scale
                start = index + 3
                while start < len(tokens) and tokens[start] != "(":
                    start += 1
                points, after = _points(tokens, start)
                if points:
                    xs = [point[0] / scale for point in points]
                    ys = [point[1] / scale for point in points]
                    half = width / 2
                    shapes.append((layer, min(xs) - half, min(ys) - half,
                                   max(xs) + half, max(ys) + half))
                index = max(after, index + 1)
                continue
            if word == "RECT":
                layer = tokens[index + 1]
                points, after = _points(tokens, index + 2)
                shapes.append((layer, points[0][0] / scale, points[0][1] / scale,
                               points[1][0] / scale, points[1][1] / scale))
                index = after
                continue
            index += 1
    elif section == "BLOCKAGES":
        if tokens[1] == "LAYER":
            layer = tokens[2]
            index = tokens.index("RECT")
            points, _ = _points(tokens, index + 1)
            design.routing_blockages.append((layer, points[0][0] / scale, points[0][1] / scale,
                                             points[1][0] / scale, points[1][1] / scale))
        elif tokens[1] == "PLACEMENT":
            index = tokens.index("RECT")
            points, _ = _points(tokens, index + 1)
            design.placement_blockages.append((points[0][0] / scale, points[0][1] / scale,
                                               points[1][0] / scale, points[1][1] / scale))


def placed_box(component, master):
    """Outline of a placed component in um."""
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = master.height, master.width
    else:
        width, height = master.width, master.height
    return (component.x, component.y, component.x + width, component.y + height)


def rotate_side(side, orient):
    """Where the master's edge SIDE lies after the DEF orientation ORIENT."""
    flips = {
        "N": {},
        "FN": {"W": "E", "E": "W"},
        "S": {"W": "E", "E": "W", "N": "S", "S": "N"},
        "FS": {"N": "S", "S": "N"},
    }
    if orient not in flips:
        raise LayoutReadError(f"orientation {orient} is not handled")
    return flips[orient].get(side, side)


def overlaps(box_a, box_b):
    return box_a[0] < box_b[2] and box_b[0] < box_a[2] and box_a[1] < box_b[3] and box_b[1] < box_a[3]


def notch_from(design):
    """The notch: the box that the routing blockages of every layer share."""
    boxes = {}
    for layer, *box in design.routing_blockages:
        boxes.setdefault(tuple(round(value, 3) for value in box), set()).add(layer)
    if not boxes:
        raise LayoutReadError("no routing blockage: the notch is missing")
    box, layers = max(boxes.items(), key=lambda item: len(item[1]))
    return box, layers
