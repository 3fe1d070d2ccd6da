import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import rrc_model as rm  # noqa: E402
import make_cases as mc  # noqa: E402
from rrc_model import M2S, S2M  # noqa: E402


def run(steps):
    """Feed (time, direction, slots or beats) flits to a fresh model, one beat a cycle."""
    model = rm.Rrc()
    for time, direction, flit in steps:
        beats = flit if isinstance(flit[0], int) else rm.make_flit(flit)
        for k, beat in enumerate(beats):
            model.beat(time + k, direction, beat)
    model.finish(steps[-1][0] + 100)
    return model


def flits(slots):
    slots = list(slots)
    while len(slots) % 4:
        slots.append((rm.EMPTY, 0))
    return [slots[k:k + 4] for k in range(0, len(slots), 4)]


def schedule(plan, start=0, spacing=40):
    """plan: list of (direction, slot list); each message group is spaced."""
    steps = []
    time = start
    for direction, slots in plan:
        for flit in flits(slots):
            steps.append((time, direction, flit))
            time += 4
        time += spacing
    return steps


LOCK = [(M2S, mc.empty(4)), (S2M, mc.empty(4))]


def counters(model):
    return {rm.COUNTER_NAMES[n]: v for n, v in enumerate(model.counters) if v}


def kinds(model):
    return [(rm.EVENT_NAMES[e.kind], e.tag) for e in model.events if not e.optional]


def test_crc16_check_value():
    assert rm.crc16_bytes(b"123456789") == 0x29B1


def test_crc32_check_value():
    assert rm.crc32_bytes(b"123456789") == 0x0376E6E7


def test_idle_flit_crc():
    assert rm.flit_crc(rm.IDLE_FLIT) == rm.IDLE_FLIT_CRC == 0x2DCF
    assert rm.IDLE_FLIT[0] == 0 and rm.IDLE_FLIT[1] == 0
    assert rm.IDLE_FLIT[2] == 0xCF << 128 and rm.IDLE_FLIT[3] == 0x2D << 128


def test_crc16_table_matches_bit_serial():
    beats = rm.make_flit(mc.memwr(0x1234, 0xABCDE, 7)[:4])
    bits = []
    for position, beat in enumerate(beats):
        if position >= 2:
            beat &= (1 << 128) - 1
        bits += [(beat >> b) & 1 for b in range(135, -1, -1)]
    assert rm.crc16_bits(bits) == rm.flit_crc(beats)


def test_bad_crc_is_seen():
    beats = rm.make_flit(mc.memrd(0x0001, 0x10) + mc.empty(3))
    assert rm.crc_ok(beats)
    beats[1] ^= 1 << 77
    assert not rm.crc_ok(beats)


def test_hunting_slips_then_locks():
    idle = rm.IDLE_FLIT
    model = rm.Rrc()
    stream = [idle[1], idle[2], idle[3]] + idle * 4
    for time, beat in enumerate(stream):
        model.beat(time, M2S, beat)
    counts = counters(model)
    assert counts["M2S_SLIPS"] == 3
    assert counts["M2S_FLITS"] == 1


def test_four_crc_errors_unlock():
    bad = rm.make_flit(mc.empty(4), bad_crc=True)
    steps = [(0, M2S, rm.IDLE_FLIT)] + [(10 * k + 10, M2S, bad) for k in range(5)]
    model = run(steps)
    counts = counters(model)
    assert counts["M2S_CRC_ERRORS"] == 4
    assert counts["M2S_SLIPS"] == 1


def test_full_set_is_untracked():
    tags = [mc.tag_in_set(9, high) for high in range(5)]
    plan = LOCK + [(M2S, sum((mc.memrd(t, 0x100 + k) for k, t in enumerate(tags[:4])), [])),
                   (M2S, mc.memrd(tags[4], 0x200))]
    model = run(schedule(plan))
    assert kinds(model) == [("UNTRACKED_READ", tags[4])]
    assert counters(model)["READS"] == 4


def test_mismatch_on_known_line():
    line = 0x4444
    plan = LOCK + [(M2S, mc.memwr(0x10, line, 1)), (S2M, mc.ndr(0x10)),
                   (M2S, mc.memrd(0x20, line)), (S2M, mc.drs(0x20, 2))]
    model = run(schedule(plan))
    assert kinds(model) == [("MISMATCH", 0x20)]
    event = model.events[-1]
    assert event.received == mc.sig(2) and event.shadow == mc.sig(1)


def test_matching_return_raises_nothing():
    line = 0x4444
    plan = LOCK + [(M2S, mc.memwr(0x10, line, 1)), (S2M, mc.ndr(0x10)),
                   (M2S, mc.memrd(0x20, line)), (S2M, mc.drs(0x20, 1))]
    model = run(schedule(plan))
    assert kinds(model) == []
    assert counters(model)["RETURNS_MATCHED"] == 1


def test_read_racing_write_takes_either_value():
    line = 0x5555
    for value in (1, 2):
        plan = LOCK + [(M2S, mc.memwr(0x10, line, 1)), (S2M, mc.ndr(0x10)),
                       (M2S, mc.memrd(0x20, line)), (M2S, mc.memwr(0x11, line, 2)),
                       (S2M, mc.ndr(0x11)), (S2M, mc.drs(0x20, value))]
        model = run(schedule(plan))
        assert counters(model)["RETURNS_MATCHED"] == 1


def test_line_not_in_shadow_is_unchecked():
    plan = LOCK + [(M2S, mc.memwr(0x10, 0x6666, 1)), (M2S, mc.memrd(0x20, 0x6666)),
                   (S2M, mc.drs(0x20, 3))]
    model = run(schedule(plan))
    assert counters(model)["UNCHECKED"] == 1
    assert kinds(model) == []


def test_three_writes_only_newest():
    line = 0x7777
    plan = LOCK + [(M2S, mc.memwr(1, line, 1) + mc.memwr(2, line, 2) + mc.memwr(3, line, 3)),
                   (S2M, mc.ndr(1) + mc.ndr(2) + mc.ndr(3)),
                   (M2S, mc.memrd(0x20, line) + mc.memrd(0x21, line)),
                   (S2M, mc.drs(0x20, 3)), (S2M, mc.drs(0x21, 2))]
    model = run(schedule(plan))
    assert counters(model)["RETURNS_MATCHED"] == 1
    assert kinds(model) == [("MISMATCH", 0x21)]


def test_duplicate_tag():
    plan = LOCK + [(M2S, mc.memrd(5, 0x10)), (M2S, mc.memrd(5, 0x20)), (S2M, mc.drs(5, 1))]
    model = run(schedule(plan))
    counts = counters(model)
    assert counts["DUPLICATE_TAGS"] == 1 and counts["UNCHECKED"] == 1


def test_format_error_discards_messages():
    plan = LOCK + [(M2S, mc.memrd(5, 0x10) + [(7, 0)])]
    model = run(schedule(plan))
    assert kinds(model) == [("FORMAT_ERROR", 0)]
    assert "READS" not in counters(model)


def test_orphan_quiet_after_reset():
    plan = LOCK + [(S2M, mc.drs(0x99, 1))]
    model = run(schedule(plan))
    assert counters(model)["ORPHANS"] == 1
    assert model.events == []


def test_cross_direction_race_is_refused():
    plan = [(M2S, mc.memrd(5, 0x10)), (S2M, mc.drs(5, 1))]
    with pytest.raises(rm.Ambiguous):
        run(schedule(LOCK) + schedule(plan, start=200, spacing=0))


def test_generated_cases_are_certain(tmp_path):
    cases = mc.build(str(tmp_path))
    assert len(cases) == len(mc.CASES)
    assert (tmp_path / "manifest.hex").exists()


def test_leading_data_after_discard_is_skipped():
    data = mc.payload(7)
    header = rm.make_flit(mc.empty(2) + [rm.header_slot(rm.MEMWR, 0x10, 0x20)] + data[:1], bad_crc=True)
    steps = [(0, M2S, rm.IDLE_FLIT), (10, M2S, header), (20, M2S, data[1:] + mc.empty(1))]
    model = run(steps)
    counts = counters(model)
    assert counts["M2S_CRC_ERRORS"] == 1
    assert "M2S_FORMAT_ERRORS" not in counts
    assert kinds(model) == [("CRC_ERROR", 0)]


def test_stray_data_after_a_good_flit_is_a_format_error():
    steps = [(0, M2S, rm.IDLE_FLIT), (10, M2S, rm.IDLE_FLIT), (20, M2S, mc.payload(1)[:1] + mc.empty(3))]
    model = run(steps)
    assert kinds(model) == [("FORMAT_ERROR", 0)]


def test_untracked_write_poisons_older_writes_of_its_line():
    line = 0x3333
    fillers = [(0x100 + k, 0x9000 + 0x101 * k) for k in range(rm.WB_DEPTH - 1)]
    plan = LOCK + [(M2S, mc.memwr(1, line, 1)), (S2M, mc.ndr(1)),
                   (M2S, mc.memwr(2, line, 2))]
    plan += [(M2S, mc.memwr(tag, filler, tag)) for tag, filler in fillers]
    plan += [(M2S, mc.memwr(3, line, 3)), (S2M, mc.ndr(2)),
             (M2S, mc.memrd(0x20, line)), (S2M, mc.drs(0x20, 9))]
    model = run(schedule(plan))
    counts = counters(model)
    assert counts["WRITES_UNTRACKED"] == 1
    # the older write drains poisoned, so the line has no shadow entry and the read is unchecked
    assert counts["UNCHECKED"] == 1
    assert "MISMATCHES" not in counts


def test_m1_loss_before_insert_keeps_the_check():
    line = 0xE0045
    plan = LOCK + [(M2S, mc.memwr(1, line, 1) + mc.memwr(2, line, 2))]
    plan += [(M2S, mc.memwr(0x100 + k, 0x9000 + 0x101 * k, 0x100 + k)) for k in range(rm.WB_DEPTH - 2)]
    plan += [(S2M, mc.ndr(1)), (M2S, mc.memwr(3, 0x7777, 3)),
             (M2S, mc.memrd(0x20, line)), (S2M, mc.drs(0x20, 9))]
    model = run(schedule(plan))
    assert kinds(model) == [("MISMATCH", 0x20)]


def test_m2_every_older_write_is_poisoned():
    line = 0x3333
    fillers = [(0x100 + k, 0x9000 + 0x101 * k) for k in range(rm.WB_DEPTH - 2)]
    plan = LOCK + [(M2S, mc.memwr(1, line, 1) + mc.memwr(2, line, 2))]
    plan += [(M2S, mc.memwr(tag, filler, tag)) for tag, filler in fillers]
    plan += [(M2S, mc.memwr(3, line, 3)), (S2M, mc.ndr(1)),
             (M2S, mc.memrd(0x20, line)), (S2M, mc.drs(0x20, 3))]
    model = run(schedule(plan))
    counts = counters(model)
    # W1 drains after the untracked W3 and must not leave its value in the shadow table
    assert counts["UNCHECKED"] == 1
    assert "MISMATCHES" not in counts


def test_m3_lost_s2m_content_is_a_loss_on_every_line():
    line = 0x100C5
    tag = mc.tag_in_set(0x3D, 0x21)
    data = mc.payload(5)
    fill = [mc.tag_in_set(0x3D, high) for high in (0x32, 0x43, 0x54)]
    steps = schedule(LOCK + [(M2S, mc.memwr(1, line, 1)), (S2M, mc.ndr(1)), (M2S, mc.memrd(tag, line))])
    time = steps[-1][0] + 44
    steps.append((time, S2M, rm.make_flit([rm.tag_slot(rm.DRS, tag)] + data[:3], bad_crc=True)))
    steps.append((time + 4, S2M, data[3:] + mc.empty(3)))
    steps += schedule([(M2S, sum((mc.memrd(t, 0x200 + k) for k, t in enumerate(fill)), [])),
                       (M2S, mc.memrd(tag, 0x300)), (S2M, mc.drs(tag, 7))], start=time + 48)
    model = run(steps)
    assert counters(model)["UNCHECKED"] == 1
    assert "MISMATCHES" not in counters(model)


def test_first_ndr_completes_the_older_write_of_its_tag():
    l1, l2 = 0x12011, 0x12052
    plan = LOCK + [(M2S, mc.memwr(1, l1, 1) + mc.memwr(2, l2, 2)), (S2M, mc.ndr(1) + mc.ndr(2)),
                   (M2S, mc.memwr(5, l1, 3) + mc.memwr(5, l2, 4)), (S2M, mc.ndr(5)),
                   (M2S, mc.memrd(0x20, l1) + mc.memrd(0x21, l2)),
                   (S2M, mc.drs(0x20, 1)), (S2M, mc.drs(0x21, 2))]
    model = run(schedule(plan))
    assert kinds(model) == [("MISMATCH", 0x20)]
    assert counters(model)["RETURNS_MATCHED"] == 1


def test_eviction_is_a_loss_for_its_group():
    group = 0x0B
    line = 0x60020 | group
    crowded = [(k << 16) | 0x40 | group for k in range(1, 6)]
    plan = LOCK + [(M2S, mc.memwr(1, line, 1)), (S2M, mc.ndr(1))]
    plan += [(M2S, mc.memwr(0x10 + k, other, 0x10 + k)) for k, other in enumerate(crowded[:4])]
    plan += [(S2M, sum((mc.ndr(0x10 + k) for k in range(4)), [])),
             (M2S, mc.memrd(0x20, line))]
    evict = [(M2S, mc.memwr(0x14, crowded[4], 0x14)), (S2M, mc.ndr(0x14))]
    answer = [(S2M, mc.drs(0x20, 9))]

    # the fifth line of the full set evicts a way of the read's group, though not of its set
    model = run(schedule(plan + evict + answer))
    counts = counters(model)
    assert counts.get("UNCHECKED") == 1
    assert "MISMATCHES" not in counts

    model = run(schedule(plan + answer))
    assert kinds(model) == [("MISMATCH", 0x20)]
