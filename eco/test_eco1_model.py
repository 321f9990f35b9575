"""ECO-1's registers in the patched reference model.

Run by 'make eco1-model', which points ECO1_MODEL_DIR at the patched copy.
"""

import os
import sys

sys.path.insert(0, os.environ["ECO1_MODEL_DIR"])

import etamine_model as m  # noqa: E402


def model():
    return m.EtamineModel([0] * m.COLUMN_BEAMS)


def test_revision_reads_its_value_and_ignores_a_write():
    block = model()
    assert block.ahb_read(m.REGISTERS["REVISION"]) == 0x0000_0102
    assert block.ahb_write(m.REGISTERS["REVISION"], 0xFFFF_FFFF)
    assert block.ahb_read(m.REGISTERS["REVISION"]) == 0x0000_0102


def test_commit_done_sets_on_a_commit_and_clears_on_a_write_of_one():
    block = model()
    assert block.ahb_read(m.REGISTERS["IRQ_STATUS"]) == 0
    assert block.ahb_write(m.REGISTERS["CTRL"], 4)
    assert block.ahb_read(m.REGISTERS["IRQ_STATUS"]) == m.IRQ_COMMIT_DONE
    assert block.ahb_write(m.REGISTERS["IRQ_STATUS"], 7)
    assert block.ahb_read(m.REGISTERS["IRQ_STATUS"]) == m.IRQ_COMMIT_DONE
    assert block.ahb_write(m.REGISTERS["IRQ_STATUS"], m.IRQ_COMMIT_DONE)
    assert block.ahb_read(m.REGISTERS["IRQ_STATUS"]) == 0


def test_commit_done_stays_out_of_the_vector_counts():
    block = model()
    block.ahb_write(m.REGISTERS["CTRL"], 4)
    assert block.counts()[6] == 0


def test_irq_enable_holds_four_bits():
    block = model()
    assert block.ahb_write(m.REGISTERS["IRQ_ENABLE"], 0xFFFF_FFFF)
    assert block.ahb_read(m.REGISTERS["IRQ_ENABLE"]) == 0xF


def test_vectors_differ_from_the_frozen_ones_by_commit_done_alone():
    """Regenerated vectors equal tests/cases but for IRQ_STATUS reads, which gain bit 3."""
    import gen_vectors

    outputs, _ = gen_vectors.generate()
    changed = []
    for name, text in sorted(outputs.items()):
        with open(os.path.join(os.environ["ECO1_CASES"], name)) as handle:
            frozen = handle.read()
        if text == frozen:
            continue
        assert name.endswith("/events.hex"), name
        new_lines = text.split("\n")
        old_lines = frozen.split("\n")
        assert len(new_lines) == len(old_lines), name
        for new, old in zip(new_lines, old_lines):
            if new == old:
                continue
            word = int(new, 16)
            code = (word >> 88) & 0xFF
            address = (word >> 32) & 0xFFFF_FFFF
            assert code == 2 and address == m.REGISTERS["IRQ_STATUS"], (name, new)
            assert word ^ int(old, 16) == m.IRQ_COMMIT_DONE, (name, new, old)
            changed.append(name)
    assert changed == ["order/events.hex"]
