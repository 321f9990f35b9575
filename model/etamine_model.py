"""Bit-accurate reference model of Etamine-BGS at record and point level.

The model follows doc/interface.rst. It has no notion of cycles: it takes the
register writes, the points and the DRAM table, and produces the two output
streams, the table after the run and the counters. Streams that the
specification leaves in free order are produced in one fixed order, and
attribute() ties points to boxes from the streams alone.
"""

import math

# The top's N_COMP: the value that brings the block nearest its planned size.
N_COMP = 2
COLUMN_BEAMS = 128
SLOTS = 128
BURST_BEAMS = 16
RECORD_BYTES = 16
COLUMN_BYTES = COLUMN_BEAMS * RECORD_BYTES
DITHER_SEED = 0xACE1
COUNTER_MAX = 0xFFFFFFFF
BOX_COUNT_MAX = 0xFFFF

KIND_CLOSED = 0
KIND_MERGE = 1
KIND_COLUMN_END = 2

REGISTERS = {
    "CTRL": 0x00,
    "STATUS": 0x04,
    "IRQ_STATUS": 0x08,
    "IRQ_ENABLE": 0x0C,
    "BG_BASE_LO": 0x10,
    "BG_BASE_HI": 0x14,
    "COLUMNS": 0x18,
    "ALPHA": 0x20,
    "BETA": 0x24,
    "MATCH": 0x28,
    "THRESHOLD": 0x2C,
    "VARIANCE": 0x30,
    "WEIGHT_INIT": 0x34,
    "RANGE_GAP": 0x38,
    "GEOM_ADDR": 0x40,
    "GEOM_DATA_LO": 0x44,
    "GEOM_DATA_HI": 0x48,
    "POINTS": 0x50,
    "FG_POINTS": 0x54,
    "UNCLUSTERED": 0x58,
    "ORDER_ERRORS": 0x5C,
    "AXI_ERRORS": 0x60,
    "COLUMN": 0x64,
}

SHADOW_RESET = {
    "CTRL": 0,
    "BG_BASE_LO": 0,
    "BG_BASE_HI": 0,
    "COLUMNS": 1024,
    "ALPHA": 20,
    "BETA": 41,
    "MATCH": 100,
    "THRESHOLD": 179,
    "VARIANCE": 0x0010_0100,
    "WEIGHT_INIT": 13,
    "RANGE_GAP": 125,
}

COUNTER_NAMES = ["POINTS", "FG_POINTS", "UNCLUSTERED", "ORDER_ERRORS", "AXI_ERRORS"]

IRQ_AXI_ERROR = 1
IRQ_ORDER_ERROR = 2
IRQ_SLOT_EXHAUSTED = 4


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate_signed(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# Record packing

def unpack_record(value, n_comp=None):
    """Return ([(mean, variance, weight)] * n_comp, age) in datapath widths."""
    n_comp = N_COMP if n_comp is None else n_comp
    components = []
    for k in range(n_comp):
        if n_comp == 4:
            field = (value >> (30 * k)) & ((1 << 30) - 1)
            mean = field & 0xFFFF
            variance8 = (field >> 16) & 0xFF
            weight6 = (field >> 24) & 0x3F
            variance = (variance8 << 8) | (128 if variance8 else 0)
            weight = (weight6 << 2) | (2 if weight6 else 0)
        else:
            field = (value >> (40 * k)) & ((1 << 40) - 1)
            mean = field & 0xFFFF
            variance = (field >> 16) & 0xFFFF
            weight = (field >> 32) & 0xFF
        if weight == 0:
            components.append((0, 0, 0))
        else:
            components.append((mean, variance, weight))
    age = (value >> 120) & 0xFF
    return components, age


def pack_record(components, age, n_comp=None):
    n_comp = N_COMP if n_comp is None else n_comp
    value = 0
    for k, (mean, variance, weight) in enumerate(components):
        if n_comp == 4:
            weight6 = weight >> 2
            if weight6 == 0:
                continue
            field = mean | ((variance >> 8) << 16) | (weight6 << 24)
            value |= field << (30 * k)
        else:
            if weight == 0:
                continue
            field = mean | (variance << 16) | (weight << 32)
            value |= field << (40 * k)
    value |= (age & 0xFF) << 120
    return value


# Dither

def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def dither_of(state):
    return state & 0xFFF


# Mixture arithmetic

def component_matches(range_value, component, match_j2):
    mean, variance, weight = component
    if weight == 0:
        return False
    difference = range_value - mean
    return 16 * difference * difference < match_j2 * variance


def match_index(range_value, components, match_j2):
    for k, component in enumerate(components):
        if component_matches(range_value, component, match_j2):
            return k
    return None


def weight_update(weight, matched, alpha, dither):
    target = 255 if matched else 0
    return clamp(weight + ((alpha * (target - weight) + dither) >> 12), 0, 255)


def is_foreground(range_value, components, config, dither):
    """Decision of one return against the record as read; None for no return."""
    if range_value == 0:
        return None
    matched = match_index(range_value, components, config.match_j2)
    if matched is None:
        return True
    updated = [weight_update(c[2], k == matched, config.alpha, dither)
               for k, c in enumerate(components)]
    above = 0
    for j, weight in enumerate(updated):
        if weight > updated[matched] or (weight == updated[matched] and j < matched):
            above += weight
    return above > config.threshold


def update_record(components, age, ranges, config, dither):
    """Record update of one beam from the ranges of its returns, in return order."""
    returns = [r for r in ranges if r != 0]
    if not returns:
        return list(components), min(age + 1, 255)

    matches = [match_index(r, components, config.match_j2) for r in returns]
    matched_set = set(m for m in matches if m is not None)

    result = []
    for k, (mean, variance, weight) in enumerate(components):
        new_weight = weight_update(weight, k in matched_set, config.alpha, dither)
        if k in matched_set:
            first = matches.index(k)
            difference = returns[first] - mean
            square = min(difference * difference, 65535)
            mean = clamp(mean + ((config.beta * difference + dither) >> 12), 0, 65535)
            variance = clamp(variance + ((config.beta * (square - variance) + dither) >> 12),
                             config.var_min, 65535)
        result.append((mean, variance, new_weight))

    # Replacement
    protected = None
    for k, component in enumerate(components):
        if component[2] != 0 and (protected is None or component[2] > components[protected][2]):
            protected = k
    eligible = [k for k in range(len(components)) if k not in matched_set and k != protected]
    for r, m in zip(returns, matches):
        if m is not None or not eligible:
            continue
        target = eligible[0]
        for k in eligible:
            if components[k][2] <= components[target][2]:
                target = k
        eligible.remove(target)
        result[target] = (r, config.var_init, config.weight_init)

    result = [c if c[2] != 0 else (0, 0, 0) for c in result]
    result = sorted(result, key=lambda c: -c[2])
    return result, 0


# Geometry

QUARTER_WAVE = [math.floor(16384 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)]


def azimuth_sine(angle):
    angle &= 1023
    quadrant = angle >> 8
    offset = angle & 0xFF
    if quadrant == 0:
        return QUARTER_WAVE[offset]
    if quadrant == 1:
        return QUARTER_WAVE[256 - offset]
    if quadrant == 2:
        return -QUARTER_WAVE[offset]
    return -QUARTER_WAVE[256 - offset]


def azimuth_cosine(angle):
    return azimuth_sine((angle + 256) & 1023)


def geometry_word(sin_el, cos_el, range_offset, z_offset):
    return (to_unsigned(sin_el, 16) | (to_unsigned(cos_el, 16) << 16)
            | (to_unsigned(range_offset, 16) << 32) | (to_unsigned(z_offset, 16) << 48))


def ground_frame(range_value, azimuth, word):
    sin_el = to_signed(word, 16)
    cos_el = to_signed(word >> 16, 16)
    range_offset = to_signed(word >> 32, 16)
    z_offset = to_signed(word >> 48, 16)
    corrected = max(range_value + range_offset, 0)
    horizontal = (corrected * cos_el) >> 14
    vertical = (corrected * sin_el) >> 14
    angle = (azimuth >> 6) & 1023
    x = (horizontal * azimuth_cosine(angle)) >> 16
    y = (horizontal * azimuth_sine(angle)) >> 16
    z = (vertical >> 2) + z_offset
    return saturate_signed(x, 16), saturate_signed(y, 16), saturate_signed(z, 12)


# Stream words

def point_word(beam, ret, range_value, intensity, azimuth):
    return (beam & 0x7F) | ((ret & 3) << 8) | ((range_value & 0xFFFF) << 16) \
        | ((intensity & 0xFF) << 32) | ((azimuth & 0xFFFF) << 48)


def fg_word(x, y, z, label, unclustered, intensity, ret, column):
    return (to_unsigned(x, 16) | (to_unsigned(y, 16) << 16) | (to_unsigned(z, 12) << 32)
            | ((label & 0x7F) << 44) | ((1 if unclustered else 0) << 51)
            | ((intensity & 0xFF) << 52) | ((ret & 3) << 60) | ((column & 3) << 62))


def parse_fg_word(word):
    return {
        "x": to_signed(word, 16),
        "y": to_signed(word >> 16, 16),
        "z": to_signed(word >> 32, 12),
        "label": (word >> 44) & 0x7F,
        "unclustered": (word >> 51) & 1,
        "intensity": (word >> 52) & 0xFF,
        "return": (word >> 60) & 3,
        "column_bits": (word >> 62) & 3,
    }


def closed_box_word(box):
    return (to_unsigned(box["x_min"], 16) | (to_unsigned(box["x_max"], 16) << 16)
            | (to_unsigned(box["y_min"], 16) << 32) | (to_unsigned(box["y_max"], 16) << 48)
            | (to_unsigned(box["z_min"], 12) << 64) | (to_unsigned(box["z_max"], 12) << 76)
            | ((box["count"] & 0xFFFF) << 88) | ((box["label"] & 0x7F) << 104)
            | ((box["first_column"] & 0xFFF) << 111) | (KIND_CLOSED << 126))


def merge_notice_word(absorbed, survivor, column):
    return (absorbed & 0x7F) | ((survivor & 0x7F) << 7) | ((column & 0xFFF) << 14) \
        | (KIND_MERGE << 126)


def column_end_word(column, fg_count):
    return (column & 0xFFF) | ((fg_count & 0xFFFF) << 12) | (KIND_COLUMN_END << 126)


def parse_box_word(word):
    kind = (word >> 126) & 3
    if kind == KIND_CLOSED:
        return {
            "kind": kind,
            "x_min": to_signed(word, 16), "x_max": to_signed(word >> 16, 16),
            "y_min": to_signed(word >> 32, 16), "y_max": to_signed(word >> 48, 16),
            "z_min": to_signed(word >> 64, 12), "z_max": to_signed(word >> 76, 12),
            "count": (word >> 88) & 0xFFFF,
            "label": (word >> 104) & 0x7F,
            "first_column": (word >> 111) & 0xFFF,
        }
    if kind == KIND_MERGE:
        return {"kind": kind, "absorbed": word & 0x7F, "survivor": (word >> 7) & 0x7F,
                "column": (word >> 14) & 0xFFF}
    if kind == KIND_COLUMN_END:
        return {"kind": kind, "column": word & 0xFFF, "fg_count": (word >> 12) & 0xFFFF}
    raise ValueError("box record of unknown kind %d" % kind)


# Configuration

class Config:
    """The core's copy of the shadows, as loaded by a commit."""

    def __init__(self, shadows):
        self.enable = shadows["CTRL"] & 1
        self.start_empty = (shadows["CTRL"] >> 1) & 1
        self.bg_base = ((shadows["BG_BASE_HI"] & 0xFF) << 32) | (shadows["BG_BASE_LO"] & 0xFFFFF000)
        self.columns = shadows["COLUMNS"]
        self.alpha = shadows["ALPHA"] & 0xFFF
        self.beta = shadows["BETA"] & 0xFFF
        self.match_j2 = shadows["MATCH"] & 0xFF
        self.threshold = shadows["THRESHOLD"] & 0xFF
        self.var_init = shadows["VARIANCE"] & 0xFFFF
        self.var_min = (shadows["VARIANCE"] >> 16) & 0xFFFF
        self.weight_init = shadows["WEIGHT_INIT"] & 0xFF
        self.range_gap = shadows["RANGE_GAP"] & 0xFFFF


def default_config(**changes):
    shadows = dict(SHADOW_RESET)
    config = Config(shadows)
    for name, value in changes.items():
        setattr(config, name, value)
    return config


# Cluster slots

class Slot:
    def __init__(self):
        self.parent = 0
        self.live = False
        self.closing = False
        self.last_column = 0
        self.first_column = 0
        self.x_min = self.x_max = self.y_min = self.y_max = self.z_min = self.z_max = 0
        self.count = 0
        self.instance = None


class Instances:
    """Every slot allocation of a run, for the model's own attribution."""

    def __init__(self):
        self.parent = []
        self.box = {}

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def root(self, instance):
        while self.parent[instance] != instance:
            instance = self.parent[instance]
        return instance


class Clusterer:
    def __init__(self, instances):
        self.slots = [Slot() for _ in range(SLOTS)]
        for label, slot in enumerate(self.slots):
            slot.parent = label
        self.previous_line = [None] * COLUMN_BEAMS
        self.current_line = [None] * COLUMN_BEAMS
        self.instances = instances

    def free_label(self):
        for label, slot in enumerate(self.slots):
            if not slot.live and not slot.closing:
                return label
        return None

    def add_point(self, label, column, x, y, z):
        slot = self.slots[label]
        slot.x_min = min(slot.x_min, x)
        slot.x_max = max(slot.x_max, x)
        slot.y_min = min(slot.y_min, y)
        slot.y_max = max(slot.y_max, y)
        slot.z_min = min(slot.z_min, z)
        slot.z_max = max(slot.z_max, z)
        slot.count = min(slot.count + 1, BOX_COUNT_MAX)
        slot.last_column = column

    def allocate(self, label, column, x, y, z):
        slot = self.slots[label]
        slot.parent = label
        slot.live = True
        slot.closing = False
        slot.first_column = column
        slot.last_column = column
        slot.x_min = slot.x_max = x
        slot.y_min = slot.y_max = y
        slot.z_min = slot.z_max = z
        slot.count = 1
        slot.instance = self.instances.new()

    def absorb(self, absorbed, survivor):
        for slot in self.slots:
            if slot.live and slot.parent == absorbed:
                slot.parent = survivor
        self.instances.parent[self.slots[absorbed].instance] = self.slots[survivor].instance


# Core

class EtamineModel:
    def __init__(self, geometry, dram=None, n_comp=None, dram_errors=()):
        self.geometry = list(geometry)
        self.dram = dict(dram or {})
        self.n_comp = N_COMP if n_comp is None else n_comp
        self.read_errors = set()
        self.write_errors = set()
        for channel, occurrence, address in dram_errors:
            if channel == 1:
                self.read_errors.add((address, occurrence))
            elif channel == 2:
                self.write_errors.add((address, occurrence))
            else:
                raise ValueError("DRAM error of unknown channel %d" % channel)
        self.read_occurrence = {}
        self.write_occurrence = {}

        self.shadows = dict(SHADOW_RESET)
        self.irq_enable = 0
        self.irq_status = 0
        self.commit_pending = False
        self.config = Config(self.shadows)
        self.enabled = False
        self.counters = dict((name, 0) for name in COUNTER_NAMES)

        self.fg = []
        self.fg_instance = []
        self.box = []
        self.box_instance = []
        self.read_log = []
        self.write_log = []
        self.fired_total = 0
        self.enable_marks = []
        self.instances = Instances()
        self._reset_core_state()

    def _reset_core_state(self):
        self.column = 0
        self.fired = 0
        self.in_column = False
        self.column_azimuth = 0
        self.previous_order = None
        self.predecessor = None
        self.beam = None
        self.beam_returns = []
        self.beam_labels = None
        self.records = [0] * COLUMN_BEAMS
        self.column_fg = 0
        self.lfsr = DITHER_SEED
        self.clusterer = Clusterer(self.instances)

    # Counters and status

    def _count(self, name, irq_bit=0):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)
        self.irq_status |= irq_bit

    # Registers

    def _core_idle(self):
        return not self.in_column

    def ahb_write(self, address, data):
        """Register write; returns True for OKAY, False for ERROR."""
        address &= 0xFF
        names = dict((v, k) for k, v in REGISTERS.items())
        name = names.get(address)
        if name is None:
            return True
        locked = self.enabled or not self._core_idle()
        if name in ("BG_BASE_LO", "BG_BASE_HI", "COLUMNS", "GEOM_DATA_HI") and locked:
            return False
        if name in SHADOW_RESET and self.commit_pending:
            return False
        if name == "IRQ_STATUS":
            self.irq_status &= ~data
            return True
        if name == "IRQ_ENABLE":
            self.irq_enable = data & 7
            return True
        if name == "GEOM_ADDR":
            self.geometry_address = data & 0x7F
            return True
        if name == "GEOM_DATA_LO":
            self.geometry_low = data
            return True
        if name == "GEOM_DATA_HI":
            address = getattr(self, "geometry_address", 0)
            self.geometry[address] = (data << 32) | getattr(self, "geometry_low", 0)
            self.geometry_address = (address + 1) & 0x7F
            return True
        if name not in SHADOW_RESET:
            return True
        if name == "CTRL":
            self.shadows["CTRL"] = data & 3
            if data & 4:
                self.commit_pending = True
                if self._core_idle():
                    self._apply_commit()
            return True
        if name == "COLUMNS":
            data = clamp(data & 0x1FFF, 5, 4096)
        if name == "VARIANCE" and (data >> 16) == 0:
            data |= 1 << 16
        if name == "BG_BASE_LO":
            data &= 0xFFFFF000
        self.shadows[name] = data
        return True

    def ahb_read(self, address):
        address &= 0xFF
        names = dict((v, k) for k, v in REGISTERS.items())
        name = names.get(address)
        if name is None:
            return 0
        if name == "CTRL":
            return self.shadows["CTRL"] | (4 if self.commit_pending else 0)
        if name == "STATUS":
            return ((1 if self.enabled else 0) | (2 if self._core_idle() else 0)
                    | (16 if self.commit_pending else 0))
        if name == "IRQ_STATUS":
            return self.irq_status
        if name == "IRQ_ENABLE":
            return self.irq_enable
        if name in self.counters:
            return self.counters[name]
        if name == "COLUMN":
            return self.column
        if name == "GEOM_ADDR":
            return getattr(self, "geometry_address", 0)
        if name in SHADOW_RESET:
            return self.shadows[name]
        return 0

    def _apply_commit(self):
        was_enabled = self.enabled
        self.config = Config(self.shadows)
        self.commit_pending = False
        if self.config.enable and not was_enabled:
            self.enabled = True
            self.enable_marks.append((len(self.fg), len(self.box)))
            self.counters = dict((name, 0) for name in COUNTER_NAMES)
            self._reset_core_state()
            self._load_column()
        elif not self.config.enable and was_enabled:
            # open clusters are dropped without a box
            self.enabled = False
            self._reset_core_state()

    # DRAM table

    def record_address(self, column, beam):
        return self.config.bg_base + column * COLUMN_BYTES + beam * RECORD_BYTES

    def _load_column(self):
        if self.config.start_empty and self.fired < self.config.columns:
            self.records = [0] * COLUMN_BEAMS
            return
        records = []
        for burst in range(COLUMN_BEAMS // BURST_BEAMS):
            burst_address = self.record_address(self.column, burst * BURST_BEAMS)
            occurrence = self.read_occurrence.get(burst_address, 0)
            self.read_occurrence[burst_address] = occurrence + 1
            self.read_log.append((burst_address, occurrence))
            for beam in range(burst * BURST_BEAMS, (burst + 1) * BURST_BEAMS):
                address = self.record_address(self.column, beam)
                if (address, occurrence) in self.read_errors:
                    self._count("AXI_ERRORS", IRQ_AXI_ERROR)
                    records.append(0)
                else:
                    records.append(self.dram.get(address, 0))
        self.records = records

    def _write_column(self):
        for burst in range(COLUMN_BEAMS // BURST_BEAMS):
            burst_address = self.record_address(self.column, burst * BURST_BEAMS)
            occurrence = self.write_occurrence.get(burst_address, 0)
            self.write_occurrence[burst_address] = occurrence + 1
            self.write_log.append((burst_address, occurrence))
            for beam in range(burst * BURST_BEAMS, (burst + 1) * BURST_BEAMS):
                self.dram[self.record_address(self.column, beam)] = self.records[beam]
            if (burst_address, occurrence) in self.write_errors:
                self._count("AXI_ERRORS", IRQ_AXI_ERROR)

    # Points

    def point(self, tdata, tlast):
        if not self.enabled:
            raise RuntimeError("point offered while the core is disabled")
        self._count("POINTS")
        beam = tdata & 0x7F
        ret = (tdata >> 8) & 3
        range_value = (tdata >> 16) & 0xFFFF
        intensity = (tdata >> 32) & 0xFF
        azimuth = (tdata >> 48) & 0xFFFF

        if self.in_column and azimuth != self.column_azimuth:
            self._count("ORDER_ERRORS", IRQ_ORDER_ERROR)
            self._advance()
            if not self.enabled:
                raise RuntimeError("point offered after a disabling commit")
        if not self.in_column:
            self.in_column = True
            self.column_azimuth = azimuth
            self.previous_order = None
            self.predecessor = None

        if self.previous_order is not None:
            previous_beam, previous_ret = self.previous_order
            if beam < previous_beam or (beam == previous_beam and ret <= previous_ret):
                self._count("ORDER_ERRORS", IRQ_ORDER_ERROR)
                if tlast:
                    self._advance()
                return
        self.previous_order = (beam, ret)

        if beam != self.beam:
            self._finish_beam()
            self.beam = beam
            self.beam_returns = []
            self.beam_components, self.beam_age = unpack_record(self.records[beam], self.n_comp)
            self.beam_label = None
        self.beam_returns.append(range_value)
        self._process_return(beam, ret, range_value, intensity, azimuth)

        if tlast:
            self._advance()

    def _process_return(self, beam, ret, range_value, intensity, azimuth):
        dither = dither_of(self.lfsr)
        foreground = is_foreground(range_value, self.beam_components, self.config, dither)
        if not foreground:
            self.predecessor = None
            return

        x, y, z = ground_frame(range_value, azimuth, self.geometry[beam])
        clusterer = self.clusterer
        gap = self.config.range_gap
        roots = set()
        if self.predecessor is not None:
            label, previous_range = self.predecessor
            if abs(range_value - previous_range) <= gap:
                roots.add(clusterer.slots[label].parent)
        for neighbour in (beam - 1, beam, beam + 1):
            if 0 <= neighbour < COLUMN_BEAMS:
                entry = clusterer.previous_line[neighbour]
                if entry is not None and abs(range_value - entry[1]) <= gap:
                    roots.add(clusterer.slots[entry[0]].parent)

        if roots:
            label = min(roots)
            for absorbed in sorted(roots - {label}):
                clusterer.absorb(absorbed, label)
                self.box.append(merge_notice_word(absorbed, label, self.column))
                self.box_instance.append(None)
            clusterer.add_point(label, self.column, x, y, z)
            unclustered = False
        else:
            label = clusterer.free_label()
            if label is None:
                unclustered = True
                label = 0
                self._count("UNCLUSTERED", IRQ_SLOT_EXHAUSTED)
            else:
                clusterer.allocate(label, self.column, x, y, z)
                unclustered = False

        self.fg.append(fg_word(x, y, z, label, unclustered, intensity, ret, self.column))
        self.fg_instance.append(None if unclustered else clusterer.slots[label].instance)
        self._count("FG_POINTS")
        self.column_fg += 1
        if unclustered:
            self.predecessor = None
        else:
            self.predecessor = (label, range_value)
            self.beam_label = (label, range_value)

    def _finish_beam(self):
        if self.beam is None:
            return
        dither = dither_of(self.lfsr)
        components, age = update_record(self.beam_components, self.beam_age,
                                        self.beam_returns, self.config, dither)
        self.records[self.beam] = pack_record(components, age, self.n_comp)
        self.clusterer.current_line[self.beam] = self.beam_label
        self.lfsr = lfsr_next(self.lfsr)
        self.beam = None

    def _advance(self):
        self._finish_beam()
        self._write_column()
        clusterer = self.clusterer
        column = self.column
        self.box.append(column_end_word(column, self.column_fg))
        self.box_instance.append(None)

        # free the slots closed at the previous advance
        for slot in clusterer.slots:
            if slot.closing:
                slot.closing = False
                slot.live = False

        # close roots not extended by this column
        for label, slot in enumerate(clusterer.slots):
            if not slot.live or slot.parent != label or slot.last_column == column:
                continue
            members = [s for s in clusterer.slots if s.live and s.parent == label]
            first = max(members, key=lambda s: (column - s.first_column) % self.config.columns)
            box = {
                "x_min": min(s.x_min for s in members), "x_max": max(s.x_max for s in members),
                "y_min": min(s.y_min for s in members), "y_max": max(s.y_max for s in members),
                "z_min": min(s.z_min for s in members), "z_max": max(s.z_max for s in members),
                "count": min(sum(s.count for s in members), BOX_COUNT_MAX),
                "label": label,
                "first_column": first.first_column,
            }
            self.box.append(closed_box_word(box))
            self.box_instance.append(slot.instance)
            self.instances.box[slot.instance] = len(self.box) - 1
            for member in members:
                member.closing = True

        clusterer.previous_line = clusterer.current_line
        clusterer.current_line = [None] * COLUMN_BEAMS
        self.column = (column + 1) % self.config.columns
        self.fired += 1
        self.fired_total += 1
        self.column_fg = 0
        self.in_column = False
        self.previous_order = None
        self.predecessor = None

        if self.commit_pending:
            self._apply_commit()
        if self.enabled:
            self._load_column()

    # Results

    def expected_attribution(self):
        """Box index of every foreground point, or None, from the model's own state."""
        result = []
        for instance in self.fg_instance:
            if instance is None:
                result.append(None)
                continue
            result.append(self.instances.box.get(self.instances.root(instance)))
        return result

    def table(self):
        columns = self.config.columns
        return [self.dram.get(self.record_address(c, b), 0)
                for c in range(columns) for b in range(COLUMN_BEAMS)]

    def counts(self):
        return [self.counters[name] for name in COUNTER_NAMES] + [self.column, self.irq_status]


# Output attribution

def attribute(fg_words, box_words):
    """Tie every emitted point to one closed box, from the two streams alone.

    Returns, for each point, the index of its closed box in box_words, or None
    when the point is unclustered or its cluster has not closed. Raises
    ValueError when the streams cannot be attributed.
    """
    records = [parse_box_word(word) for word in box_words]

    # Segment s holds the records after the s-th column end
    segment_of = []
    column_ends = []
    segment = 0
    for index, record in enumerate(records):
        segment_of.append(segment)
        if record["kind"] == KIND_COLUMN_END:
            column_ends.append(index)
            segment += 1

    # Column of each point from the column-end counts
    point_segment = []
    for s, index in enumerate(column_ends):
        record = records[index]
        for _ in range(record["fg_count"]):
            point_segment.append(s)
    if len(point_segment) > len(fg_words):
        raise ValueError("column ends count %d points, stream has %d"
                         % (len(point_segment), len(fg_words)))

    merges = {}
    boxes = {}
    for index, record in enumerate(records):
        if record["kind"] == KIND_MERGE:
            merges.setdefault(record["absorbed"], []).append(index)
        elif record["kind"] == KIND_CLOSED:
            boxes.setdefault(record["label"], []).append(index)

    def next_record(label, from_segment):
        # first notice absorbing label in a segment >= from_segment, or its box after it
        found = []
        for index in merges.get(label, []):
            if segment_of[index] >= from_segment:
                found.append((segment_of[index], "merge", index))
                break
        for index in boxes.get(label, []):
            if segment_of[index] >= from_segment + 1:
                found.append((segment_of[index], "box", index))
                break
        if not found:
            return None
        found.sort()
        if len(found) == 2 and found[0][0] == found[1][0]:
            raise ValueError("label %d has a notice and a box in one column" % label)
        return found[0]

    result = []
    for n, word in enumerate(fg_words):
        point = parse_fg_word(word)
        if n >= len(point_segment):
            result.append(None)
            continue
        s = point_segment[n]
        column = records[column_ends[s]]["column"]
        if point["column_bits"] != column & 3:
            raise ValueError("point %d has column bits %d in column %d"
                             % (n, point["column_bits"], column))
        if point["unclustered"]:
            result.append(None)
            continue
        label = point["label"]
        segment = s
        for _ in range(SLOTS + 1):
            step = next_record(label, segment)
            if step is None:
                result.append(None)
                break
            step_segment, kind, index = step
            if kind == "box":
                result.append(index)
                break
            label = records[index]["survivor"]
            segment = step_segment
        else:
            raise ValueError("point %d: merge notices form a loop" % n)
    return result


def attribute_enables(fg_words, box_words, marks):
    """attribute() over each enable period; marks are the stream lengths at each enable."""
    bounds = list(marks) + [(len(fg_words), len(box_words))]
    result = []
    for (fg_start, box_start), (fg_end, box_end) in zip(bounds, bounds[1:]):
        part = attribute(fg_words[fg_start:fg_end], box_words[box_start:box_end])
        result += [None if index is None else index + box_start for index in part]
    return result
