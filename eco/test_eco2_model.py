"""ECO-2's runs in the patched reference model and vector generator.

Run by 'make eco2-model', which points ECO2_MODEL_DIR at the patched copy
and ECO2_CASES at the committed vectors.
"""

import os
import sys

import pytest

sys.path.insert(0, os.environ["ECO2_MODEL_DIR"])

import etamine_model as m  # noqa: E402
import gen_vectors as g  # noqa: E402

RUNS = ["closing_poll", "closing_no_poll", "closing_host_reset"]
# column 0: labels 0 to 59; column 1 joins 0 and 1, so 2 to 59 close at its advance
CLOSED_AT_STOP = set(range(2, 60))


def simulated(name, n_comp):
    """The model after the run, at n_comp components."""
    saved = m.N_COMP
    m.N_COMP = n_comp
    try:
        maker = dict((make.__name__, make) for make in g.ECO2_RUNS)[name + "_case"]
        model, _ = g.simulate(maker())
    finally:
        m.N_COMP = saved
    return model


def kinds(words):
    return [m.parse_box_word(word) for word in words]


def test_committed_vectors_match_the_model():
    outputs, _ = g.generate(g.ECO2_RUNS)
    assert sorted(set(name.split("/")[0] for name in outputs)) == sorted(RUNS)
    for name, text in sorted(outputs.items()):
        with open(os.path.join(os.environ["ECO2_CASES"], name)) as handle:
            assert handle.read() == text, name


def test_release_runs_unchanged_by_the_option():
    """Without --eco2 the generator writes the ten release runs and runs.rst alone."""
    outputs, summaries = g.generate()
    assert "runs.rst" in outputs
    assert [s["name"] for s in summaries] == [make().name for make in g.RUNS]
    eco2, _ = g.generate(g.ECO2_RUNS)
    assert "runs.rst" not in eco2


@pytest.mark.parametrize("n_comp", [2, 4])
@pytest.mark.parametrize("name", RUNS)
def test_stop_records_precede_the_next_run(name, n_comp):
    """Every record of the stopping advance, merge notice, column end and the
    58 closed boxes, is in the stream before the next run's first record."""
    model = simulated(name, n_comp)
    assert len(model.enable_marks) == 2
    _, mark = model.enable_marks[1]
    before = kinds(model.box[:mark])
    after = kinds(model.box[mark:])
    ends = [i for i, r in enumerate(before) if r["kind"] == m.KIND_COLUMN_END]
    assert [before[i]["column"] for i in ends] == [0, 1]
    merges = [i for i, r in enumerate(before) if r["kind"] == m.KIND_MERGE]
    assert [(before[i]["absorbed"], before[i]["survivor"], before[i]["column"]) for i in merges] == [(1, 0, 1)]
    assert ends[0] < merges[0] < ends[1]
    closed = [r for r in before[ends[1] + 1:]]
    assert all(r["kind"] == m.KIND_CLOSED for r in closed)
    assert set(r["label"] for r in closed) == CLOSED_AT_STOP and len(closed) == len(CLOSED_AT_STOP)
    assert all(r["first_column"] == 0 and r["count"] == 1 for r in closed)
    # the next run: its own column ends from column 0, the 64-point object's box
    assert after[0] == {"kind": m.KIND_COLUMN_END, "column": 0, "fg_count": 64}
    assert [(r["kind"], r.get("label")) for r in after[1:]] == [(m.KIND_COLUMN_END, None), (m.KIND_CLOSED, 0)]
    assert after[2]["count"] == 64


@pytest.mark.parametrize("name", RUNS)
def test_points_attribute_within_their_run(name):
    """The stopped run's points go to the boxes before the enable, the open
    cluster of labels 0 and 1 to none, the new run's to its one box."""
    model = simulated(name, 2)
    fg_mark, box_mark = model.enable_marks[1]
    attribution = m.attribute_enables(model.fg, model.box, model.enable_marks)
    assert attribution == model.expected_attribution()
    first = attribution[:fg_mark]
    assert first[:2] == [None, None] and first[60] is None
    assert all(index is not None and index < box_mark for index in first[2:60])
    assert all(index is not None and index >= box_mark for index in attribution[fg_mark:])


def started(model=None):
    """A model enabled with start_empty, COLUMNS 8."""
    block = model or m.EtamineModel([0] * m.COLUMN_BEAMS)
    assert block.ahb_write(m.REGISTERS["COLUMNS"], 8)
    assert block.ahb_write(m.REGISTERS["CTRL"], 7)
    assert block.enabled
    return block


def point(beam, steps, last):
    return m.point_word(beam, 0, steps, 0, 0x0123), last


def test_host_reset_stops_a_running_core_at_the_column_end():
    block = started()
    block.point(*point(0, 1000, False))
    block.host_reset()
    assert block.enabled and block.stop_pending
    assert block.shadows == m.SHADOW_RESET and block.irq_enable == 0
    block.point(*point(1, 1000, True))
    assert not block.enabled and not block.stop_pending
    # the stopped column's records are sent; counters and settings are kept
    assert block.box[-1] == m.column_end_word(0, 2)
    assert block.counters["POINTS"] == 2 and block.config.columns == 8


def test_host_reset_between_columns_stops_at_once():
    block = started()
    block.point(*point(0, 1000, True))
    block.host_reset()
    assert not block.enabled and not block.stop_pending


def test_host_reset_cuts_a_pending_commit_off():
    block = started()
    block.point(*point(0, 1000, False))
    assert block.ahb_write(m.REGISTERS["CTRL"], 5)
    assert block.commit_pending
    block.host_reset()
    assert not block.commit_pending
    assert block.ahb_read(m.REGISTERS["CTRL"]) == 0


def test_host_reset_of_a_disabled_core_keeps_it_disabled():
    block = m.EtamineModel([0] * m.COLUMN_BEAMS)
    block.host_reset()
    assert not block.enabled and not block.stop_pending
