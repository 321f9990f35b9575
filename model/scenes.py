"""Synthetic lidar scenes for the test vectors.

A scene gives, for every fired column (time t counts columns since enable),
the returns of each of the 128 beams: a list of (range, intensity) in return
order, [(0, 0)] for a beam with no return, or None for a beam that does not
arrive. Ranges are in 4 mm steps, as on the point stream.
"""

import math
import random

from etamine_model import COLUMN_BEAMS, geometry_word, point_word

RANGE_STEP_M = 0.004
SENSOR_HEIGHT_M = 2.0
MAX_RANGE_STEPS = 30000
MAX_RETURNS = 3


def beam_elevation_deg(beam):
    return -22.0 + beam * (30.0 / (COLUMN_BEAMS - 1))


def scene_geometry():
    words = []
    for beam in range(COLUMN_BEAMS):
        elevation = math.radians(beam_elevation_deg(beam))
        sin_el = int(round(16384 * math.sin(elevation)))
        cos_el = int(round(16384 * math.cos(elevation)))
        range_offset = (beam * 7) % 9 - 4
        z_offset = int(round(SENSOR_HEIGHT_M / 0.016))
        words.append(geometry_word(sin_el, cos_el, range_offset, z_offset))
    return words


def column_azimuth(column, columns):
    return (column * 65536 // columns + 0x0123) & 0xFFFF


class Scene:
    def __init__(self, columns, seed, noise_steps=2.0, vegetation=True):
        self.columns = columns
        self.random = random.Random(seed)
        self.noise_steps = noise_steps
        self.vegetation = vegetation
        self.objects = []
        self.speckle = {}
        self.missing = {}
        self.extra = {}
        self.azimuths = {}
        layout = random.Random(seed ^ 0x5A5A)
        self.wall_m = [layout.uniform(9.0, 26.0) for _ in range(columns)]
        self.wall_top_m = [layout.uniform(2.5, 5.0) for _ in range(columns)]
        self.vegetation_m = [layout.uniform(4.0, 7.0) if layout.random() < 0.5 else None
                             for _ in range(columns)]

    # Static background

    def background(self, column, beam):
        """Noise-free background ranges of a beam, nearest first."""
        elevation = math.radians(beam_elevation_deg(beam))
        wall = self.wall_m[column]
        ranges = []
        if elevation < 0:
            ground = SENSOR_HEIGHT_M / math.sin(-elevation)
            if ground * math.cos(elevation) < wall:
                ranges.append(ground)
        if not ranges:
            height = wall * math.tan(elevation) + SENSOR_HEIGHT_M
            if 0.0 <= height <= self.wall_top_m[column]:
                ranges.append(wall / math.cos(elevation))
        steps = [int(round(r / RANGE_STEP_M)) for r in ranges]
        return [s for s in steps if 0 < s <= MAX_RANGE_STEPS]

    def _noisy(self, steps):
        return max(1, int(round(steps + self.random.gauss(0.0, self.noise_steps))))

    def _intensity(self, steps, beam):
        return (steps * 7 + beam * 13 + self.random.randrange(8)) & 0xFF

    # Scene contents

    def add_object(self, cells):
        """cells: {time: [(beam_low, beam_high, range, kind)]}; kind solid, dark or double."""
        self.objects.append(cells)

    def add_speckle(self, time, probability):
        self.speckle[time] = probability

    def add_missing(self, time, beams):
        self.missing.setdefault(time, set()).update(beams)

    def add_returns(self, time, beam, ranges):
        """Exact returns of one beam at one time, replacing the scene."""
        self.extra[(time, beam)] = list(ranges)

    def set_azimuth(self, time, azimuth):
        """Azimuth of one fired column, in place of its column's."""
        self.azimuths[time] = azimuth & 0xFFFF

    def beam_returns(self, time, beam):
        column = time % self.columns
        if beam in self.missing.get(time, ()):
            return None
        if (time, beam) in self.extra:
            return [(r, self._intensity(r, beam) if r else 0) for r in self.extra[(time, beam)]]

        ranges = [self._noisy(s) for s in self.background(column, beam)]
        vegetation = self.vegetation_m[column]
        elevation = beam_elevation_deg(beam)
        if self.vegetation and vegetation is not None and -14.0 < elevation < 2.0:
            if self.random.random() < 0.6:
                near = int(round(vegetation / RANGE_STEP_M))
                ranges = [self._noisy(near)] + ranges
                if self.random.random() < 0.4:
                    ranges = sorted([self._noisy(near + 180)] + ranges)

        for cells in self.objects:
            for low, high, steps, kind in cells.get(time, ()):
                if not low <= beam <= high:
                    continue
                if kind == "dark":
                    ranges = []
                elif kind == "double":
                    ranges = [self._noisy(steps), self._noisy(steps + 40)]
                else:
                    behind = [r for r in ranges if r > steps + 400]
                    ranges = [self._noisy(steps)]
                    if beam in (low, high) and behind:
                        ranges.append(behind[0])

        probability = self.speckle.get(time, 0.0)
        if probability and self.random.random() < probability:
            ranges = sorted([self.random.randrange(250, 9000)] + ranges[:1])

        ranges = sorted(ranges)[:MAX_RETURNS]
        if not ranges:
            return [(0, 0)]
        return [(r, self._intensity(r, beam)) for r in ranges]

    def points(self, time, drop_tlast=False):
        """Points of one column: (idle, tlast, tdata), keeping the beam rule at full rate."""
        column = time % self.columns
        azimuth = self.azimuths.get(time, column_azimuth(column, self.columns))
        result = []
        previous_count = 2
        for beam in range(COLUMN_BEAMS):
            returns = self.beam_returns(time, beam)
            if returns is None:
                continue
            for index, (steps, intensity) in enumerate(returns):
                idle = 1 if index == 0 and previous_count == 1 else 0
                result.append([idle, 0, point_word(beam, index, steps, intensity, azimuth)])
            previous_count = len(returns)
        if result and not drop_tlast:
            result[-1][1] = 1
        return result


def box_cells(time, width, beam_low, beam_high, steps, drift=0, kind="solid"):
    return dict((time + k, [(beam_low, beam_high, steps + drift * k, kind)]) for k in range(width))


def u_cells(time, arm_columns, arm_a, arm_b, steps, tail_columns=0):
    """Two arms of beams, joined by a bottom row after arm_columns columns.

    With tail_columns, the arm at higher beams goes on after the join, so the
    slot of the arm at lower beams keeps the object while the other label
    stays in the label line.
    """
    cells = {}
    for k in range(arm_columns):
        cells[time + k] = [(arm_a[0], arm_a[1], steps, "solid"), (arm_b[0], arm_b[1], steps + 5, "solid")]
    cells[time + arm_columns] = [(arm_a[0], arm_b[1], steps, "solid")]
    for k in range(tail_columns):
        cells[time + arm_columns + 1 + k] = [(arm_b[0], arm_b[1], steps + 5, "solid")]
    return cells


def merge_cells(cells, more):
    result = dict((t, list(v)) for t, v in cells.items())
    for t, v in more.items():
        result.setdefault(t, []).extend(v)
    return result
