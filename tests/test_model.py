import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import etamine_model as m  # noqa: E402
import gen_vectors  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def read_hex(path, bits):
    """Words of a $readmemh file; fails on a missing file or a malformed line."""
    digits = (bits + 3) // 4
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d digits" % (path, number, digits))
            words.append(int(text, 16))
    return words


def read_list(path, bits):
    words = read_hex(path, bits)
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count word does not match the entries" % path)
    return words[1:]


# Dither

def test_lfsr_steps():
    # 0xACE1: bits 15, 13, 10 set and 12 clear, so the feedback is 1
    assert m.lfsr_next(0xACE1) == 0x59C3
    assert m.dither_of(0xACE1) == 0xCE1
    assert m.dither_of(0x59C3) == 0x9C3


def test_lfsr_period():
    state = m.DITHER_SEED
    for step in range(1, 70000):
        state = m.lfsr_next(state)
        if state == m.DITHER_SEED:
            break
    assert step == 65535


# Match

def test_match_boundary():
    # 16 d^2 < J2 var with J2 100 and var 256: |d| < 40
    component = (1000, 256, 100)
    assert m.component_matches(1039, component, 100)
    assert m.component_matches(961, component, 100)
    assert not m.component_matches(1040, component, 100)
    assert not m.component_matches(960, component, 100)


def test_empty_component_never_matches():
    assert not m.component_matches(0, (0, 0, 0), 255)
    assert m.match_index(500, [(0, 0, 0), (500, 16, 10)], 100) == 1


def test_lowest_matching_component():
    components = [(1000, 4096, 50), (1001, 4096, 200), (0, 0, 0)]
    assert m.match_index(1000, components, 100) == 0


# Weight update

def test_weight_needs_dither_to_rise():
    # (20 * 156 + dither) >> 12 is 0 below dither 976
    assert m.weight_update(99, True, 20, 0) == 99
    assert m.weight_update(99, True, 20, 975) == 99
    assert m.weight_update(99, True, 20, 976) == 100


def test_weight_fall_is_floored():
    # -1980 + dither: below 0 floors to -1
    assert m.weight_update(99, False, 20, 0) == 98
    assert m.weight_update(99, False, 20, 1979) == 98
    assert m.weight_update(99, False, 20, 1980) == 99


def test_weight_clamps():
    assert m.weight_update(255, True, 4095, 4095) == 255
    assert m.weight_update(0, False, 4095, 4095) == 0


def test_weights_keep_adapting_at_small_alpha():
    # ALPHA 20 (about 0.005): over 200 matched updates along the dither
    # sequence a weight of 99 must rise, and an unmatched one must fall
    state = m.DITHER_SEED
    rising = falling = 99
    for _ in range(200):
        dither = m.dither_of(state)
        rising = m.weight_update(rising, True, 20, dither)
        falling = m.weight_update(falling, False, 20, dither)
        state = m.lfsr_next(state)
    # continuous expectation: 255 - 156 exp(-200 * 20 / 4096) = 196, 99 exp(...) = 37
    assert 186 <= rising <= 206
    assert 27 <= falling <= 47
    stuck = 99
    for _ in range(200):
        stuck = m.weight_update(stuck, True, 20, 0)
    assert stuck == 99


# Decision

def test_decision_by_rank():
    config = m.default_config()
    components = [(1000, 256, 200), (2000, 256, 40), (0, 0, 0)]
    # r = 2000 matches component 1: w'0 = 199 ranks above, 199 > T 179
    assert m.is_foreground(2000, components, config, 0) is True
    # r = 1000 matches component 0: nothing above it
    assert m.is_foreground(1000, components, config, 0) is False
    # T 199: sum above is 199, not above T
    assert m.is_foreground(2000, components, m.default_config(threshold=199), 0) is False
    # no match and no return
    assert m.is_foreground(3000, components, config, 0) is True
    assert m.is_foreground(0, components, config, 0) is None


def test_decision_tie_ranks_lower_index_first():
    config = m.default_config(threshold=0, alpha=0)
    components = [(1000, 256, 50), (2000, 256, 50)]
    # equal w': component 0 ranks above component 1, not below it
    assert m.is_foreground(2000, components, config, 0) is True
    assert m.is_foreground(1000, components, config, 0) is False


# Record update

def test_strong_component_survives_three_unmatched_returns():
    config = m.default_config()
    components = [(5000, 100, 200), (6000, 400, 30), (7000, 400, 20)]
    result, age = m.update_record(components, 9, [2000, 3000, 4000], config, 0)
    # weights 199, 29, 19; lowest weight as read (20) takes 2000, then 30 takes 3000
    assert result == [(5000, 100, 199), (3000, 256, 13), (2000, 256, 13)]
    assert age == 0


def test_replacement_tie_takes_the_highest_index():
    config = m.default_config()
    components = [(100, 256, 50), (200, 256, 10), (300, 256, 10)]
    # eligible 1 and 2 tie at weight 10: component 2 is replaced
    result, _ = m.update_record(components, 0, [1000], config, 0)
    assert result == [(100, 256, 49), (1000, 256, 13), (200, 256, 9)]


def test_mean_and_variance_update():
    config = m.default_config()
    components = [(1000, 256, 100), (0, 0, 0), (0, 0, 0)]
    # d 10: mean (410 + 4000) >> 12 = 1, variance (41 * (100 - 256) + 4000) >> 12 = -1
    result, _ = m.update_record(components, 0, [1010], config, 4000)
    assert result[0] == (1001, 255, 101)
    result, _ = m.update_record(components, 0, [1010], config, 0)
    assert result[0] == (1000, 254, 100)


def test_variance_floor():
    config = m.default_config()
    result, _ = m.update_record([(1000, 16, 100), (0, 0, 0), (0, 0, 0)], 0, [1000], config, 0)
    assert result[0][1] == config.var_min == 16


def test_first_return_gives_the_difference():
    config = m.default_config(beta=4095)
    components = [(1000, 4096, 100), (0, 0, 0), (0, 0, 0)]
    # both match component 0; only the first (d = 10) moves the mean
    result, _ = m.update_record(components, 0, [1010, 990], config, 0)
    assert result[0][0] == 1000 + ((4095 * 10) >> 12)


def test_no_return_beam_only_ages():
    config = m.default_config()
    components = [(1000, 256, 100), (0, 0, 0), (0, 0, 0)]
    assert m.update_record(components, 7, [0], config, 4000) == (components, 8)
    assert m.update_record(components, 255, [0, 0], config, 0)[1] == 255


def test_zero_weight_cleared_and_sorted():
    config = m.default_config()
    components = [(900, 256, 1), (1000, 256, 60), (0, 0, 0)]
    # component 0 falls to 0 and is cleared; variance 256 + floor(-10496 / 4096)
    result, _ = m.update_record(components, 0, [1000], config, 0)
    assert result == [(1000, 253, 60), (0, 0, 0), (0, 0, 0)]


# Packing

def test_pack_three_components():
    value = m.pack_record([(0x1234, 0x5678, 0x9A), (0, 0, 0), (1, 2, 3)], 5, 3)
    assert value == 0x9A_5678_1234 | (0x03_0002_0001 << 80) | (5 << 120)
    assert m.unpack_record(value, 3) == ([(0x1234, 0x5678, 0x9A), (0, 0, 0), (1, 2, 3)], 5)


def test_pack_two_components_leaves_gap_zero():
    value = m.pack_record([(7, 8, 9), (10, 11, 12)], 3, 2)
    assert (value >> 80) & ((1 << 40) - 1) == 0
    assert m.unpack_record(value, 2) == ([(7, 8, 9), (10, 11, 12)], 3)


def test_pack_four_components():
    value = m.pack_record([(0x1234, 0x5678, 0x9A), (5, 0x100, 3), (0, 0, 0), (9, 0x80, 4)], 1, 4)
    # variance 0x5678 stores 0x56 and reads 0x5680; weight 0x9A stores 0x26 and reads 0x9A
    assert value & ((1 << 30) - 1) == 0x1234 | (0x56 << 16) | (0x26 << 24)
    # weight 3 truncates to 0: stored as all zeros
    assert (value >> 30) & ((1 << 30) - 1) == 0
    components, age = m.unpack_record(value, 4)
    assert components[0] == (0x1234, 0x5680, 0x9A)
    assert components[1] == (0, 0, 0)
    assert components[3] == (9, 0, 6)
    assert age == 1


# Geometry

def test_quarter_wave_table():
    assert m.QUARTER_WAVE[0] == 0
    assert m.QUARTER_WAVE[256] == 16384
    assert m.QUARTER_WAVE[128] == 11585
    assert len(m.QUARTER_WAVE) == 257


def test_azimuth_quadrants():
    assert (m.azimuth_sine(0), m.azimuth_cosine(0)) == (0, 16384)
    assert (m.azimuth_sine(256), m.azimuth_cosine(256)) == (16384, 0)
    assert (m.azimuth_sine(512), m.azimuth_cosine(512)) == (0, -16384)
    assert (m.azimuth_sine(768), m.azimuth_cosine(768)) == (-16384, 0)
    assert m.azimuth_sine(1023) == -m.QUARTER_WAVE[1]


def test_ground_frame_level_beam():
    word = m.geometry_word(0, 16384, 0, 0)
    # 1000 steps of 4 mm are 250 steps of 16 mm
    assert m.ground_frame(1000, 0x0000, word) == (250, 0, 0)
    assert m.ground_frame(1000, 0x4000, word) == (0, 250, 0)
    assert m.ground_frame(1000, 0x8000, word) == (-250, 0, 0)


def test_ground_frame_tilted_beam():
    # -30 degrees: h = 1000 * 14189 >> 14 = 866, v = -500, z = -125 + 125
    word = m.geometry_word(-8192, 14189, 0, 125)
    assert m.ground_frame(1000, 0, word) == (216, 0, 0)
    # range offset -4 and a floor on the negative products
    word = m.geometry_word(-8192, 14189, -4, 0)
    # r' = 996: h = 862, v = -498, z = floor(-124.5) = -125
    assert m.ground_frame(1000, 0, word) == (215, 0, -125)


def test_ground_frame_saturates():
    word = m.geometry_word(16384, 16384, 0, 2000)
    assert m.ground_frame(65535, 0, word) == (16383, 0, 2047)
    word = m.geometry_word(0, 16384, -100, 0)
    assert m.ground_frame(50, 0, word) == (0, 0, 0)


# Streams

def test_word_layouts():
    word = m.fg_word(-1, 2, -3, 127, True, 0xAB, 2, 7)
    assert word == 0xFFFF | (2 << 16) | (0xFFD << 32) | (127 << 44) | (1 << 51) \
        | (0xAB << 52) | (2 << 60) | (3 << 62)
    assert m.parse_fg_word(word)["z"] == -3
    assert m.merge_notice_word(9, 4, 17) == 9 | (4 << 7) | (17 << 14) | (1 << 126)
    assert m.column_end_word(5, 300) == 5 | (300 << 12) | (2 << 126)


def small_model(columns=5, gap=125):
    geometry = [m.geometry_word(0, 16384, 0, 0)] * m.COLUMN_BEAMS
    model = m.EtamineModel(geometry)
    model.ahb_write(m.REGISTERS["COLUMNS"], columns)
    model.ahb_write(m.REGISTERS["RANGE_GAP"], gap)
    assert model.ahb_write(m.REGISTERS["CTRL"], 7)
    return model


def send_column(model, column, beams, columns=5):
    """beams: list of (beam, [ranges]); the last point carries tlast."""
    azimuth = column * 65536 // columns
    points = [(b, k, r) for b, ranges in beams for k, r in enumerate(ranges)]
    for n, (beam, ret, range_value) in enumerate(points):
        model.point(m.point_word(beam, ret, range_value, 0, azimuth), n == len(points) - 1)


def test_u_merge_and_close():
    model = small_model()
    # two arms in column 0, split by a no-return beam
    send_column(model, 0, [(10, [1000]), (11, [1000]), (15, [0]), (20, [1000]), (21, [1000])])
    send_column(model, 1, [(b, [1000]) for b in range(10, 22)])
    send_column(model, 2, [(100, [0])])
    send_column(model, 3, [(100, [0])])
    labels = [m.parse_fg_word(w)["label"] for w in model.fg]
    assert labels == [0, 0, 1, 1] + [0] * 12
    records = [m.parse_box_word(w) for w in model.box]
    kinds = [r["kind"] for r in records]
    assert kinds == [2, 1, 2, 2, 0, 2]
    assert records[1] == {"kind": 1, "absorbed": 1, "survivor": 0, "column": 1}
    box = records[4]
    assert (box["label"], box["count"], box["first_column"]) == (0, 16, 0)
    assert box["x_max"] == 250
    assert m.attribute(model.fg, model.box) == [4] * 16
    assert model.expected_attribution() == [4] * 16


def test_multi_return_beam_is_one_object():
    model = small_model()
    send_column(model, 0, [(40, [700, 740]), (41, [0])])
    send_column(model, 1, [(41, [0])])
    send_column(model, 2, [(41, [0])])
    labels = [m.parse_fg_word(w)["label"] for w in model.fg]
    assert labels == [0, 0]
    closed = [r for r in map(m.parse_box_word, model.box) if r["kind"] == 0]
    assert [(b["label"], b["count"]) for b in closed] == [(0, 2)]


def test_no_return_is_background_and_not_emitted():
    model = small_model()
    send_column(model, 0, [(b, [0]) for b in range(128)])
    assert model.fg == []
    assert m.unpack_record(model.dram[model.record_address(0, 5)], 3) == ([(0, 0, 0)] * 3, 1)


def test_slot_exhaustion_and_reuse():
    model = small_model(gap=0)
    # 129 isolated points: ranges 100 apart with a gap of 0
    beams = [(b, [1000 + 100 * b]) for b in range(128)]
    send_column(model, 0, beams)
    send_column(model, 1, [(0, [60000])])
    assert model.counters["UNCLUSTERED"] == 1
    assert model.irq_status == m.IRQ_SLOT_EXHAUSTED
    last = m.parse_fg_word(model.fg[-1])
    assert (last["label"], last["unclustered"]) == (0, 1)
    # slots of column 0 close at the end of column 1 and are free after column 2
    send_column(model, 2, [(0, [30000])])
    send_column(model, 3, [(0, [20000])])
    labels = [m.parse_fg_word(w)["label"] for w in model.fg[-2:]]
    assert m.parse_fg_word(model.fg[-2])["unclustered"] == 1
    assert labels[-1] == 0


def test_order_faults():
    model = small_model()
    azimuth = 0
    model.point(m.point_word(5, 0, 0, 0, azimuth), 0)
    model.point(m.point_word(6, 0, 0, 0, azimuth), 0)
    model.point(m.point_word(6, 0, 0, 0, azimuth), 0)
    model.point(m.point_word(4, 0, 0, 0, azimuth), 0)
    assert model.counters["ORDER_ERRORS"] == 2
    # lost tlast: a new azimuth ends column 0 first
    model.point(m.point_word(0, 0, 0, 0, 13107), 1)
    assert model.counters["ORDER_ERRORS"] == 3
    assert model.column == 2
    assert model.counters["POINTS"] == 5


def test_commit_lands_at_column_end():
    model = small_model()
    model.point(m.point_word(0, 0, 0, 0, 0), 0)
    assert model.ahb_write(m.REGISTERS["THRESHOLD"], 10)
    assert model.ahb_write(m.REGISTERS["CTRL"], 5)
    assert model.ahb_read(m.REGISTERS["CTRL"]) == 5
    assert not model.ahb_write(m.REGISTERS["ALPHA"], 1)
    assert model.config.threshold == 179
    model.point(m.point_word(1, 0, 0, 0, 0), 1)
    assert model.config.threshold == 10
    assert model.ahb_read(m.REGISTERS["CTRL"]) == 1
    assert not model.ahb_write(m.REGISTERS["COLUMNS"], 9)


def test_dram_errors():
    geometry = [m.geometry_word(0, 16384, 0, 0)] * m.COLUMN_BEAMS
    record = m.pack_record([(1000, 256, 100), (0, 0, 0), (0, 0, 0)], 0)
    dram = dict((0x1000 + i * 16, record) for i in range(5 * 128))
    model = m.EtamineModel(geometry, dram, dram_errors=[(1, 0, 0x1000 + 3 * 16),
                                                        (2, 0, 0x1000 + 256)])
    model.ahb_write(m.REGISTERS["BG_BASE_LO"], 0x1000)
    model.ahb_write(m.REGISTERS["COLUMNS"], 5)
    model.ahb_write(m.REGISTERS["CTRL"], 5)
    send_column(model, 0, [(3, [1000]), (4, [1000])])
    # beam 3 was loaded empty, so its return is foreground; beam 4 matched
    assert len(model.fg) == 1
    assert model.counters["AXI_ERRORS"] == 2
    assert model.irq_status == m.IRQ_AXI_ERROR
    assert m.unpack_record(model.dram[0x1000 + 3 * 16], 3)[0][0] == (1000, 256, 13)


# Attribution

def test_attribution_follows_late_survivor():
    # 9 merges into 4, then 4 into 2 in the same column; the notice of 9 names 2
    fg = [m.fg_word(0, 0, 0, 9, False, 0, 0, 0)]
    box = [m.merge_notice_word(4, 2, 0), m.merge_notice_word(9, 2, 0), m.column_end_word(0, 1),
           m.column_end_word(1, 0),
           m.closed_box_word(dict(x_min=0, x_max=0, y_min=0, y_max=0, z_min=0, z_max=0,
                                  count=3, label=2, first_column=0))]
    assert m.attribute(fg, box) == [4]


def test_attribution_rejects_wrong_column_bits():
    fg = [m.fg_word(0, 0, 0, 9, False, 0, 0, 1)]
    box = [m.column_end_word(0, 1)]
    with pytest.raises(ValueError):
        m.attribute(fg, box)


def test_attribution_misses_a_dropped_notice():
    model = small_model()
    send_column(model, 0, [(10, [1000]), (15, [0]), (20, [1000])])
    send_column(model, 1, [(b, [1000]) for b in range(10, 22)])
    send_column(model, 2, [(100, [0])])
    send_column(model, 3, [(100, [0])])
    expected = model.expected_attribution()
    assert m.attribute(model.fg, model.box) == expected
    broken = [w for w in model.box if m.parse_box_word(w)["kind"] != m.KIND_MERGE]
    assert m.attribute(model.fg, broken) != [None if e is None else e - 1 for e in expected]


# Vectors

@pytest.fixture(scope="module")
def generated():
    return gen_vectors.generate()


def test_runs_attribute_from_their_streams(generated):
    outputs, summaries = generated
    for summary in summaries:
        name = summary["name"]
        fg = read_list_text(outputs[name + "/fg.hex"], 64)
        box = read_list_text(outputs[name + "/box.hex"], 128)
        attr = read_list_text(outputs[name + "/attr.hex"], 32)
        assert len(attr) == len(fg)
        expected = [None if a == 0 else a - 1 for a in attr]
        if name == "commit":
            continue
        assert m.attribute(fg, box) == expected, name


def read_list_text(text, bits):
    digits = (bits + 3) // 4
    lines = text.split("\n")[:-1]
    assert all(len(line) == digits for line in lines)
    words = [int(line, 16) for line in lines]
    assert words[0] == len(words) - 1
    return words[1:]


def test_committed_vectors_match_the_model(generated):
    outputs, _ = generated
    for name, text in outputs.items():
        with open(os.path.join(CASES, name)) as handle:
            assert handle.read() == text, name


def test_committed_vectors_read_back():
    for run in sorted(os.listdir(CASES)):
        folder = os.path.join(CASES, run)
        if not os.path.isdir(folder):
            continue
        assert len(read_hex(os.path.join(folder, "geom.hex"), 64)) == 128
        assert len(read_hex(os.path.join(folder, "counts.hex"), 32)) == 7
        assert len(read_hex(os.path.join(folder, "knobs.hex"), 32)) == 8
        points = read_list(os.path.join(folder, "points.hex"), 80)
        counts = read_hex(os.path.join(folder, "counts.hex"), 32)
        fg = read_list(os.path.join(folder, "fg.hex"), 64)
        # a run that enables the core again clears the counters there
        if run != "commit" and not run.startswith("closing_"):
            assert counts[0] == len(points)
            assert counts[1] == len(fg)
        table_in = read_list(os.path.join(folder, "dram_in.hex"), 128)
        table_out = read_list(os.path.join(folder, "dram_out.hex"), 128)
        assert len(table_in) == len(table_out) and len(table_in) % 128 == 0
        for name, bits in (("regs.hex", 64), ("events.hex", 128), ("errors.hex", 64),
                           ("box.hex", 128), ("attr.hex", 32)):
            read_list(os.path.join(folder, name), bits)


def test_reader_fails_on_bad_input(tmp_path):
    path = tmp_path / "fg.hex"
    path.write_text("0002\n0000000000000001\n")
    with pytest.raises(ValueError):
        read_hex(str(path), 64)
    path.write_text("0000000000000002\n0000000000000001\n")
    with pytest.raises(ValueError):
        read_list(str(path), 64)
    with pytest.raises(OSError):
        read_hex(str(tmp_path / "missing.hex"), 64)


def test_check_fails_on_a_changed_vector(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    script = os.path.join(ROOT, "model", "gen_vectors.py")
    clean = subprocess.run([sys.executable, script, "--check", "--out", str(copy)],
                           capture_output=True, text=True)
    assert clean.returncode == 0, clean.stdout
    fg = copy / "merge" / "fg.hex"
    lines = fg.read_text().split("\n")
    lines[1] = "%016x" % (int(lines[1], 16) ^ 1)
    fg.write_text("\n".join(lines))
    (copy / "order" / "box.hex").unlink()
    broken = subprocess.run([sys.executable, script, "--check", "--out", str(copy)],
                            capture_output=True, text=True)
    assert broken.returncode == 1
    assert "differs: merge/fg.hex" in broken.stdout
    assert "differs: order/box.hex (missing)" in broken.stdout
